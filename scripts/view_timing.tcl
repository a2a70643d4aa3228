set design wacke_dpd
if {[info exists ::env(DESIGN_NAME)]} {
  set design $::env(DESIGN_NAME)
}
set views_dir [file normalize $::env(VIEWS_DIR)]
set out_dir [file normalize $::env(VIEW_TIMING_DIR)]
set corner $::env(VIEW_TIMING_CORNER)
file mkdir $out_dir

# PORT GROUPS
# Name, ports, clock and direction. Each group holds the matching ports that
# have an arc or a path on its clock.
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
  scan_in/clk       {scan_in[*]}      clk      input
  scan_in/mgmt_clk  {scan_in[*]}      mgmt_clk input
  scan_out/clk      {scan_out[*]}     clk      output
  scan_out/mgmt_clk {scan_out[*]}     mgmt_clk output
}
set clocks {clk mgmt_clk}

# The SDC's load on every output, at which the models' tables are read.
set output_load 5.0

# Figures per group: the worst setup and hold requirement at the pin, or the
# longest and shortest clock-to-output at the SDC's load.
proc checks {kind} {
  expr {$kind eq "input" ? {setup hold} : {output_max output_min}}
}

proc worse {check a b} {
  if {$check eq "output_min"} {
    return [expr {$b < $a}]
  }
  return [expr {$b > $a}]
}

# BLOCK
# One session a corner and set of constraints. func reads the functional SDC
# as sign-off reads it. view reads it as scripts/views.tcl does when it writes
# the model: flow mode, no driving cell, derates at 1.0.
# The scan ports are timed in func as well. In shift, scan_en holds the test
# enable of the clock gates at 1, and OpenSTA then passes no clock edge
# through them, so every register behind a gate would go untimed. The scan
# paths are the same cells and wires in both modes.
proc block_figures {} {
  global design views_dir out_dir corner groups clocks output_load

  set settings $::env(VIEW_TIMING_SETTINGS)
  switch $corner {
    ss { set libraries $::env(SLOW_LIB_FILES) }
    ff { set libraries $::env(FAST_LIB_FILES) }
    default { error "VIEW_TIMING_CORNER is ss, ff or table, not '$corner'" }
  }
  if {$settings ni {func view}} {
    error "VIEW_TIMING_SETTINGS is func or view, not '$settings'"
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
  if {$settings eq "view"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
    set ::env(SDC_NO_DRIVER) 1
  } else {
    set ::env(SIGNOFF_MODE) $settings
    unset -nocomplain ::env(SDC_NO_DRIVER)
  }
  read_sdc $::env(SDC_FILE)
  if {$settings eq "view"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
  }

  foreach port [all_outputs] {
    set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
    if {abs($load - $output_load) > 0.01} {
      error "[get_full_name $port] has a load of $load fF, and the models are read at $output_load fF"
    }
  }

  # The worst figure of each group, its port and register, and the number of
  # ports that have the path.
  set channel [open $out_dir/${corner}_$settings.tsv w]
  foreach {group pattern clock kind} $groups {
    set worst {}
    set count {}
    foreach port [get_ports $pattern] {
      foreach check [checks $kind] {
        set figure [port_figure $port $clock $check]
        if {$figure eq ""} {
          continue
        }
        dict incr count $check
        lassign $figure value register
        if {![dict exists $worst $check] || [worse $check [lindex [dict get $worst $check] 0] $value]} {
          dict set worst $check [list $value [get_full_name $port] $register]
        }
      }
    }
    foreach check [checks $kind] {
      if {![dict exists $worst $check]} {
        error "$group: no port of '$pattern' has a $check path on $clock"
      }
      puts $channel [join [list $group $check {*}[dict get $worst $check] [dict get $count $check]] \t]
    }
  }

  # Latency from the clock pin to the earliest and latest register or macro
  # clock pin, as the models' clock tree paths count it.
  foreach clock $clocks {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 1
    set report [sta::redirect_string_end]
    set latency_format {rise -> rise\n[^\n]*\n[^\n]*source latency\n\s*([-0-9.]+)\s+network latency (\S+)\n\s*([-0-9.]+) network latency (\S+)\n}
    if {![regexp $latency_format $report -> early early_pin late late_pin]} {
      error "no rise latency for $clock in:\n$report"
    }
    puts $channel [join [list $clock insertion_min $early $clock $early_pin 1] \t]
    puts $channel [join [list $clock insertion_max $late $clock $late_pin 1] \t]
  }
  close $channel
  puts "view_timing: $corner $settings written to $out_dir/${corner}_$settings.tsv"
}

# A figure in ps counted from the clock edge at the block's own clock pin,
# without uncertainty, the way the model gives it, with the register pin at
# the far end of the path, or "" where the port has no path of that kind on
# the clock.
proc port_figure {port clock check} {
  if {$check in {setup hold}} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [sta::find_timing_paths -from $port -to [get_clocks $clock] -path_delay $side -group_path_count 1]
  } else {
    set side [expr {$check eq "output_max" ? "max" : "min"}]
    set ends [sta::find_timing_paths -from [get_clocks $clock] -to $port -path_delay $side -group_path_count 1]
  }
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  if {![$end is_check] && ![$end is_output_delay]} {
    error "[get_full_name $port] has no $check check on $clock"
  }

  # The start of an input path is the port, with its input delay and any
  # driving cell. An output path starts at the launching clock edge, at 0.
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
  return [list [format %.1f [expr {$value * 1e12}]] $register]
}

