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

# CONSTRAINTS
# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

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
