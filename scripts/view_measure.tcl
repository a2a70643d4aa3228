set design wacke_dpd
if {[info exists ::env(DESIGN_NAME)]} {
  set design $::env(DESIGN_NAME)
}
set root [file dirname [file dirname [file normalize [info script]]]]
set source $::env(VIEW_SOURCE)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set points $::env(VIEW_POINTS)
set out_file [file normalize $::env(VIEW_OUT)]
set views_dir [file normalize $::env(VIEWS_DIR)]
file mkdir [file dirname $out_file]

# PORT GROUPS
# Name, ports, clock and direction. The last scan chain holds the mgmt_clk
# registers, as in the constraints. The scan enable is constant in both
# modes, so its arcs are measured once, in func with the case analysis off.
set groups {
  ref_data          {ref_data[*]}     clk      input
  ref_valid         ref_valid         clk      input
  ref_ready         ref_ready         clk      output
  mon_data          {mon_data[*]}     clk      input
  mon_valid         mon_valid         clk      input
  mon_ready         mon_ready         clk      output
  pkt_in_data       {pkt_in_data[*]}  mgmt_clk input
  pkt_in_valid      pkt_in_valid      mgmt_clk input
  pkt_out_ready     pkt_out_ready     mgmt_clk input
  pkt_out_data      {pkt_out_data[*]} mgmt_clk output
  pkt_out_valid     pkt_out_valid     mgmt_clk output
  pkt_in_ready      pkt_in_ready      mgmt_clk output
  scan_in/clk       @clk_chains_in    clk      input
  scan_in/mgmt_clk  @mgmt_chain_in    mgmt_clk input
  scan_out/clk      @clk_chains_out   clk      output
  scan_out/mgmt_clk @mgmt_chain_out   mgmt_clk output
  scan_en/clk       scan_en           clk      enable
  scan_en/mgmt_clk  scan_en           mgmt_clk enable
}
set clocks {clk mgmt_clk}

proc chain_groups {} {
  global groups
  set chains [llength [get_ports {scan_in[*]}]]
  if {$chains < 2} {
    error "no scan chains"
  }
  set last [expr {$chains - 1}]
  set names [dict create @mgmt_chain_in [list "scan_in\[$last\]"] @mgmt_chain_out [list "scan_out\[$last\]"]]
  for {set chain 0} {$chain < $last} {incr chain} {
    dict lappend names @clk_chains_in "scan_in\[$chain\]"
    dict lappend names @clk_chains_out "scan_out\[$chain\]"
  }
  set result {}
  foreach {group pattern clock kind} $groups {
    if {[dict exists $names $pattern]} {
      set pattern [dict get $names $pattern]
    }
    lappend result $group $pattern $clock $kind
  }
  set groups $result
}

