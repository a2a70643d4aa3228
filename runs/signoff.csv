name,figure,value
wacke_dpd,bench_iteration_cycles,4205
wacke_dpd,cell_area_um2,11137.9
wacke_dpd,core_area_um2,36279.7
wacke_dpd,die_area_um2,37124.2
wacke_dpd,excepted_endpoints,400
wacke_dpd,exceptions,10
wacke_dpd,hold_slack_ns,-0.008098
wacke_dpd,max_delays_ns,14.141
wacke_dpd,period_ns,0.941
wacke_dpd,power_mw,75.5947
wacke_dpd,setup_slack_ns,-0.034572
wacke_dpd,synth_cells,83890
wacke_dpd,timed_endpoints,31894
wacke_dpd,wire_length_um,556326
