set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own in the channel beside its clock
# pin, fed from the net that drives the leaf buffer nearest the pin. The pins
# sit at the macros' north ends, where the channels hold no flops. Hung on a
# leaf, with the long wire to the pin, an SRAM was clocked about 80 ps after
# the latest flop and its clock pin missed the slew limit.
proc leaf_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # The tree's dummy loads drive nothing.
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[leaf_nets $out]
      }
    } elseif {[string match *DF* $master]} {
      set found [lsort -unique [concat $found [list $net]]]
    }
  }
  return $found
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {iterm name} $::sram_clocks {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach net [leaf_nets [$block findNet $name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "cts.tcl: no leaf of $name for [[$iterm getInst] getName]"
  }
  set parent [[[$best getInst] findITerm A] getNet]

  set label [string map {/ _} [[$iterm getInst] getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Just outside the macro's 2 um halo on its pin side, a few rows below the
  # pin. Detailed placement legalises it.
  set box [[$iterm getInst] getBBox]
  set margin [ord::microns_to_dbu 2.5]
  if {$x > ([$box xMin] + [$box xMax]) / 2} {
    set buffer_x [expr {$x + $margin}]
  } else {
    set buffer_x [expr {$x - $margin - [$buffer_master getWidth]}]
  }
  $buffer setLocation $buffer_x [expr {$y - [ord::microns_to_dbu 3.0]}]
  $buffer setPlacementStatus PLACED
  puts "cts.tcl: [[$iterm getInst] getName] on [$buffer getName] from [$parent getName]"
}

# LONG CLOCK WIRES
# The tree builder hangs a few outlying sinks straight on upper branches, and
# spreads some gated leaves over 60 um, which left their clock pins at up to
# 126 ps of slew at TT. Such wires get buffers.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# LEAVES
# A leaf is a buffer's net that clocks flops and nothing else but the tree
# builder's dummy loads, which drive nothing.
proc is_dummy {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc leaf_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *DF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    } elseif {![is_dummy $inst]} {
      return {}
    }
  }
  return $flops
}

proc centre {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    lassign $entry iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}]]
}

# FLOPS ON BRANCHES
# The tree builder hangs a few flops straight on nets that also drive
# buffers or clock gates, which clocks them about 30 ps before the other
# flops of their gate. One of them (u_vector/flag_saturation) was the worst
# setup endpoint at global route. The flops on such a net get a buffer of
# their own, which the next step moves to them.
set branch_buffers 0
foreach net [$block getNets] {
  set flops {}
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    } elseif {[regexp {^(BUF|INV|ICG)} $master] && ![is_dummy $inst]} {
      incr branches
    }
  }
  if {!$branches || ![llength $flops]} continue

  set name [$net getName]_flops
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation {*}[lrange [[lindex $flops 0] getAvgXY] 1 2]
  $buffer setPlacementStatus PLACED
  incr branch_buffers
}
puts "cts.tcl: $branch_buffers branch nets give their flops a buffer"

# CROWDED AND DISTANT LEAVES
# The tree builder, and the buffers on long wires, leave some leaves with 17
# flops or a span of 60 um. Such a leaf gets a sibling buffer, fed from the
# same net, that takes the half of its flops beyond the median along the
# leaf's longer side.
#
# The router puts leaf nets on M2 and M3 like signals, and only the nets above
# them on the clock layers. A leaf buffer that the tree builder left 30 um
# from its flops gave them 72.9 ps of slew at TT once extracted, against
# 32.5 ps estimated on M5. So every leaf buffer, with its dummy loads, is
# moved to the middle of the flops it drives, and the long wire goes to the
# net above.
set max_sinks 10
set max_span [ord::microns_to_dbu 25]
set split 0
set moved_drivers 0
foreach driver_inst [$block getInsts] {
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set net [[$driver_inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set sinks [leaf_flops $net]
  if {![llength $sinks]} continue

  set entries [lmap iterm $sinks {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]
  set xs [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 2}]]
  set span_x [expr {[lindex $xs end] - [lindex $xs 0]}]
  set span_y [expr {[lindex $ys end] - [lindex $ys 0]}]
  set kept $entries
  if {[llength $sinks] > $max_sinks || $span_x + $span_y > $max_span} {
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set ordered [lsort -integer -index $axis $entries]
    set half [expr {[llength $ordered] / 2}]
    set kept [lrange $ordered 0 [expr {$half - 1}]]
    set moved [lrange $ordered $half end]

    set sibling [odb::dbInst_create $block [$driver_inst getMaster] [$driver_inst getName]_split]
    set sibling_net [odb::dbNet_create $block [$net getName]_split]
    $sibling_net setSigType CLOCK
    [$sibling findITerm A] connect [[$driver_inst findITerm A] getNet]
    [$sibling findITerm Y] connect $sibling_net
    foreach entry $moved {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $sibling_net
    }
    $sibling setLocation {*}[centre $moved]
    $sibling setPlacementStatus PLACED
    incr split
  }

  lassign [centre $kept] x y
  lassign [$driver_inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > [ord::microns_to_dbu 5]} {
    incr moved_drivers
  }
  $driver_inst setLocation $x $y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [is_dummy $inst]} {
      $inst setLocation $x $y
    }
  }
}
puts "cts.tcl: $split crowded leaves split, $moved_drivers leaf buffers moved more than 5 um to their flops"

