source [file join [file dirname [file normalize [info script]]] .. .. scripts netlist_simulation.tcl]
lassign $argv input output
read_netlist $input

proc reconnect {inst pin net} {
  global statements statement
  set index $statement($inst)
  set text [lindex $statements $index]
  if {![regsub "\\.$pin\\(\[^()\]*\\)" $text ".$pin\($net \)" text]} {
    error "scan_damage.tcl: $inst has no pin $pin"
  }
  lset statements $index $text
}

# SHIFT PATH CUT
# The middle flop of chain 3 takes 0 at its scan enable, so it captures its
# functional input while the chain shifts. The netlist still shows the link.
set flops [lindex [trace_chain 3] 0]
set position [expr {[llength $flops] / 2}]
set flop [lindex $flops $position]
reconnect $flop SE 1'b0
puts "damage: chain 3, flop $position of [llength $flops] ($flop) has its scan enable tied low"

# CHAIN CUT
# The middle flop of chain 5 takes 0 at its scan input.
set flops [lindex [trace_chain 5] 0]
set position [expr {[llength $flops] / 2}]
set flop [lindex $flops $position]
reconnect $flop SI 1'b0
puts "damage: chain 5, flop $position of [llength $flops] ($flop) has its scan input tied low"

set channel [open $output w]
puts $channel "// Damaged copy of $input, written by tests/cases/scan_damage.tcl."
puts -nonewline $channel [join $statements ";"]
close $channel
