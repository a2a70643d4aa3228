# TIMING ECO
# The routed database is timed on extracted parasitics at both corners.
# Misses are repaired and the new and resized cells legalised. Without a miss
# the database passes through unchanged.
set block [ord::get_db_block]

proc extracted_slack {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set slack {}
  foreach {corner min_max} {slow max fast min} {
    set scene [sta::find_scene $corner]
    dict set slack $corner [sta::format_time [sta::worst_slack_scene $scene $min_max] 2]
  }
  puts "eco.tcl: extracted setup WNS [dict get $slack slow] ps at SS, hold WNS [dict get $slack fast] ps at FF"
  return $slack
}

# The repair routes the whole block again, about an hour on 8 threads, so it
# runs only when TIMING_ECO is 1 (make eco).
if {![info exists ::env(TIMING_ECO)] || !$::env(TIMING_ECO)} {
  puts "eco.tcl: TIMING_ECO is not set, the routed database is kept"
  return
}

set_propagated_clock [all_clocks]
set slack [extracted_slack]
if {[dict get $slack slow] >= 0 && [dict get $slack fast] >= 0} {
  puts "eco.tcl: no timing miss, the routed database is kept"
  return
}

# REPAIR
# The filler masters are taken from the database, since the stage's
# variables no longer name them.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend fillers [$master getName]
  }
}
set fillers [lsort -unique $fillers]
remove_fillers
# The resizer needs the global router's grid, and the global router leaves
# nets with detailed wires incomplete (RSZ-0074). So all signal wires go, the
# block is routed globally, repaired on placement estimates and routed again.
# With an incremental routing session the repair stopped on GRT-0013.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route
estimate_parasitics -placement
repair_timing -setup_margin 5 -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# ROUTING
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $fillers
global_connect
extracted_slack
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
