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
set out $root/build/flow/reports/asap7/wacke_dpd/base/layout_figures
if {[info exists ::env(OUT)]} {
  set out [file normalize $::env(OUT)]
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef [file normalize $::env(SPEF)]
}

# TARGETS
set slvt_limit 32.0                     ;# percent of standard cells
set slew_limit 60.0                     ;# ps at the clock pins, TT
set clocks {clk mgmt_clk}
set corners {SS FF TT}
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

proc um2 {area} {
  return [expr {double($area) / $::dbu / $::dbu}]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

# The clock port behind a clock pin, through clock gates, buffers and
# inverters.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Pins, each as {slew kind name}, whose slew exceeds the limit.
proc over_limit {pins} {
  set count 0
  foreach pin $pins {
    if {[lindex $pin 0] > $::slew_limit} {
      incr count
    }
  }
  return $count
}

proc liberty_files {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {kind date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      set found [glob -nocomplain $::platform/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$date.lib*]
      if {[llength $found] != 1} {
        error "[llength $found] $kind $vt Liberty files at $corner in $::platform/lib/NLDM"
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

# A plain Tcl error leaves openroad with status 0, so each part is caught,
# and a figure that can't be measured fails.
proc session {} {
  set corner $::env(LAYOUT_FIGURES_CORNER)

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
  set ::env(SIGNOFF_MODE) func
  read_sdc $::sdc

  # ARRIVAL AND SLEW AT EACH CLOCK PIN
  set sinks [open $::out/sinks.tsv]
  set table [open $::out/$corner.tsv w]
  while {[gets $sinks line] >= 0} {
    lassign [split $line \t] kind clock name
    set pin [get_pins -quiet $name]
    set arrival none
    set slew none
    if {[llength $pin] == 1} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e12} {
        set arrival none
      }
      set slew [get_property $pin slew_max]
    }
    puts $table [join [list $kind $clock $name $arrival $slew] \t]
  }
  close $sinks
  close $table
}

proc report {} {
  set started [clock seconds]

  # INPUTS
  foreach path [list $::odb $::sdc $::platform/setRC.tcl] {
    require $path
  }
  file mkdir $::out
  read_db $::odb
  set block [ord::get_db_block]
  set ::dbu [$block getDbUnitsPerMicron]

  # CELLS
  # Standard cells leave out fill, decap and taps. Utilization counts them and
  # the macros over the core, and once more with the taps, as the floorplan
  # check does.
  set cells 0
  set slvt 0
  set used 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} continue
    if {$type eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
      set taps [expr {$taps + $area}]
      continue
    }
    if {$type ne "BLOCK" && (![string match CORE* $type] || $type eq "CORE_SPACER")} continue
    set used [expr {$used + $area}]
    if {$type eq "BLOCK"} continue
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
  if {!$cells} {
    error "no standard cell in $::odb"
  }
  set slvt_share [expr {100.0 * $slvt / $cells}]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $used / $core_area}]
  set with_taps [expr {100.0 * ($used + $taps) / $core_area}]
  if {$slvt_share > $::slvt_limit} {
    fail [format "SLVT holds %.1f%% of the standard cells, above %.0f%%" $slvt_share $::slvt_limit]
  }

  # CLOCK PINS
  # Flops and SRAMs are the sinks of a tree, and the clock gates' inputs are
  # clock pins too, for slew alone.
  set sinks [open $::out/sinks.tsv w]
  set counts {}
  set unknown 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $inst]} {
      set kind flop
      set iterms [list [$inst findITerm CLK]]
    } elseif {[$master isBlock]} {
      set kind sram
      set iterms {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend iterms $iterm
        }
      }
    } elseif {[string match ICG* [$master getName]]} {
      set kind gate
      set iterms [list [$inst findITerm CLK]]
    } else {
      continue
    }
    foreach iterm $iterms {
      set clock [clock_source $iterm]
      if {$clock ni $::clocks} {
        if {[incr unknown] <= 5} {
          fail "[$inst getName]/[[$iterm getMTerm] getName] is clocked from '$clock', not from a clock port"
        }
        continue
      }
      dict incr counts "$clock $kind"
      puts $sinks [join [list $kind $clock "[$inst getName]/[[$iterm getMTerm] getName]"] \t]
    }
  }
  close $sinks
  if {$unknown > 5} {
    fail "[expr {$unknown - 5}] more clock pins have no clock port"
  }
  foreach clock $::clocks {
    if {![dict exists $counts "$clock flop"]} {
      error "no flop on $clock"
    }
  }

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

  # SESSIONS
  # One corner each, so that no latency mixes two corners. The three run side
  # by side on one thread each.
  set ::env(ODB) $::odb
  set ::env(OUT) $::out
  set ::env(SPEF) $::spef
  set sessions {}
  foreach corner $::corners {
    set ::env(LAYOUT_FIGURES_CORNER) $corner
    file delete $::out/$corner.tsv
    lappend sessions $corner [open "|openroad -no_init -no_splash -exit -threads 1 $::script >& $::out/$corner.log" w]
  }
  unset ::env(LAYOUT_FIGURES_CORNER)

  # CLOCK TREE FIGURES
  # Insertion is the latest rising edge at each flop and SRAM clock pin, and
  # skew the spread of those arrivals over one clock.
  set lines {}
  lappend lines "Layout figures of $::odb, written by scripts/layout_figures.tcl"
  lappend lines "Parasitics $parasitics, functional mode."
  lappend lines ""
  lappend lines [format "SLVT share    %5.1f%%  (%d of %d standard cells, limit %.0f%%)" $slvt_share $slvt $cells $::slvt_limit]
  lappend lines [format "Utilization   %5.1f%%  (standard cells and macros over a %.1f um2 core, %.1f%% with taps)" \
    $utilization [um2 $core_area] $with_taps]
  lappend lines ""
  lappend lines "Clock tree (ps)"
  lappend lines [format "%-9s %-6s %6s %6s  %7s %7s %7s  %7s %9s  %s" \
    clock corner flops srams first mean last skew "flop skew" "SRAM arrivals"]
  set unclocked 0
  foreach {corner pipe} $sessions {
    if {[catch {close $pipe}] || ![file readable $::out/$corner.tsv]} {
      fail "the $corner session stopped, see $::out/$corner.log"
      continue
    }
    set arrivals {}
    set slews {}
    set file [open $::out/$corner.tsv]
    while {[gets $file line] >= 0} {
      lassign [split $line \t] kind clock name arrival slew
      if {$kind ne "gate"} {
        if {$arrival eq "none"} {
          if {[incr unclocked] <= 5} {
            fail "$name gets no rising edge of $clock at $corner"
          }
          continue
        }
        dict lappend arrivals $clock $kind $arrival
      }
      if {$corner eq "TT" && [string is double -strict $slew]} {
        dict lappend slews $clock [list $slew $kind $name]
      }
    }
    close $file
    if {$corner eq "TT"} {
      set tt_slews $slews
      continue
    }
    foreach clock $::clocks {
      if {![dict exists $arrivals $clock]} {
        fail "no clock pin of $clock is timed at $corner"
        continue
      }
      set all {}
      set flops {}
      set srams {}
      foreach {kind arrival} [dict get $arrivals $clock] {
        lappend all $arrival
        if {$kind eq "sram"} {
          lappend srams $arrival
        } else {
          lappend flops $arrival
        }
      }
      set first [tcl::mathfunc::min {*}$all]
      set last [tcl::mathfunc::max {*}$all]
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      set flop_skew [expr {[tcl::mathfunc::max {*}$flops] - [tcl::mathfunc::min {*}$flops]}]
      set sram_range -
      if {[llength $srams]} {
        set sram_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$srams] [tcl::mathfunc::max {*}$srams]]
      }
      lappend lines [format "%-9s %-6s %6d %6d  %7.1f %7.1f %7.1f  %7.1f %9.1f  %s" \
        $clock $corner [llength $flops] [llength $srams] $first $mean $last [expr {$last - $first}] $flop_skew $sram_range]
    }
  }
  if {$unclocked > 5} {
    fail "[expr {$unclocked - 5}] more clock pins get no rising edge"
  }

  # CLOCK SLEW
  # A figure only: the sign-off command judges clock-pin slew at TT.
  lappend lines ""
  lappend lines [format "Clock slew at TT (ps, limit %.0f)" $::slew_limit]
  lappend lines [format "%-9s %-5s %5s %6s %7s  %s" clock pins count worst "over" "worst pin"]
  if {[info exists tt_slews]} {
    foreach clock $::clocks {
      if {![dict exists $tt_slews $clock]} {
        fail "no clock slew of $clock at TT"
        continue
      }
      set pins [lsort -real -decreasing -index 0 [dict get $tt_slews $clock]]
      foreach kind {flop sram gate} {
        set matched [lsearch -all -inline -index 1 $pins $kind]
        if {![llength $matched]} continue
        lassign [lindex $matched 0] slew kind name
        set over [over_limit $matched]
        lappend lines [format "%-9s %-5s %5d %6.1f %7d  %s" $clock $kind [llength $matched] $slew $over $name]
      }
    }
  }

  set file [open $::out/layout_figures.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
  puts "layout_figures: [expr {[clock seconds] - $started}] s"
}

if {[info exists ::env(LAYOUT_FIGURES_CORNER)]} {
  if {[catch session message]} {
    puts "FAIL: the $::env(LAYOUT_FIGURES_CORNER) session could not run: $message"
    exit 1
  }
  exit 0
}
if {[catch report message]} {
  puts "FAIL: the figures could not be measured: $message"
  exit 1
}
if {$failures} {
  puts "layout_figures: $failures failures"
  exit 1
}
puts "layout_figures: pass"
