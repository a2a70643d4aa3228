# Hooks that ORFS does not list as prerequisites of their stage.
$(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil: $(SYNTH_CANONICALIZE_TCL)
$(RESULTS_DIR)/2_1_floorplan.odb: $(POST_FLOORPLAN_TCL)
$(RESULTS_DIR)/2_4_floorplan_pdn.odb: $(PDN_TCL) $(POST_PDN_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) $(FLOW_DIR)/scan_chains.tcl $(LAYER_PARASITICS_FILE)
$(RESULTS_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
$(RESULTS_DIR)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL)
$(RESULTS_DIR)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/scan_chains.tcl $(FLOW_DIR)/hold_classes.tcl
$(RESULTS_DIR)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/hold_classes.tcl $(FLOW_DIR)/fanout_limit.tcl
$(RESULTS_DIR)/6_1_fill.odb: $(POST_DENSITY_FILL_TCL)
$(LOG_DIR)/6_report.log: $(PRE_FINAL_REPORT_TCL)
