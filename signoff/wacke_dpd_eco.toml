include = ["signoff/wacke_dpd_eco.limits.toml", "signoff/wacke_dpd_common.toml"]
design = "eco/design.json"

# About 90,000 cells after routing, so every tool gets three times its time.
patience = 3

# The patched copy's synthesis, and the release 1.1 base with ECO 1.
[files]
synth = "build/eco/flow/results/asap7/wacke_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wacke_dpd/eco/6_final.odb"
gds = "build/flow/results/asap7/wacke_dpd/eco/6_final.gds"

# The netlist and its logic change by design, and so do the base layers under
# the new cells. Placement is held by the cells_moved goal below, since the
# removed logic cells and the fill under the new cells count as moved there.
[frozen]
start = "build/flow/results/asap7/wacke_dpd/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 1 adds the convergence word to STATUS and rounds the initial residual once after the subtraction, on the signed-off release 1.1 layout; the command counts no fill or decap cell as a change, and the ECO takes out only those under its new cells and fills only the gaps that it leaves"

# ECO 1 TARGETS
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1000
