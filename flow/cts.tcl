set block [ord::get_db_block]

# SRAM CLOCKS
# Each SRAM joins the leaf net of its clock's ungated tree whose buffer is
# nearest its clock pin.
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

foreach {iterm name} $::sram_clocks {
  lassign [$iterm getAvgXY] ok x y
  set best ""
  foreach net [leaf_nets [$block findNet $name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] ok dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    puts "cts.tcl: no leaf of $name for [[$iterm getInst] getName], left on the root"
    set best [$block findNet $name]
  }
  $iterm connect $best
  puts "cts.tcl: [[$iterm getInst] getName] on [$best getName]"
}

# CONSTRAINTS
# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_metrics 4 "cts final"
