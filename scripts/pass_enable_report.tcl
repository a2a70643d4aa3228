set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set sdc $root/flow/wacke_dpd.sdc

set odb $root/build/flow/results/asap7/wacke_dpd/base/6_final.odb
if {[info exists ::env(ODB)]} {
  set odb [file normalize $::env(ODB)]
}
set out $root/build/flow/reports/asap7/wacke_dpd/base/pass_enable
if {[info exists ::env(OUT)]} {
  set out [file normalize $::env(OUT)]
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [file normalize $::env(SPEF)]
}

set modes {func shift}
set corners {SS FF}
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc require {path} {
  if {![file readable $path]} {
    error "$path can't be read"
  }
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# The cells that a clock net reaches through buffers and inverters, each as
# an instance and pin name.
proc clock_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend found {*}[clock_loads $next]
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  return $found
}

# The registers, macros and ports at the start of the logic cone into a net.
proc cone_starts {net} {
  set starts {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend starts [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
        lappend starts [$inst getName]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $starts
}

# The Liberty of one corner, with the clock gates' sequential views taken
# from the run-time copies in the output folder. The release dates are the
# platform's, because the kit holds a second SIMPLE RVT view at FF.
proc liberty_files {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib*]
      if {[llength $found] != 1} {
        error "[llength $found] $kind $vt Liberty files at $corner in $::platform/lib/NLDM"
      }
      if {$kind eq "SEQ"} {
        set found $::out/liberty/[file tail [lindex $found 0]]
      }
      lappend files [lindex $found 0]
    }
  }
  lappend files $::platform/lib/NLDM/fakeram_256x128.lib
  foreach file $files {
    require $file
  }
  return $files
}

proc slack_text {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  return [format %.1f $value]
}

# A plain Tcl error leaves openroad with status 0, so each part is caught,
# and a report that can't run fails.
proc session {} {
  lassign $::env(PASS_ENABLE_SESSION) mode corner

  # LIBRARIES AND LAYOUT
  suppress_message STA 1212
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_db $::odb

  # PARASITICS
  if {$::spef ne ""} {
    read_spef $::spef
  } else {
    # Clock wires on M5, as the flow's clock tree step estimates them.
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # CONSTRAINTS
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::sdc

  # STRUCTURE FROM THE REPORT
  set gates {}
  set flops {}
  set register ""
  set file [open $::out/structure.tsv]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      register { set register [lindex $fields 1] }
      gate { lappend gates [lindex $fields 1] }
      flop { lappend flops [lindex $fields 2] }
    }
  }
  close $file
  set register_clock [get_pins -quiet $register/CLK]
  if {[llength $register_clock] != 1} {
    error "no clock pin on the pass-enable register $register"
  }

  # ENABLE SLACK
  # Each gate's worst enable path, and the path from the pass-enable register
  # on its own. A gate that the register does not reach gets "none".
  set table [open $::out/${mode}_$corner.tsv w]
  foreach gate $gates {
    set enable [get_pins -quiet $gate/ENA]
    if {[llength $enable] != 1} {
      error "no ENA pin on $gate"
    }
    set ends [find_timing_paths -to $enable -path_delay max]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      set start [get_full_name [get_property $end startpoint]]
    } else {
      set slack none
      set start none
    }
    set ends [find_timing_paths -from $register_clock -to $enable -path_delay max]
    set register_slack none
    if {[llength $ends]} {
      set register_slack [get_property [lindex $ends 0] slack]
    }
    puts $table [join [list gate $gate $slack $start $register_slack] \t]
  }

  # GATED CLOCK AT EACH FLOP
  # The latest rising edge at the clock pin shows that the flop is timed
  # through its gate in this mode.
  foreach flop $flops {
    set pin [get_pins -quiet $flop/CLK]
    set arrival none
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
        set arrival none
      }
    }
    puts $table [join [list flop $flop $arrival] \t]
  }

  # EVERY PATH FROM THE REGISTER
  set worst none
  set endpoint none
  foreach end [find_timing_paths -from $register_clock -path_delay max] {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  puts $table [join [list fanout $worst $endpoint] \t]
  close $table
}

