source [file join [file dirname [file normalize [info script]]] .. .. scripts netlist_simulation.tcl]
lassign $argv input output
read_netlist $input

# FLOP BEHIND REF_READY
# Followed back from the port through buffers and inverters.
set net ref_ready
while 1 {
  if {![info exists driver($net)]} {
    error "reset_x_damage.tcl: nothing drives $net"
  }
  lassign $driver($net) inst pin
  if {$pin eq "="} {
    set net $inst
  } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master($inst)]} {
    set net [dict get $pins($inst) A]
  } elseif {[string match SDFH* $master($inst)] || [string match DFF* $master($inst)]} {
    break
  } else {
    error "reset_x_damage.tcl: ref_ready comes from $master($inst) $inst, not from a flop"
  }
}

# RESET REMOVED
# The flop takes its own output, so no reset reaches it and it never leaves X.
set index $statement($inst)
set own [dict get $pins($inst) QN]
lset statements $index [regsub {\.D\([^()]*\)} [lindex $statements $index] ".D($own )"]
puts "damage: $inst behind ref_ready takes its own output $own at D"

set channel [open $output w]
puts $channel "// Damaged copy of $input, written by tests/cases/reset_x_damage.tcl."
puts -nonewline $channel [join $statements ";"]
close $channel