# CONSTRAINTS
# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# PORT REGISTERS
# The first register behind each input and the last in front of each output,
# scan ports included, in both clocks. scan_en is left out, because the flow
# leaves it free and it then reaches every flop.
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
set registers [concat \
  [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]]
set port_leaves {}
foreach cell $registers {
  set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    dict set port_leaves [[$clock_pin getNet] getName] 1
  }
}

# LEAF SIZES
# The tree builder drives every leaf with BUFx12, which takes three times the
# internal energy of BUFx4 on each edge (TT Liberty), while a leaf has at most
# 10 flops within 25 um. Each leaf gets the smallest buffer that keeps its
# slowest clock pin under 35 ps of slew on the estimate. The leaves clocked
# 4.6 mW of the workload's 11.6 mW of clock power in the release 1.0.1 build
# (runs/power_breakdown.rst). Leaves that clock port registers keep the tree
# builder's buffer: on BUFx4 the monitor registers at the end of a long
# branch were clocked 62 ps after the mean at SS, and the port budgets count
# from the mean.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set leaf_slew 35
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [leaf_flops $net]] && ![dict exists $port_leaves [$net getName]]} {
    lappend leaf_drivers $inst
  }
}
puts "cts.tcl: [dict size $port_leaves] leaves clock port registers and keep their buffer"

proc leaf_pin_slew {driver} {
  set worst 0
  foreach iterm [leaf_flops [[$driver findITerm Y] getNet]] {
    set slew [get_property [get_pins [[$iterm getInst] getName]/CLK] slew_max]
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set resize $leaf_drivers
foreach size $leaf_sizes {
  set master [[ord::get_db] findMaster $size]
  foreach inst $resize {
    $inst swapMaster $master
  }
  estimate_parasitics -placement
  set next {}
  foreach inst $resize {
    if {[leaf_pin_slew $inst] > $leaf_slew} {
      lappend next $inst
    }
  }
  puts "cts.tcl: [expr {[llength $resize] - [llength $next]}] leaves on $size"
  set resize $next
  if {![llength $resize]} break
}
if {[llength $resize]} {
  puts "cts.tcl: [llength $resize] leaves over $leaf_slew ps of slew on the largest buffer"
}

# PORT REGISTER CLOCKS
# The port budgets count from each clock's mean arrival at its registers, so
# the registers on port paths must be clocked near it. The ungated tree
# reaches some of them 70 ps before the mean at SS, because most flops sit
# behind the clock gates. Each leaf that clocks port registers more than
# 15 ps early gets clock buffers in front of its flops, one for each 20 ps.
set arrival {}
set means {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  dict set means $name [dict get $corner_means slow]
  dict for {pin corners} $pins {
    dict set arrival [sta::get_full_name $pin] [list $name [dict get $corners slow]]
  }
}

set ::port_clock_pins {}
set leaves {}
foreach cell $registers {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {![dict exists $arrival $name] || [lsearch -exact $::port_clock_pins $name] >= 0} continue
    lappend ::port_clock_pins $name
    lassign [dict get $arrival $name] clock time
    set leaf [[[sta::sta_to_db_pin $pin] getNet] getName]
    dict lappend leaves $leaf [expr {$time - [dict get $means $clock]}]
  }
}
puts "cts.tcl: [llength $::port_clock_pins] port registers on [dict size $leaves] leaves"

set stage_delay 20e-12
set delayed 0
dict for {leaf offsets} $leaves {
  set early [expr {-[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$early < 15e-12} continue
  set stages [expr {max(1, round($early / $stage_delay))}]
  set net [$block findNet $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    puts [format "cts.tcl: %s clocks port registers %.1f ps early but has no buffer to copy" $leaf [expr {$early * 1e12}]]
    continue
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block [$driver getMaster] ${leaf}_delay$stage]
    set output [odb::dbNet_create $block ${leaf}_delay$stage]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    set net $output
    set driver $buffer
  }
  puts [format "cts.tcl: %s clocks port registers %.1f ps early, %d buffers" $leaf [expr {$early * 1e12}] $stages]
  incr delayed
}
if {$delayed} {
  estimate_parasitics -placement
}

# SCAN ORDER
# A scan input needs hold delay wherever its flop is clocked later than the
# flop before it in the chain, and flops on one leaf are clocked within a few
# ps of each other. The chains are stitched again, leaf by leaf, so that they
# change leaf as seldom as they can: the leaves in the order of their centres
# along strips 10 um high, east to west and back from the south edge up, and
# the flops of each leaf from the one nearest the flop before.
source $::env(FLOW_DIR)/scan_chains.tcl

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

set leaf_strip [ord::microns_to_dbu 10.0]
set span [[$block getCoreArea] xMax]
set ordered {}
set leaf_changes 0
dict for {domain units} [scan_units] {
  set leaf_units {}
  foreach unit $units {
    dict lappend leaf_units [[[lindex $unit 0] findITerm CLK] getNet] $unit
  }
  set keyed {}
  dict for {leaf members} $leaf_units {
    lassign [centre [lmap unit $members {concat [list $unit] [[lindex $unit 0] getLocation]}]] x y
    set row [expr {$y / $leaf_strip}]
    set along [expr {$row % 2 ? $x : $span - $x}]
    lappend keyed [list [expr {wide($row) * $span * 2 + $along}] $members]
  }
  incr leaf_changes [expr {[llength $keyed] - 1}]

  set x $span
  set y 0
  set order {}
  foreach entry [lsort -integer -index 0 $keyed] {
    set rest [lindex $entry 1]
    while {[llength $rest]} {
      set best 0
      set best_distance [distance [lindex $rest 0 0] $x $y]
      for {set index 1} {$index < [llength $rest]} {incr index} {
        set candidate [distance [lindex $rest $index 0] $x $y]
        if {$candidate < $best_distance} {
          set best $index
          set best_distance $candidate
        }
      }
      set unit [lindex $rest $best]
      lappend order $unit
      set rest [lreplace $rest $best $best]
      lassign [[lindex $unit end] getLocation] x y
    }
  }
  dict set ordered $domain $order
}
stitch_chains $ordered
puts "cts.tcl: scan chains stitched again by clock leaf, $leaf_changes changes of leaf"
estimate_parasitics -placement

# CLOCK GROUPS
# Insertion and skew of each clock gate's subtree, the ungated tree and the
# SRAMs, and the port registers against the mean, at both corners.
proc tree_group {net} {
  set name [$net getName]
  if {[dict exists $::tree_groups $name]} {
    return [dict get $::tree_groups $name]
  }
  set group ungated
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$inst getName]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set group [tree_group [[$inst findITerm A] getNet]]
    }
  }
  dict set ::tree_groups $name $group
  return $group
}

