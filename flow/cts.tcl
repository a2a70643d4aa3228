set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM gets a clock buffer of its own, a sibling of the leaf buffer
# nearest its clock pin. Hung on the leaf itself, with the long wire to its
# pin, an SRAM was clocked about 80 ps after the latest flop, which moved hold
# onto its write inputs.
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

  # Beside the leaf buffer, so that the long wire to the pin hangs on the new
  # buffer and not on the tree. Detailed placement legalises it.
  $buffer setLocation {*}[[$best getInst] getLocation]
  $buffer setPlacementStatus PLACED
  puts "cts.tcl: [[$iterm getInst] getName] on [$buffer getName] from [$parent getName]"
}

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
