set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home /opt/orfs/flow
if {[info exists ::env(FLOW_HOME)]} {
  set flow_home $::env(FLOW_HOME)
}
set platform $flow_home/platforms/asap7
set sdc $root/flow/wacke_dpd.sdc
set corner $::env(CLOCK_ARRIVALS_CORNER)
set odb [file normalize $::env(ODB)]
set spef [file normalize $::env(SPEF)]
set out [file normalize $::env(OUT)]
set clock clk
set bin 10.0                            ;# ps, histogram of arrivals
set extremes 10                         ;# leaves listed at each end

proc summary {values} {
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%6d %7.1f %7.1f %7.1f %7.1f" [llength $values] $first $mean $last [expr {$last - $first}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# CLOCK PATH
# The instances that drive a clock net, from the net up to the clock port,
# nearest first: buffers, inverters and clock gates.
proc clock_path {net} {
  set name [$net getName]
  if {[dict exists $::paths $name]} {
    return [dict get $::paths $name]
  }
  set path {}
  set inst [driver $net]
  if {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [[$inst findITerm A] getNet]
    } else {
      error "[$net getName] is driven by [$inst getName] ($master)"
    }
    set path [concat [list $inst] [clock_path $input]]
  }
  dict set ::paths $name $path
  return $path
}

