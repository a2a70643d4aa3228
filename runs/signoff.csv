name,figure,value
wacke_dpd,bench_iteration_cycles,4205
wacke_dpd,cell_area_um2,11110.7
wacke_dpd,core_area_um2,36279.7
wacke_dpd,die_area_um2,37124.2
wacke_dpd,excepted_endpoints,336
wacke_dpd,exceptions,9
wacke_dpd,hold_slack_ns,0.007442
wacke_dpd,max_delays_ns,14.141
wacke_dpd,period_ns,0.941
wacke_dpd,power_mw,67.986
wacke_dpd,setup_slack_ns,0.032926
wacke_dpd,synth_cells,84927
wacke_dpd,timed_endpoints,32040
wacke_dpd,wire_length_um,548937
wacke_dpd_eco,bench_iteration_cycles,4205
wacke_dpd_eco,cell_area_um2,11149.7
wacke_dpd_eco,core_area_um2,36279.7
wacke_dpd_eco,die_area_um2,37124.2
wacke_dpd_eco,excepted_endpoints,336
wacke_dpd_eco,exceptions,9
wacke_dpd_eco,hold_slack_ns,0.005571
wacke_dpd_eco,max_delays_ns,14.141
wacke_dpd_eco,period_ns,0.941
wacke_dpd_eco,power_mw,68.0709
wacke_dpd_eco,setup_slack_ns,0.007825
wacke_dpd_eco,synth_cells,84687
wacke_dpd_eco,timed_endpoints,32040
wacke_dpd_eco,wire_length_um,561865
