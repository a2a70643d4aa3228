# The second hold repair runs after the stage has written its guides, so the
# nets it changes are routed again and the guides written anew.
global_route -start_incremental
hold_links_in
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