# CONDITIONS
# The grid of scripts/view_conditions.txt, and for the check also the middle
# of each of its cells.
proc read_conditions {path} {
  set channel [open $path]
  set conditions {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    dict set conditions [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach key {clock_slew_ps input_slew_ps output_load_ff nominal} {
    if {![dict exists $conditions $key]} {
      error "$path has no line $key"
    }
  }
  return $conditions
}

proc middles {values} {
  set result {}
  for {set index 1} {$index < [llength $values]} {incr index} {
    lappend result [expr {([lindex $values $index-1] + [lindex $values $index]) / 2.0}]
  }
  return $result
}

set conditions [read_conditions $root/scripts/view_conditions.txt]
set clock_slews [dict get $conditions clock_slew_ps]
set input_slews [dict get $conditions input_slew_ps]
set output_loads [dict get $conditions output_load_ff]
set nominal [dict get $conditions nominal]
if {[llength $input_slews] != [llength $output_loads]} {
  error "the input slew and output load grids differ in length"
}

# Each clock slew with its pairs of input slew and output load: the grid,
# and for the check also the middle of every grid cell.
proc pairs {slews loads} {
  set result {}
  foreach slew $slews load $loads {
    lappend result [list $slew $load]
  }
  return $result
}
set points_by_clock {}
foreach clock_slew $clock_slews {
  dict set points_by_clock $clock_slew [pairs $input_slews $output_loads]
}
if {$points eq "check"} {
  foreach clock_slew [middles $clock_slews] {
    dict set points_by_clock $clock_slew [pairs [middles $input_slews] [middles $output_loads]]
  }
} elseif {$points ne "grid"} {
  error "VIEW_POINTS is grid or check, not '$points'"
}

# FIGURES
# Every port is timed against its own clock alone, from the clock edge at
# the block's pin, with input and output delays of 0 and no uncertainty, so
# that each figure follows from the worst slack at the port as a Liberty arc
# gives it. Worst slacks need one timing update a condition, where a path
# search from each port took minutes.
proc port_constraints {} {
  global groups
  set_clock_uncertainty 0 [all_clocks]
  foreach {group pattern clock kind} $groups {
    set ports [get_ports $pattern]
    switch $kind {
      input { set_input_delay 0 -clock $clock $ports }
      output { set_output_delay 0 -clock $clock $ports }
    }
  }
}

proc port_figures {port clock kind} {
  set period [get_property [get_clocks $clock] period]
  set figures {}
  foreach transition {rise fall} {
    set late [get_property $port slack_max_$transition]
    set early [get_property $port slack_min_$transition]
    if {![constrained $late] || ![constrained $early]} {
      error "[get_full_name $port] has a path on $clock but slacks $late and $early"
    }
    if {$kind eq "output"} {
      lappend figures output_max $transition [expr {$period - $late}]
      lappend figures output_min $transition $early
      foreach {check side} {slew_max max slew_min min} {
        lappend figures $check $transition [get_property $port slew_${side}_$transition]
      }
    } else {
      lappend figures setup $transition [expr {$period - $late}]
      lappend figures hold $transition [expr {-$early}]
    }
  }
  return $figures
}

# Whether a port has a timed path on the clock at all, by one path search.
# Unread inputs and unconnected scan ports have none.
proc has_path {port clock kind} {
  if {$kind eq "output"} {
    set ends [sta::find_timing_paths -from [get_clocks $clock] -to $port -path_delay max -group_path_count 1]
  } else {
    set ends [sta::find_timing_paths -from $port -to [get_clocks $clock] -path_delay max -group_path_count 1]
  }
  foreach end $ends {
    if {[$end is_check] || [$end is_output_delay]} {
      return 1
    }
  }
  return 0
}

proc constrained {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# The worst path of a port by a path search, for its register and to hold
# the figures from slacks to the same value.
proc path_figure {port clock check transition} {
  if {$check in {setup hold}} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [sta::find_timing_paths -${transition}_from $port -to [get_clocks $clock] \
                -path_delay $side -group_path_count 1]
  } else {
    set side [expr {$check eq "output_max" ? "max" : "min"}]
    set ends [sta::find_timing_paths -from [get_clocks $clock] -${transition}_to $port \
                -path_delay $side -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    error "[get_full_name $port] has no $check path on $clock"
  }
  set end [lindex $ends 0]
  set arrival [$end data_arrival_time]
  set register [get_full_name [$end pin]]
  switch $check {
    setup {
      set start [[[$end path] start_path] arrival]
      set value [expr {$arrival - $start + [$end margin] - [$end target_clk_delay]}]
    }
    hold {
      set start [[[$end path] start_path] arrival]
      set value [expr {[$end target_clk_delay] + [$end margin] - ($arrival - $start)}]
    }
    default {
      set value $arrival
      set register [get_full_name [[[$end path] start_path] pin]]
    }
  }
  return [list [expr {$value * 1e12}] $register]
}

# Earliest and latest clock pin of a register or macro, from the clock pin.
proc clock_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -clocks $clock -digits 3
  set report [sta::redirect_string_end]
  set latency_format {rise -> rise\n[^\n]*\n[^\n]*source latency\n\s*([-0-9.]+)\s+network latency (\S+)\n\s*([-0-9.]+) network latency (\S+)\n}
  if {![regexp $latency_format $report -> early early_pin late late_pin]} {
    error "no rise latency for $clock in:\n$report"
  }
  return [list $early $early_pin $late $late_pin]
}

# The clock tree paths of the model, read from its Liberty text, since the
# timer uses them for no path.
proc liberty_insertion {path clock type} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set format "pin \\(\"$clock\"\\).*?timing_type : $type;.*?cell_rise \\(scalar\\) . values \\(\"(\[-0-9.\]+)\"\\)"
  if {![regexp $format $text -> value]} {
    error "$path: no $type on $clock"
  }
  return $value
}

# BLOCK
# The routed block with its extracted parasitics and the constraints of one
# mode as sign-off reads them, derates included, but with no driving cell:
# the slew at each input pin is set directly.
proc load_block {} {
  global design corner mode views_dir
  switch $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default { error "VIEW_CORNER is ss or ff, not '$corner'" }
  }
  if {$mode ni {func shift}} {
    error "VIEW_MODE of the block is func or shift, not '$mode'"
  }
  set spef $views_dir/${design}_$corner.spef
  if {![file exists $spef]} {
    error "$spef is missing: make views first"
  }
  foreach library $libraries {
    read_liberty $library
  }
  read_db [file normalize $::env(VIEWS_ODB)]
  read_spef $spef

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SDC_NO_DRIVER) 1
  read_sdc $::env(SDC_FILE)

  # In shift, scan_en at 1 on the test enable of a clock gate stops OpenSTA
  # from passing the clock through it, which would leave every register
  # behind a gate untimed. The case analysis is moved to the scan flops'
  # enables, and the gates pass the clock as they do in func.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set enables [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*" *] -filter "lib_pin_name == SE"]
    if {[llength $enables] == 0} {
      error "no scan flop enable found"
    }
    set_case_analysis 1 $enables
    puts "view_measure: scan_en case analysis moved to [llength $enables] scan flop enables"
  }
}

