source [file join [file dirname [file normalize [info script]]] netlist_simulation.tcl]

set check "scan shift"
set options [options $check $argv [dict create \
  netlist $root/build/flow/results/asap7/wacke_dpd/base/6_final.v \
  work $root/build/scan_shift \
  damage "" \
  simulator verilator \
  timeout 1800]]
set work [dict get $options work]
set netlist [dict get $options netlist]
set simulator [dict get $options simulator]
set timeout [dict get $options timeout]
set start [clock milliseconds]

# Any error of this script is a failure of the check too.
if {[catch {

  # TOOLS AND FILES
  switch $simulator {
    verilator { need_tools $check {timeout yosys verilator} }
    icarus { need_tools $check {timeout yosys iverilog vvp} }
    default { fail $check "simulator $simulator is neither verilator nor icarus" }
  }
  set bench $root/tb/scan_shift_tb.sv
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

  # CHAINS IN THE NETLIST
  read_netlist $netlist
  if {![dict exists $ports scan_in] || ![dict exists $ports scan_out]} {
    fail $check "the netlist has no scan_in or scan_out port"
  }
  set chains [lindex [dict get $ports scan_in] 1]
  if {[lindex [dict get $ports scan_out] 1] != $chains} {
    fail $check "scan_in has $chains bits and scan_out [lindex [dict get $ports scan_out] 1]"
  }
  set missed {}
  set chained {}
  set plusargs {}
  set longest 0
  for {set index 0} {$index < $chains} {incr index} {
    if {[catch {trace_chain $index} result]} {
      puts "chain $index: FAIL, $result"
      lappend missed "chain $index broken in the netlist"
      continue
    }
    lassign $result flops inversion
    puts "chain $index: [llength $flops] flops in the netlist, [expr {$inversion ? "inverted" : "true"}] at scan_out"
    lappend plusargs +length$index=[llength $flops] +inversion$index=$inversion
    set longest [expr {max($longest, [llength $flops])}]
    foreach flop $flops {
      dict set chained $flop 1
    }
  }
  set loose {}
  foreach {inst cell} [array get master] {
    if {[string match SDFH* $cell] && ![dict exists $chained $inst]} {
      lappend loose $inst
    }
  }
  if {[llength $missed] == 0 && [llength $loose]} {
    puts "[llength $loose] scan flops on no chain, for example [lrange [lsort $loose] 0 4]"
    lappend missed "[llength $loose] scan flops on no chain"
  }
  if {$longest == 0} {
    set longest [llength [lsearch -all [lmap {inst cell} [array get master] {set cell}] SDFH*]]
  }
  set cycles [expr {$longest + 300}]

  # BUILD
  set models [cell_models $check $work]
  set sources [list $bench $netlist $models $memory]
  if {$simulator eq "verilator"} {
    # The C++ is compiled without optimisation, which halves the build for a
    # simulation of well under a second.
    run $check "verilator build" $timeout $work/build.log [list verilator --binary --timing \
      --top-module scan_shift_tb -GCHAINS=$chains --Mdir $work/obj -j 4 --build-jobs 4 \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN {*}$sources]
    set simulation [list $work/obj/Vscan_shift_tb]
  } else {
    run $check "icarus build" $timeout $work/build.log [list iverilog -g2012 -s scan_shift_tb \
      -Pscan_shift_tb.CHAINS=$chains -o $work/scan_shift.vvp {*}$sources]
    set simulation [list vvp -n $work/scan_shift.vvp]
  }

  # SHIFT
  run $check "simulation" $timeout $work/simulation.log [list {*}$simulation +cycles=$cycles {*}$plusargs]
  set channel [open $work/simulation.log]
  set log [read $channel]
  close $channel
  puts -nonewline $log
  for {set index 0} {$index < $chains} {incr index} {
    if {![regexp -line "^chain $index: PASS" $log] && "chain $index broken in the netlist" ni $missed} {
      lappend missed "chain $index failed in simulation"
    }
  }
  if {![regexp -line {^scan_shift_tb: PASS} $log] && [llength $missed] == 0} {
    lappend missed "the bench gave no verdict"
  }

  set total [format %.0f [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {[llength $missed]} {
    fail $check "[join $missed {, }] ($netlist, $total s)"
  }
  puts "PASS $check: $chains chains, [dict size $chained] flops shifted through by $cycles cycles on $simulator ($netlist, $total s)"
} message]} {
  fail $check "script error: $message"
}