# What put a clock buffer in, read from the names that the tree builder,
# its latency balancing, the flow's clock-tree hook and repair_clock_nets give
# their buffers. Names under a kept module escape the slash.
proc buffer_kind {name} {
  foreach {pattern kind} {
    {_delay[0-9]+$} port_delay
    {_flops(_split)?$} branch
    {_split$} split
    {(^|/)delaybuf_} balance
    {(^|/)(wire|max_length)[0-9]+$} wire
    {(^|/)clkbuf_} tree
  } {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return other
}

proc place {x y} {
  return [format "%.1f, %.1f" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc mid_arrival {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

# The kit's libraries of one corner, at the dates sign-off reads.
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
  return $files
}

proc measure {} {
  global corner odb spef sdc clock out bin extremes
  set started [clock seconds]
  foreach path [list $odb $spef $sdc] {
    if {![file readable $path]} {
      error "$path can't be read"
    }
  }
  file mkdir $out

  # LIBRARIES, LAYOUT, PARASITICS
  suppress_message STA 1212
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
  read_db $odb
  read_spef $spef

  # CONSTRAINTS
  # The functional mode as sign-off reads it, with propagated clocks.
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) func
  read_sdc $sdc
  set scene [sta::cmd_scene]

  # FLOPS
  # Every register clock pin of clk whose cell is not a macro.
  set ::paths {}
  set flop_pins {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend flop_pins $pin
    }
  }
  if {![llength $flop_pins]} {
    error "no flop on $clock"
  }

  # LEAF MASTER TRIAL
  # With CLOCK_ARRIVALS_LEAF_MASTER set, every buffer that drives a flop's
  # clock net takes that master in this session alone, on the same wires.
  # The database file is not written.
  if {[info exists ::env(CLOCK_ARRIVALS_LEAF_MASTER)] && $::env(CLOCK_ARRIVALS_LEAF_MASTER) ne ""} {
    set master [[ord::get_db] findMaster $::env(CLOCK_ARRIVALS_LEAF_MASTER)]
    if {$master eq "NULL"} {
      error "no master $::env(CLOCK_ARRIVALS_LEAF_MASTER)"
    }
    set swapped {}
    foreach pin $flop_pins {
      set leaf_driver [driver [[sta::sta_to_db_pin $pin] getNet]]
      if {[string match BUF* [[$leaf_driver getMaster] getName]] && [$leaf_driver getMaster] ne $master} {
        dict set swapped [$leaf_driver getName] $leaf_driver
      }
    }
    dict for {name inst} $swapped {
      $inst swapMaster $master
    }
    puts "clock_arrivals: [dict size $swapped] leaf buffers on [$master getName] for this session"
  }

  # ARRIVALS
  # An arrival is the mean of the early and late rising edge, which the 5%
  # derates set apart by about a tenth of the insertion. Pin properties are
  # in the Liberty's unit, ps.
  set flops {}
  foreach pin $flop_pins {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || abs($late) > 1e6 || abs($early) > 1e6} {
      error "[get_full_name $pin] gets no rising edge of $clock"
    }
    lappend flops [list [sta::sta_to_db_pin $pin] $early $late [expr {($early + $late) / 2}]]
  }

  # LEAVES
  # The net at each flop's clock pin and the buffer that drives it, with the
  # gate nearest the flop and the buffers between the root and the flop.
  set table [open $out/$corner.tsv w]
  puts $table [join {flop unit early late arrival leaf driver master sinks flops load_fF
    driver_input leaf_delay gate levels kinds} \t]
  set rows {}
  set leaves {}
  set leaf_arrivals {}
  foreach flop $flops {
    lassign $flop iterm early late arrival
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set path [clock_path $net]
    set leaf_driver [lindex $path 0]
    set master [[$leaf_driver getMaster] getName]
    set gate ungated
    set levels 0
    set counts {}
    foreach stage $path {
      if {[string match ICG* [[$stage getMaster] getName]]} {
        if {$gate eq "ungated"} {
          set gate [$stage getName]
        }
        continue
      }
      incr levels
      dict incr counts [buffer_kind [$stage getName]]
    }
    set kinds [join [lmap kind [lsort [dict keys $counts]] {
      expr {$kind eq "tree" ? [continue] : "$kind [dict get $counts $kind]"}
    }] ", "]
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set sta_net [get_nets -of_objects [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      set load [expr {[$sta_net capacitance $scene max] * 1e15}]
      set input [get_pins [$leaf_driver getName]/[expr {[string match ICG* $master] ? "CLK" : "A"}]]
      set input_arrival [mid_arrival $input]
      set sinks [expr {[llength [$net getITerms]] - 1}]
      dict set leaves $name [dict create driver [$leaf_driver getName] master $master sinks $sinks \
        load $load input $input_arrival gate $gate levels $levels kinds $kinds]
    }
    dict lappend leaf_arrivals $name $arrival
    set unit [file dirname [$inst getName]]
    lappend rows [list $arrival $gate $unit $name]
  }

  # TABLE
  foreach flop $flops row $rows {
    lassign $flop iterm early late arrival
    set name [lindex $row 3]
    set leaf [dict get $leaves $name]
    set input [dict get $leaf input]
    puts $table [join [list [[$iterm getInst] getName] [lindex $row 2] \
      [format %.2f $early] [format %.2f $late] [format %.2f $arrival] $name \
      {*}[lmap key {driver master sinks} {dict get $leaf $key}] [llength [dict get $leaf_arrivals $name]] \
      [format %.2f [dict get $leaf load]] [format %.2f $input] [format %.2f [expr {$arrival - $input}]] \
      [dict get $leaf gate] [dict get $leaf levels] [dict get $leaf kinds]] \t]
  }
  close $table

  # SUMMARY
  set lines {}
  lappend lines "Arrival of $clock at every flop clock pin, $corner, functional mode, propagated clocks"
  lappend lines "Database $odb"
  lappend lines "Parasitics $spef"
  lappend lines "Written by scripts/clock_arrivals.tcl; table $out/$corner.tsv"
  lappend lines ""
  set heading [format "%6s %7s %7s %7s %7s" flops first mean last spread]
  set all [lmap flop $flops {lindex $flop 3}]
  set all_early [lmap flop $flops {lindex $flop 1}]
  set all_late [lmap flop $flops {lindex $flop 2}]
  lappend lines "All flops (ps)         $heading"
  lappend lines "  mean of both edges   [summary $all]"
  lappend lines "  early edge           [summary $all_early]"
  lappend lines "  late edge            [summary $all_late]"
  lappend lines ""

  lappend lines "Distribution of arrivals ($bin ps bins)"
  set counts {}
  foreach value $all {
    dict incr counts [expr {int(floor($value / $bin))}]
  }
  foreach key [lsort -integer [dict keys $counts]] {
    lappend lines [format "  %5.0f to %5.0f  %5d" [expr {$key * $bin}] [expr {($key + 1) * $bin}] [dict get $counts $key]]
  }
  lappend lines ""

  # GROUPS
  # Each group also gives the mean arrival at its leaf buffers' inputs and
  # the mean delay from there to the flops.
  set group_heading "$heading   input   stage"
  foreach {title field} {
    "leaf buffer master" master
    "nearest clock gate" gate
    "buffers from the root, gates not counted" levels
    "buffers other than the tree's own" kinds
  } {
    set groups {}
    set inputs {}
    set leaf_counts {}
    dict for {name leaf} $leaves {
      set key [dict get $leaf $field]
      if {$key eq ""} {
        set key none
      }
      foreach arrival [dict get $leaf_arrivals $name] {
        dict lappend groups $key $arrival
        dict lappend inputs $key [dict get $leaf input]
      }
      dict incr leaf_counts $key
    }
    lappend lines [format "By %-44s %6s %s" $title leaves $group_heading]
    foreach key [lsort -dictionary [dict keys $groups]] {
      set times [dict get $groups $key]
      set input [expr {[tcl::mathop::+ {*}[dict get $inputs $key]] / [llength $times]}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      lappend lines [format "  %-44s %6d %s %7.1f %7.1f" $key [dict get $leaf_counts $key] [summary $times] \
        $input [expr {$mean - $input}]]
    }
    lappend lines ""
  }

  set units {}
  foreach row $rows {
    dict lappend units [lindex $row 2] [lindex $row 0]
  }
  lappend lines [format "By %-44s %s" unit $heading]
  foreach key [lsort -dictionary [dict keys $units]] {
    lappend lines [format "  %-44s %s" $key [summary [dict get $units $key]]]
  }
  lappend lines ""

  # CLOCK GATES
  lappend lines [format "Clock gates (ps)  %-40s %7s %7s %6s" gate CLK GCLK flops]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set name [[sta::sta_to_db_inst $gate] getName]
    set behind [llength [lsearch -all -exact -index 1 $rows $name]]
    lappend lines [format "                  %-40s %7.1f %7.1f %6d" $name \
      [mid_arrival [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]] \
      [mid_arrival [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]] $behind]
  }
  lappend lines ""

  # EARLIEST AND LATEST LEAVES
  set ordered {}
  dict for {name arrivals} $leaf_arrivals {
    lappend ordered [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $name]
  }
  set ordered [lsort -real -index 0 $ordered]
  set count [llength $ordered]
  foreach {title range} [list earliest [list 0 [expr {$extremes - 1}]] latest [list [expr {$count - $extremes}] end]] {
    lappend lines "The $title $extremes leaves of $count (ps, fF)"
    lappend lines [format "  %7s %7s %7s %5s %5s %6s  %-18s %-36s %-34s %s" \
      arrival input stage flops sinks load master driver gate "levels, kinds"]
    foreach entry [lrange $ordered {*}$range] {
      lassign $entry mean name
      set leaf [dict get $leaves $name]
      set input [dict get $leaf input]
      lappend lines [format "  %7.1f %7.1f %7.1f %5d %5d %6.2f  %-18s %-36s %-34s %d %s" \
        $mean $input [expr {$mean - $input}] [llength [dict get $leaf_arrivals $name]] \
        {*}[lmap key {sinks load master driver gate levels} {dict get $leaf $key}] [dict get $leaf kinds]]
    }
    lappend lines ""
  }

  # CLOCK PATHS
  # Every stage from the clock port to the earliest and to the latest flop,
  # with its place, the arrival at its output and the load it drives.
  set order [lsort -real -index 3 $flops]
  foreach {title flop} [list earliest [lindex $order 0] latest [lindex $order end]] {
    lassign $flop iterm early late arrival
    lappend lines [format "Clock path of the %s flop, %s (%.1f ps)" $title [[$iterm getInst] getName] $arrival]
    lappend lines [format "  %7s %6s %5s %13s  %-20s %-11s %s" arrival load sinks "x, y (um)" master kind instance]
    set path [clock_path [$iterm getNet]]
    set top [lindex $path end]
    set top_input [expr {[string match ICG* [[$top getMaster] getName]] ? "CLK" : "A"}]
    set port [lindex [[[$top findITerm $top_input] getNet] getBTerms] 0]
    lassign [$port getFirstPinLocation] found x y
    lappend lines [format "  %7.1f %6s %5s %13s  %-20s %-11s %s" 0 - - [place $x $y] - port [$port getName]]
    foreach stage [lreverse $path] {
      set master [[$stage getMaster] getName]
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set pin [get_pins [$stage getName]/$output]
      set net [[$stage findITerm $output] getNet]
      set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
      set kind [expr {[string match ICG* $master] ? "gate" : [buffer_kind [$stage getName]]}]
      lappend lines [format "  %7.1f %6.2f %5d %13s  %-20s %-11s %s" [mid_arrival $pin] $load \
        [expr {[llength [$net getITerms]] - 1}] [place {*}[$stage getLocation]] $master $kind [$stage getName]]
    }
    lappend lines [format "  %7.1f %6s %5s %13s  %-20s %-11s %s" $arrival - - [place {*}[[$iterm getInst] getLocation]] \
      [[[$iterm getInst] getMaster] getName] flop [[$iterm getInst] getName]]
    lappend lines ""
  }

  lappend lines "clock_arrivals: $corner in [expr {[clock seconds] - $started}] s"

  set file [open $out/$corner.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# A plain Tcl error leaves openroad with status 0, so it is caught, and a
# figure that can't be measured fails.
if {[catch measure message]} {
  puts "clock_arrivals: FAIL: $message"
  exit 1
}
