# Run through the flow's run target, which reads both corners' Liberty:
#   make stage-report STAGE_ODB=... STAGE_PARASITICS=placement|global_routing|extracted
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(STAGE_ODB)

set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
source $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set parasitics $::env(STAGE_PARASITICS)
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    # Guides are not kept in the database, so the nets are routed again.
    source $::env(FASTROUTE_TCL)
    global_route -allow_congestion
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
  }
  default {
    error "stage_report.tcl: unknown parasitics '$parasitics'"
  }
}

# SUMMARY
puts "stage_report: [file tail $::env(STAGE_ODB)], parasitics $parasitics, clock tree $::clock_tree_built"
puts "stage_report: instances [llength [[ord::get_db_block] getInsts]]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  foreach {check min_max} {setup max hold min} {
    set worst [sta::format_time [sta::worst_slack_scene $scene $min_max] 1]
    set total [sta::format_time [sta::total_negative_slack_scene_cmd $scene $min_max] 1]
    puts "stage_report: $corner $check WNS $worst ps, TNS $total ps"
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
