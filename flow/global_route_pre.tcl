source $::env(FLOW_DIR)/hold_classes.tcl
hold_links_out