# The scan enable alone, switching as in a scan test, against one clock at
# a time, with its paths into the other clock's registers left out.
proc scan_enable_on {clock} {
  global clocks
  set other [lindex [lsearch -inline -all -not -exact $clocks $clock] 0]
  catch {unset_case_analysis [get_ports scan_en]}
  unset_input_delay -clock $other [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_en] -to [get_clocks $clock]
  set_input_delay 0 -clock $clock [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks $other]
}

# MODEL
# The early and late Liberty of one corner, read as the top reads them, in
# a netlist that holds only the block. The top's derate is none or ocv
# (5% on cell and net delays, as in the block's own constraints).
proc load_model {} {
  global design corner mode views_dir out_file
  if {$mode ni {none ocv}} {
    error "VIEW_MODE of the model is none or ocv, not '$mode'"
  }
  set early $views_dir/${design}_${corner}_early.lib
  set late $views_dir/${design}_${corner}_late.lib
  foreach path [list $early $late] {
    if {![file exists $path]} {
      error "$path is missing: make views first"
    }
  }
  read_liberty -min $early
  read_liberty -max $late

  set cell [[sta::find_liberty ${design}_${corner}_late] find_liberty_cell $design]
  set ports {}
  set declarations {}
  set connections {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      continue
    }
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      set bits {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        regexp {\[(\d+)\]$} [[$members next] name] -> bit
        lappend bits $bit
      }
      $members finish
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $iterator finish

  set netlist [file rootname $out_file].v
  set channel [open $netlist w]
  puts $channel "module top ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $netlist
  link_design top

  create_clock -name clk -period 941 [get_ports clk]
  create_clock -name mgmt_clk -period 3200 [get_ports mgmt_clk]
  set_propagated_clock [all_clocks]
  if {$mode eq "ocv"} {
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
  }
  return [list $early $late]
}

