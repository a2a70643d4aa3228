# Fanout limit for repair_design, at placement (PRE_RESIZE_TCL) and after
# global route (flow/global_route_pre.tcl). The placement estimate leaves out
# the via resistance at each pin, so its slew error grows with the fanout. On
# the extracted 1.1 candidate block, the extracted slew at FF was on average
# 1.19 times the estimate on nets of 28 to 31 loads, 1.21 at 32 to 35, 1.30 at
# 36 to 39 and 2.3 at 80 loads and more. The 20% slew margin covers a factor
# of 1.25, so a net keeps at most 32 loads (doc/plan.rst, Parasitic estimate
# and repair margins; runs/estimate_correlation.rst, Slew against fanout).
# The limit is a flow constraint only: the sign-off SDC has none.
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
