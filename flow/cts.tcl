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

# CROWDED LEAVES
# The tree builder, and the buffers on long wires, leave some leaves with 17
# flops or a span of 60 um, whose clock pins then exceed 60 ps of slew at TT. Such a leaf gets a sibling buffer,
# fed from the same net, that takes the half of its flops beyond the median
# along the leaf's longer side.
proc is_leaf {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match *DF* [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      return 0
    }
    incr sinks
  }
  return [expr {$sinks > 0}]
}

proc leaf_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

set max_sinks 10
set max_span [ord::microns_to_dbu 25]
set split 0
foreach driver_inst [$block getInsts] {
  if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set output [$driver_inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![is_leaf $net]} continue

  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  lassign [leaf_span $net] span_x span_y
  if {[llength $sinks] <= $max_sinks && $span_x + $span_y <= $max_span} continue

  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set ordered [lsort -integer -index $axis [lmap iterm $sinks {concat $iterm [lrange [$iterm getAvgXY] 1 2]}]]
  set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

  set sibling [odb::dbInst_create $block [$driver_inst getMaster] [$driver_inst getName]_split]
  set sibling_net [odb::dbNet_create $block [$net getName]_split]
  $sibling_net setSigType CLOCK
  [$sibling findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$sibling findITerm Y] connect $sibling_net
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    lassign $entry iterm x y
    $iterm disconnect
    $iterm connect $sibling_net
    incr sum_x $x
    incr sum_y $y
  }
  $sibling setLocation [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]
  $sibling setPlacementStatus PLACED

  # The first buffer follows the flops it keeps. A buffer that the long-wire
  # repair placed on the way can stand 50 um from them.
  set kept [lrange $ordered 0 [expr {[llength $ordered] / 2 - 1}]]
  set sum_x 0
  set sum_y 0
  foreach entry $kept {
    lassign $entry iterm x y
    incr sum_x $x
    incr sum_y $y
  }
  $driver_inst setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
  incr split
}
puts "cts.tcl: $split crowded leaves split"

# CONSTRAINTS
# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# PORT REGISTER CLOCKS
# The port budgets count from the mean clock arrival at the registers, so the
# registers on port paths must be clocked near it. The ungated tree reaches
# them up to 55 ps before the mean at SS, because most flops sit behind the
# clock gates. Each leaf that clocks port registers more than 15 ps early
# gets clock buffers in front of its flops, one for each 20 ps.
lassign [::clock_arrival::measure clk] name pins means
set mean [dict get $means slow]
set arrival {}
dict for {pin corners} $pins {
  dict set arrival [sta::get_full_name $pin] [dict get $corners slow]
}
set port_registers [concat \
  [get_fanout -from [get_ports {ref_data[*] ref_valid mon_data[*] mon_valid}] -flat -endpoints_only -only_cells] \
  [get_fanin -to [get_ports {ref_ready mon_ready}] -flat -startpoints_only -only_cells]]
set leaves {}
foreach cell $port_registers {
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} continue
  set leaf [[[sta::sta_to_db_pin $clock_pin] getNet] getName]
  dict lappend leaves $leaf [dict get $arrival [get_full_name $clock_pin]]
}

set stage_delay 20e-12
set delayed 0
dict for {leaf arrivals} $leaves {
  set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$early < 15e-12} continue
  set stages [expr {max(1, round($early / $stage_delay))}]
  set net [$block findNet $leaf]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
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

# A copy before repair, to judge the tree alone.
orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb

# REPAIR
# The clock-gate enables fan out from the single pass-enable register and
# miss the slew limit after the tree, so slew is repaired before timing.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_metrics 4 "cts final"