# SWEEP
# The clock slew is the outer loop, since each change of it retimes the
# whole clock tree. Input slew and output load move together in the inner
# loop, because no figure depends on both. The worst figure of each group at
# the nominal point is also found by a path search, for its register.
proc sweep {channel names with_insertion} {
  global groups clocks points_by_clock source libraries nominal

  set clock_ports [get_ports $clocks]
  set data_inputs [get_ports -filter "direction == input" {ref_* mon_* pkt_* scan_*}]
  set timed {}
  foreach {group pattern clock kind} $groups {
    if {$group ni $names} {
      continue
    }
    set ports [lmap port [get_ports $pattern] {
      expr {[has_path $port $clock $kind] ? $port : [continue]}
    }]
    if {[llength $ports] == 0} {
      error "no port of $group has a path on $clock"
    }
    dict set timed $group $ports
    puts "view_measure: $group: [llength $ports] of [llength [get_ports $pattern]] ports timed on $clock"
  }
  set worst {}
  dict for {clock_slew inner} $points_by_clock {
    set_input_transition $clock_slew $clock_ports
    set first 1
    foreach pair $inner {
      lassign $pair input_slew output_load
      set_input_transition $input_slew $data_inputs
      set_input_transition $input_slew [get_ports scan_en]
      set_load $output_load [all_outputs]

      foreach {group pattern clock kind} $groups {
        if {$group ni $names} {
          continue
        }
        if {$kind eq "output"} {
          set condition [list $clock_slew - $output_load]
          set at_nominal [expr {$clock_slew == [lindex $nominal 0] && $output_load == [lindex $nominal 2]}]
        } else {
          set condition [list $clock_slew $input_slew -]
          set at_nominal [expr {$clock_slew == [lindex $nominal 0] && $input_slew == [lindex $nominal 1]}]
        }
        foreach port [dict get $timed $group] {
          set name [get_full_name $port]
          foreach {check transition value} [port_figures $port $clock $kind] {
            puts $channel [join [list $group $name $clock $check $transition {*}$condition [format %.3f $value] -] \t]
            if {$at_nominal && $check ni {slew_max slew_min}} {
              set key [list $group $check]
              set lowest [expr {$check eq "output_min"}]
              if {![dict exists $worst $key]
                  || ($lowest ? $value < [lindex [dict get $worst $key] 0] : $value > [lindex [dict get $worst $key] 0])} {
                dict set worst $key [list $value $port $clock $transition $condition]
              }
            }
          }
        }
      }

      # Insertion depends on the clock slew alone.
      if {$first && $with_insertion} {
        foreach clock $clocks {
          if {$source eq "block"} {
            lassign [clock_insertion $clock] early early_pin late late_pin
          } else {
            set early [tcl::mathfunc::min {*}[lmap library $libraries {
              liberty_insertion $library $clock min_clock_tree_path
            }]]
            set late [tcl::mathfunc::max {*}[lmap library $libraries {
              liberty_insertion $library $clock max_clock_tree_path
            }]]
            set early_pin -
            set late_pin -
          }
          puts $channel [join [list $clock $clock $clock insertion_min rise $clock_slew - - $early $early_pin] \t]
          puts $channel [join [list $clock $clock $clock insertion_max rise $clock_slew - - $late $late_pin] \t]
        }
      }
      set first 0
    }
  }

  # The nominal point comes last in neither grid, so its conditions are set
  # again before the path searches.
  set_input_transition [lindex $nominal 0] $clock_ports
  set_input_transition [lindex $nominal 1] $data_inputs
  set_input_transition [lindex $nominal 1] [get_ports scan_en]
  set_load [lindex $nominal 2] [all_outputs]
  dict for {key entry} $worst {
    lassign $key group check
    lassign $entry value port clock transition condition
    lassign [path_figure $port $clock $check $transition] path_value register
    if {abs($path_value - $value) > 0.01} {
      error "$group $check: [get_full_name $port] reads [format %.3f $value] ps from its slack\
             and [format %.3f $path_value] ps from its worst path"
    }
    puts $channel [join [list $group [get_full_name $port] $clock register_$check $transition {*}$condition \
                           [format %.3f $value] $register] \t]
  }
}

# Every port with its direction, and the input capacitance of each input
# from the net at the pin with its wire. The outline area and a kit library
# of the corner give the models' area and header.
proc port_list {channel} {
  global corner
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    puts $channel [join [list - $name - direction - - - - $direction -] \t]
    if {$direction ne "input"} {
      continue
    }
    set net [get_nets $name]
    if {[llength $net] != 1} {
      error "no single net named after port $name"
    }
    foreach side {min max} {
      set value [expr {[$net capacitance [sta::cmd_scene] $side] * 1e15}]
      puts $channel [join [list - $name - capacitance_$side - - - - [format %.4f $value] -] \t]
    }
  }
  set die [[ord::get_db_block] getDieArea]
  set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
  puts $channel [join [list - - - area - - - - [format %.4f $area] -] \t]
  set libraries [expr {$corner eq "ss" ? $::env(SLOW_LIB_FILES) : $::env(FAST_LIB_FILES)}]
  puts $channel [join [list - - - library - - - - [lindex $libraries 0] -] \t]
}

# A plain Tcl error must not pass for a finished run.
if {[catch {
  set start [clock seconds]
  if {$source eq "block"} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    load_block
  } elseif {$source eq "model"} {
    set libraries [load_model]
  } else {
    error "VIEW_SOURCE is block or model, not '$source'"
  }

  set channel [open $out_file.part w]
  puts $channel "# $source $corner $mode $points"
  chain_groups
  port_constraints
  set ports {}
  foreach {group pattern clock kind} $groups {
    if {$kind ne "enable"} {
      lappend ports $group
    }
  }
  sweep $channel $ports 1
  if {$source eq "block" && $mode eq "func"} {
    port_list $channel
  }
  if {$source eq "model" || $mode eq "func"} {
    foreach clock $clocks {
      scan_enable_on $clock
      sweep $channel [list scan_en/$clock] 0
    }
  }
  close $channel
  file rename -force $out_file.part $out_file
  puts "view_measure: $source $corner $mode $points written to $out_file in [expr {[clock seconds] - $start}] s"
} message]} {
  puts "view_measure: FAIL: $message"
  exit 1
}