proc spread {times} {
  set first [tcl::mathfunc::min {*}$times]
  set last [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%.1f to %.1f (mean %.1f, skew %.1f)" \
    [expr {$first * 1e12}] [expr {$last * 1e12}] [expr {$mean * 1e12}] [expr {($last - $first) * 1e12}]]
}

proc report_clock_groups {stage} {
  set ::tree_groups {}
  foreach clock [all_clocks] {
    report_clock $clock $stage
  }
}

proc report_clock {clock stage} {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  set arrivals {}
  set offsets {}
  dict for {pin corners} $pins {
    set group [tree_group [[sta::sta_to_db_pin $pin] getNet]]
    set port [expr {[lsearch -exact $::port_clock_pins [sta::get_full_name $pin]] >= 0}]
    dict for {corner time} $corners {
      dict lappend arrivals [list $group $corner] $time
      dict lappend arrivals [list all $corner] $time
      if {$port} {
        dict lappend offsets $corner [expr {$time - [dict get $corner_means $corner]}]
      }
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [get_pins -quiet [$inst getName]/clk]
    if {$pin eq ""} continue
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times $name]} continue
    dict for {corner time} [dict get $times $name] {
      dict lappend arrivals [list SRAM $corner] $time
    }
  }
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    lassign $key group corner
    puts "cts.tcl: $stage, $name $group [llength $times] sinks at $corner, [spread $times]"
  }
  dict for {corner values} $offsets {
    puts [format "cts.tcl: %s, %s %d port registers at %s, %+.1f to %+.1f ps from the mean" $stage $name [llength $values] $corner \
      [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
  }
}

report_clock_groups "before repair"

# A copy before repair, to judge the tree alone.
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# REPAIR
# The clock-gate enables fan out from the single pass-enable register and
# miss the slew limit after the tree, so slew is repaired before timing.
repair_design_helper
source $::env(FLOW_DIR)/hold_classes.tcl
repair_timing_helper -setup
hold_links_out
delay_cells_free
repair_timing_helper -hold
delay_cells_barred
hold_links_in
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_metrics 4 "cts final"

report_clock_groups "after repair"