# LIBERTY
# Arcs of the written model, read as text: for each pin its timing groups,
# each with related pin, type and tables.
proc liberty_arcs {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel

  set arcs {}
  set pin ""
  set table ""
  set time_unit ""
  set load_unit ""
  foreach line $lines {
    if {[regexp {^\s*time_unit\s*:\s*"([^"]+)"} $line -> time_unit]} {
    } elseif {[regexp {^\s*capacitive_load_unit\s*\(([^)]+)\)} $line -> load_unit]} {
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      lappend arcs [dict create pin $pin]
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
      lset arcs end [dict replace [lindex $arcs end] related $related]
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      lset arcs end [dict replace [lindex $arcs end] type $type]
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
    } elseif {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      lset arcs end [dict replace [lindex $arcs end] $table.index [split [string map {" " ""} $values] ,]]
    } elseif {$table ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
      lset arcs end [dict replace [lindex $arcs end] $table [split [string map {" " ""} $values] ,]]
      set table ""
    }
  }
  if {$time_unit ne "1ps" || [string map {" " ""} $load_unit] ne "1,fF"} {
    error "$path: time unit '$time_unit' and load unit '$load_unit', not ps and fF"
  }
  return $arcs
}

# A one-dimensional load table read at the load, or a scalar.
proc table_value {arc table load} {
  if {![dict exists $arc $table]} {
    error "arc [dict get $arc pin] [dict get $arc type] has no $table"
  }
  set values [dict get $arc $table]
  if {![dict exists $arc $table.index]} {
    if {[llength $values] != 1} {
      error "arc [dict get $arc pin] [dict get $arc type]: $table is neither scalar nor a load table"
    }
    return [lindex $values 0]
  }
  set index [dict get $arc $table.index]
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    error "arc [dict get $arc pin] [dict get $arc type]: $table is not a load table"
  }
  set upper 1
  while {$upper < [llength $index] - 1 && [lindex $index $upper] < $load} {
    incr upper
  }
  set x0 [lindex $index [expr {$upper - 1}]]
  set x1 [lindex $index $upper]
  set y0 [lindex $values [expr {$upper - 1}]]
  set y1 [lindex $values $upper]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc liberty_figures {corner load} {
  global design views_dir groups clocks
  set path $views_dir/${design}_$corner.lib
  if {![file exists $path]} {
    error "$path is missing: make views first"
  }
  set arcs [liberty_arcs $path]

  set figures {}
  foreach {group pattern clock kind} $groups {
    foreach check [checks $kind] {
      switch $check {
        setup { set types setup_rising; set tables {rise_constraint fall_constraint} }
        hold { set types hold_rising; set tables {rise_constraint fall_constraint} }
        default { set types rising_edge; set tables {cell_rise cell_fall} }
      }
      set worst {}
      set ports {}
      set glob [string map {[ \\[ ] \\]} $pattern]
      foreach arc $arcs {
        if {![string match $glob [dict get $arc pin]] || [dict get $arc type] ne $types
            || ![dict exists $arc related] || [dict get $arc related] ne $clock} {
          continue
        }
        dict set ports [dict get $arc pin] 1
        set values [lmap table $tables { table_value $arc $table $load }]
        if {$check eq "output_min"} {
          set value [tcl::mathfunc::min {*}$values]
        } else {
          set value [tcl::mathfunc::max {*}$values]
        }
        if {$worst eq "" || [worse $check [lindex $worst 0] $value]} {
          set worst [list [format %.1f $value] [dict get $arc pin] ""]
        }
      }
      if {$worst eq ""} {
        error "$path: no $types arc on $clock for '$pattern'"
      }
      dict set figures $group,$check [list {*}$worst [dict size $ports]]
    }
  }

  foreach clock $clocks {
    foreach {check type} {insertion_min min_clock_tree_path insertion_max max_clock_tree_path} {
      set found ""
      foreach arc $arcs {
        if {[dict get $arc pin] eq $clock && [dict get $arc type] eq $type} {
          set found [format %.1f [table_value $arc cell_rise 0]]
        }
      }
      if {$found eq ""} {
        error "$path: no $type on $clock"
      }
      dict set figures $clock,$check [list $found $clock "" 1]
    }
  }
  return $figures
}

