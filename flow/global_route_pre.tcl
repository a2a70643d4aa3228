source $::env(FLOW_DIR)/hold_classes.tcl
hold_links_out
source $::env(FLOW_DIR)/fanout_limit.tcl
