# INPUTS
set corner $::env(CORNER)
set odb $::env(LAYOUT_ODB)
set spef $::env(EXTRACTED_SPEF)
set sdc $::env(PROJECT_SDC)
set out $::env(OUT_DIR)
set estimates $::env(RC_FILES)
file mkdir $out

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $name $vt $corner]
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $odb

# EXTRACTED PARASITICS
# As in sign-off, the SPEF is read before the SDC picks the reference
# registers of the port delays, and again after it, because the timer keeps
# the reduced nets it built for that choice.
proc read_extracted {spef} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_extracted $spef

# CONSTRAINTS
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_extracted $spef
set_cmd_units -time ns -capacitance fF -resistance kohm

# DUMPS
proc iterate {iterator} {
  set found {}
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc driver_pins {} {
  set pins {}
  foreach instance [sta::network_leaf_instances] {
    foreach pin [iterate [$instance pin_iterator]] {
      if {[sta::pin_direction $pin] in {output bidirect tristate}} {
        lappend pins $pin
      }
    }
  }
  foreach pin [iterate [[sta::top_instance] pin_iterator]] {
    if {[sta::pin_direction $pin] eq "input"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc pin_cell {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] cell]
  return [expr {$cell eq "NULL" ? "none" : [$cell name]}]
}

# Each wire arc from a driver to a sink, with its early and late delay for
# the rising and the falling edge, in ps.
proc dump_wires {file} {
  set stream [open $file w]
  puts $stream "driver\tsink\tsink_cell\tclock\trise_min\trise_max\tfall_min\tfall_max"
  foreach pin $::drivers {
    set clock [sta::is_clock $pin]
    foreach vertex [$pin vertices] {
      foreach edge [iterate [$vertex out_edge_iterator]] {
        if {[$edge role] ne "wire"} continue
        set sink [$edge to_pin]
        set delays {}
        foreach arc [$edge timing_arcs] {
          set values [$edge arc_delays $arc]
          dict set delays [$arc to_edge_name] [list [expr {[lindex $values 0] * 1e12}] [expr {[lindex $values end] * 1e12}]]
        }
        if {![dict exists $delays rise] || ![dict exists $delays fall]} continue
        lassign [dict get $delays rise] rise_min rise_max
        lassign [dict get $delays fall] fall_min fall_max
        puts $stream [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" [get_full_name $pin] [get_full_name $sink] \
          [pin_cell $sink] $clock $rise_min $rise_max $fall_min $fall_max]
      }
    }
  }
  close $stream
}

# Hold and setup slack of every endpoint, in ps.
proc dump_slack {file min_max} {
  set stream [open $file w]
  puts $stream "endpoint\tcell\tslack"
  foreach end [sta::find_timing_paths -path_delay $min_max -group_path_count 10000000] {
    set pin [$end pin]
    puts $stream [format "%s\t%s\t%.3f" [get_full_name $pin] [pin_cell $pin] [expr {[$end slack] * 1e12}]]
  }
  close $stream
  puts [format "estimate_correlation.tcl: %s worst %s %.2f ps" $file $min_max [expr {[sta::worst_slack_cmd $min_max] * 1e12}]]
}

proc dump_hold {file} {
  dump_slack $file min
  dump_slack [string map {/hold_ /setup_} $file] max
}

# The worst slew at the sinks of each signal driver with 16 sinks or more, in
# ps: the estimate's slew error grows with the fanout.
proc dump_slews {file} {
  set stream [open $file w]
  puts $stream "driver\tcell\tsinks\tslew"
  foreach pin $::drivers {
    if {[sta::is_clock $pin]} continue
    set sinks {}
    foreach vertex [$pin vertices] {
      foreach edge [iterate [$vertex out_edge_iterator]] {
        if {[$edge role] eq "wire"} {
          lappend sinks [$edge to_pin]
        }
      }
    }
    set sinks [lsort -unique $sinks]
    if {[llength $sinks] < 16} continue
    set worst 0.0
    foreach sink $sinks {
      set slew [get_property $sink slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    puts $stream [format "%s\t%s\t%d\t%.3f" [get_full_name $pin] [pin_cell $pin] [llength $sinks] [expr {$worst * 1e3}]]
  }
  close $stream
}

set drivers [driver_pins]
report_parasitic_annotation
dump_wires $out/wires_${corner}_extracted.tsv
dump_hold $out/hold_${corner}_extracted.tsv
dump_slews $out/slews_${corner}_extracted.tsv

# ESTIMATES
# Each file sets the values in force at the clock tree stage, where hold is
# first repaired on the placement estimate. The global route estimate uses
# each segment's own layer and ignores the signal and clock wire values.
set routed 0
foreach {label rc_file} $estimates {
  source $rc_file
  estimate_parasitics -placement -spef_file $out/placement_$label.spef
  dump_wires $out/wires_${corner}_placement_$label.tsv
  dump_hold $out/hold_${corner}_placement_$label.tsv
  dump_slews $out/slews_${corner}_placement_$label.tsv

  if {!$routed} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_routing_layers -clock M4-M7
    set_routing_layers -signal M2-M7
    global_route -congestion_iterations 30 -allow_congestion
    set routed 1
  }
  estimate_parasitics -global_routing -spef_file $out/route_$label.spef
  dump_wires $out/wires_${corner}_route_$label.tsv
  dump_hold $out/hold_${corner}_route_$label.tsv
  dump_slews $out/slews_${corner}_route_$label.tsv
}