# TABLE
# Liberty against the block timed with the model's own settings and with the
# sign-off constraints, both corners. Every figure must be present.
proc read_figures {path} {
  if {![file exists $path]} {
    error "$path is missing: run its session first"
  }
  set channel [open $path]
  set figures {}
  foreach line [split [string trim [read $channel]] \n] {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$path: cannot read '$line'"
    }
    lassign $fields group check value port register count
    dict set figures $group,$check [list $value $port $register $count]
  }
  close $channel
  return $figures
}

proc write_table {} {
  global out_dir groups clocks output_load

  set rows {}
  foreach corner {ss ff} {
    set liberty [liberty_figures $corner $output_load]
    set view [read_figures $out_dir/${corner}_view.tsv]
    set signoff [read_figures $out_dir/${corner}_func.tsv]
    set keys {}
    foreach {group pattern clock kind} $groups {
      foreach check [checks $kind] {
        lappend keys $group $check
      }
    }
    foreach clock $clocks {
      lappend keys $clock insertion_min $clock insertion_max
    }
    foreach {group check} $keys {
      set row [list $corner $group $check]
      foreach source [list $liberty $view $signoff] {
        if {![dict exists $source $group,$check]} {
          error "no $check figure for $group at $corner"
        }
        lappend row {*}[dict get $source $group,$check]
      }
      lappend rows $row
    }
  }

  # The port counts are those with an arc in the model, with a path in the
  # block under the models' settings, and under sign-off's.
  set channel [open $out_dir/view_timing.txt w]
  set format "%-6s %-18s %-14s %9s %9s %9s %9s %9s %-11s  %s"
  set heading [format $format corner ports figure liberty view func view-lib func-lib count \
                 "worst port in liberty, in func, and its register"]
  puts $channel "block [file normalize $::env(VIEWS_ODB)], views $::env(VIEWS_DIR)"
  puts $channel "figures in ps from the clock edge at the block's clock pin, outputs at $output_load fF"
  puts $channel $heading
  puts $heading
  foreach row $rows {
    lassign $row corner group check liberty liberty_port - liberty_count view view_port - view_count \
      signoff signoff_port register signoff_count
    set line [format $format $corner $group $check $liberty $view $signoff \
                [format %+.1f [expr {$view - $liberty}]] [format %+.1f [expr {$signoff - $liberty}]] \
                $liberty_count/$view_count/$signoff_count "$liberty_port, $signoff_port, $register"]
    puts $channel $line
    puts $line
  }
  close $channel
  puts "view_timing: table written to $out_dir/view_timing.txt"
}

# A plain Tcl error must not pass for a finished run.
if {[catch {
  if {$corner eq "table"} {
    write_table
  } else {
    source $::env(SCRIPTS_DIR)/util.tcl
    source_env_var_if_exists PLATFORM_TCL
    block_figures
  }
} message]} {
  puts "view_timing: FAIL: $message"
  exit 1
}