proc report {} {
  set started [clock seconds]

  # INPUTS
  foreach path [list $::odb $::sdc $::platform/setRC.tcl] {
    require $path
  }
  file mkdir $::out/liberty
  read_db $::odb
  set block [ord::get_db_block]

  # CLOCK GATES AND FROZEN FLOPS
  set names {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  if {![llength $names]} {
    error "no clock gate in $::odb"
  }
  set gates [lmap name [lsort -dictionary $names] {$block findInst $name}]
  set frozen {}
  set gate_of {}
  foreach gate $gates {
    set flops {}
    foreach load [clock_loads [[$gate findITerm GCLK] getNet]] {
      lassign $load inst pin
      if {[is_flop $inst] && $pin eq "CLK"} {
        lappend flops $inst
        dict set gate_of $inst [$gate getName]
      } else {
        fail "[$gate getName] clocks [$inst getName]/$pin, which is no flop clock pin"
      }
    }
    if {![llength $flops]} {
      fail "[$gate getName] clocks no flop"
    }
    dict set frozen $gate $flops
  }

  # FREEZE AND POWER GATES
  # A gate that clocks any flop of an engine unit freezes it and is held to
  # every rule below. The other gates only save power. Their enables need not
  # come from the pass enable, so they are only listed.
  set units {u_sequencer u_basis u_scalar u_vector u_array}
  set freeze_gates {}
  set power_gates {}
  foreach gate $gates {
    set engine 0
    foreach flop [dict get $frozen $gate] {
      if {[lindex [split [$flop getName] /] 0] in $units} {
        set engine 1
      }
    }
    if {$engine} {
      lappend freeze_gates $gate
    } else {
      lappend power_gates $gate
    }
  }
  if {![llength $freeze_gates]} {
    error "no clock gate in $::odb clocks a flop of $units"
  }
  set gates $freeze_gates
  set frozen_count 0
  foreach gate $gates {
    incr frozen_count [llength [dict get $frozen $gate]]
  }

  # GATED DOMAIN
  # Every flop of the engine units must sit behind a gate. The basis
  # generator's active tap setup is the exception: it is loaded from the
  # setup shadow after START on the free clock, so that a START taken while
  # the engine is frozen still loads it, and it holds still during a pass.
  set setup_registers {u_basis/g_tap*.delay* u_basis/g_tap*.order*}
  set ungated 0
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $gate_of $inst]} continue
    set is_setup 0
    foreach pattern $setup_registers {
      if {[string match $pattern [$inst getName]]} { set is_setup 1 }
    }
    if {$is_setup} continue
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit in $units && [incr ungated] <= 5} {
      fail "[$inst getName] in $unit has no clock gate"
    }
  }
  if {$ungated > 5} {
    fail "[expr {$ungated - 5}] more flops of the engine units have no clock gate"
  }

  # PASS-ENABLE REGISTER
  set registers {}
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [string match u_packet/pass_enable_q* [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    error "[llength $registers] pass-enable registers (u_packet/pass_enable_q*), not one"
  }
  set register [lindex $registers 0]
  set register_name [$register getName]

  # ENABLE CONES
  foreach gate $gates {
    set starts [cone_starts [[$gate findITerm ENA] getNet]]
    if {$register_name ni $starts} {
      fail "the enable of [$gate getName] does not come from $register_name (it comes from [join $starts {, }])"
    }
  }

  # STRUCTURE FOR THE SESSIONS
  set file [open $::out/structure.tsv w]
  puts $file [join [list register $register_name] \t]
  foreach gate $gates {
    puts $file [join [list gate [$gate getName]] \t]
    foreach flop [dict get $frozen $gate] {
      puts $file [join [list flop [$gate getName] [$flop getName]] \t]
    }
  }
  close $file

  # PARASITICS
  # A routed database is extracted once here, and every session reads the
  # result. Before routing, each session estimates from placement.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$::spef ne ""} {
    require $::spef
    set parasitics "read from $::spef"
  } elseif {$routed} {
    set rules $::platform/rcx_patterns.rules
    require $rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    set ::spef $::out/wacke_dpd.spef
    write_spef $::spef
    set parasitics "extracted to $::spef"
  } else {
    set parasitics "estimated from placement"
  }

  # CLOCK GATE VIEWS
  # With SE held at 1 (shift mode), OpenSTA passes no rising edge through an
  # ICG cell while its conditional fall arc carries this condition, and the
  # frozen flops go untimed. The run-time copies drop the condition.
  foreach corner $::corners {
    foreach path [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_SEQ_*VT_${corner}_nldm_220123.lib] {
      set file [open $path]
      set text [read $file]
      close $file
      set pattern {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
      if {![regsub -all $pattern $text {\1} text]} {
        error "no ICG fall arc condition in $path"
      }
      set file [open $::out/liberty/[file tail $path] w]
      puts -nonewline $file $text
      close $file
    }
  }

  # SESSIONS
  # One mode and one corner each, so that no latency mixes two corners. The
  # four run side by side on one thread each.
  set ::env(ODB) $::odb
  set ::env(OUT) $::out
  set ::env(SPEF) $::spef
  set sessions {}
  foreach mode $::modes {
    foreach corner $::corners {
      set ::env(PASS_ENABLE_SESSION) "$mode $corner"
      file delete $::out/${mode}_$corner.tsv
      set log $::out/${mode}_$corner.log
      lappend sessions $mode $corner [open "|openroad -no_init -no_splash -exit -threads 1 $::script >& $log" w]
    }
  }
  unset ::env(PASS_ENABLE_SESSION)
  set results {}
  foreach {mode corner pipe} $sessions {
    if {[catch {close $pipe}] || ![file readable $::out/${mode}_$corner.tsv]} {
      fail "the $mode $corner session stopped, see $::out/${mode}_$corner.log"
      continue
    }
    set file [open $::out/${mode}_$corner.tsv]
    while {[gets $file line] >= 0} {
      set fields [split $line \t]
      switch [lindex $fields 0] {
        gate {
          lassign $fields kind name slack start register_slack
          dict set results $mode $corner gate $name [list $slack $start $register_slack]
        }
        flop {
          lassign $fields kind name arrival
          dict set results $mode $corner flop $name $arrival
        }
        fanout {
          lassign $fields kind slack endpoint
          dict set results $mode $corner fanout [list $slack $endpoint]
        }
      }
    }
    close $file
  }

  # JUDGEMENT
  set unclocked 0
  dict for {mode by_corner} $results {
    dict for {corner result} $by_corner {
      foreach gate $gates {
        set name [$gate getName]
        if {![dict exists $result gate $name]} {
          fail "$name is missing from the $mode $corner session"
          continue
        }
        lassign [dict get $result gate $name] slack start register_slack
        if {$slack eq "none"} {
          fail "the enable of $name is not timed in $mode at $corner"
        } elseif {$slack < 0} {
          fail "the enable of $name misses setup by [format %.1f [expr {-$slack}]] ps in $mode at $corner (from $start)"
        }
        if {$register_slack eq "none"} {
          fail "no timed path from $register_name to the enable of $name in $mode at $corner"
        }
        foreach flop [dict get $frozen $gate] {
          set flop_name [$flop getName]
          if {![dict exists $result flop $flop_name] || [dict get $result flop $flop_name] eq "none"} {
            if {[incr unclocked] <= 5} {
              fail "$flop_name gets no rising clock edge through $name in $mode at $corner"
            }
          }
        }
      }
      lassign [dict get $result fanout] slack endpoint
      if {$slack eq "none"} {
        fail "no timed path from $register_name in $mode at $corner"
      } elseif {$slack < 0} {
        fail "the path from $register_name to $endpoint misses setup by [format %.1f [expr {-$slack}]] ps in $mode at $corner"
      }
    }
  }
  if {$unclocked > 5} {
    fail "[expr {$unclocked - 5}] more frozen flops get no clock edge"
  }

  # FULL LIST
  set file [open $::out/pass_enable_flops.tsv w]
  puts $file "# Generated by scripts/pass_enable_report.tcl from $::odb, parasitics $parasitics."
  puts $file "# Slacks and the gated clock arrival at each flop in ps, for each mode and corner."
  set header {flop gate}
  foreach mode $::modes {
    foreach corner $::corners {
      lappend header ${mode}_${corner}_enable_slack ${mode}_${corner}_pass_enable_slack ${mode}_${corner}_clock_arrival
    }
  }
  puts $file [join $header \t]
  foreach gate $gates {
    set name [$gate getName]
    foreach flop [dict get $frozen $gate] {
      set flop_name [$flop getName]
      set row [list $flop_name $name]
      foreach mode $::modes {
        foreach corner $::corners {
          set slack -
          set register_slack -
          set arrival -
          if {[dict exists $results $mode $corner gate $name]} {
            lassign [dict get $results $mode $corner gate $name] slack start register_slack
          }
          if {[dict exists $results $mode $corner flop $flop_name]} {
            set arrival [dict get $results $mode $corner flop $flop_name]
          }
          lappend row [slack_text $slack] [slack_text $register_slack] [slack_text $arrival]
        }
      }
      puts $file [join $row \t]
    }
  }
  close $file

  # SUMMARY
  set lines {}
  lappend lines "Pass-enable report of $::odb, written by scripts/pass_enable_report.tcl"
  lappend lines "Parasitics $parasitics. Register $register_name, $frozen_count frozen flops behind [llength $gates] clock gates."
  lappend lines ""
  lappend lines "Enable setup slack at each gate (ps)"
  set row [format "%-46s %6s" gate flops]
  foreach mode $::modes {
    foreach corner $::corners {
      append row [format " %9s" "$mode $corner"]
    }
  }
  lappend lines $row
  foreach gate $gates {
    set name [$gate getName]
    set row [format "%-46s %6d" $name [llength [dict get $frozen $gate]]]
    foreach mode $::modes {
      foreach corner $::corners {
        set slack -
        if {[dict exists $results $mode $corner gate $name]} {
          set slack [lindex [dict get $results $mode $corner gate $name] 0]
        }
        append row [format " %9s" [slack_text $slack]]
      }
    }
    lappend lines $row
  }
  lappend lines ""
  lappend lines "Worst slack from the register (ps)"
  foreach mode $::modes {
    foreach corner $::corners {
      if {![dict exists $results $mode $corner]} continue
      set worst none
      foreach gate $gates {
        set register_slack [lindex [dict get $results $mode $corner gate [$gate getName]] 2]
        if {$register_slack ne "none" && ($worst eq "none" || $register_slack < $worst)} {
          set worst $register_slack
        }
      }
      lassign [dict get $results $mode $corner fanout] slack endpoint
      lappend lines [format "%-5s %s  to a gate enable %9s  to any endpoint %9s (%s)" \
        $mode $corner [slack_text $worst] [slack_text $slack] $endpoint]
    }
  }
  lappend lines ""
  lappend lines "Power gates, clocking no flop of $units"
  lappend lines [format "%-46s %6s" gate flops]
  foreach gate $power_gates {
    lappend lines [format "%-46s %6d" [$gate getName] [llength [dict get $frozen $gate]]]
  }
  lappend lines ""
  lappend lines "Full list: $::out/pass_enable_flops.tsv"
  set file [open $::out/pass_enable.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  puts "pass_enable_report: [expr {[clock seconds] - $started}] s"
}

if {[info exists ::env(PASS_ENABLE_SESSION)]} {
  if {[catch session message]} {
    puts "FAIL: the $::env(PASS_ENABLE_SESSION) session could not run: $message"
    exit 1
  }
  exit 0
}
if {[catch report message]} {
  puts "FAIL: the report could not run: $message"
  exit 1
}
if {$failures} {
  puts "pass_enable_report: $failures failures"
  exit 1
}
puts "pass_enable_report: pass"
