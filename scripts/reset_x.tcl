source [file join [file dirname [file normalize [info script]]] netlist_simulation.tcl]

set check "four-state reset"
set options [options $check $argv [dict create \
  netlist $root/build/flow/results/asap7/wacke_dpd/base/6_final.v \
  work $root/build/reset_x \
  damage "" \
  timeout 1800]]
set work [dict get $options work]
set netlist [dict get $options netlist]
set timeout [dict get $options timeout]
set start [clock milliseconds]

# Any error of this script is a failure of the check too.
if {[catch {

  # TOOLS AND FILES
  need_tools $check {timeout yosys iverilog vvp}
  set bench $root/tb/reset_x_tb.sv
  set memory $root/tb/models/fakeram_256x128.v
  need_files $check [list $netlist $bench $memory]
  file delete -force $work
  file mkdir $work

  # DAMAGED COPY
  if {[dict get $options damage] ne ""} {
    set damage [dict get $options damage]
    need_files $check [list $damage]
    run $check "damage" 300 $work/damage.log [list tclsh $damage $netlist $work/damaged.v]
    puts [exec cat $work/damage.log]
    set netlist $work/damaged.v
  }
  puts "netlist: $netlist"

  # BUILD
  # Icarus keeps four states, so a register that no reset reaches stays X.
  read_netlist $netlist
  foreach port {ref_ready mon_ready pkt_in_ready pkt_out_valid rst_n mgmt_rst_n} {
    if {![dict exists $ports $port]} {
      fail $check "the netlist has no port $port"
    }
  }
  set models [cell_models $check $work]
  run $check "icarus build" $timeout $work/build.log [list iverilog -g2012 -s reset_x_tb \
    -o $work/reset_x.vvp $bench $netlist $models $memory]

  # RESET
  run $check "simulation" $timeout $work/simulation.log [list vvp -n $work/reset_x.vvp]
  set channel [open $work/simulation.log]
  set log [read $channel]
  close $channel
  puts -nonewline $log
  set missed {}
  foreach port {ref_ready mon_ready pkt_in_ready pkt_out_valid} {
    if {![regexp -line "^$port: PASS" $log]} {
      lappend missed $port
    }
  }
  set total [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {[llength $missed]} {
    fail $check "unknown after reset or not checked: [join $missed {, }] ($netlist, $total s)"
  }
  if {![regexp -line {^reset_x_tb: PASS} $log]} {
    fail $check "the bench gave no pass ($netlist, $total s)"
  }
  puts "PASS $check: ref_ready, mon_ready, pkt_in_ready and pkt_out_valid known after reset ($netlist, $total s)"
} message]} {
  fail $check "script error: $message"
}
