include = "signoff/wacke_dpd.limits.toml"
design = "design.json"

# About 90,000 cells after routing, so every tool gets three times its time.
patience = 3

[files]
synth = "build/flow/results/asap7/wacke_dpd/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wacke_dpd/base/6_final.odb"
gds = "build/flow/results/asap7/wacke_dpd/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["flow/wacke_dpd.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/wacke_dpd.sdc"]

# PORTS OUTSIDE THE SPECIFICATION'S BUDGETS
# Scan ports get 40% of their clock's period outside the block in each mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In shift mode both clocks run at 10 ns and every data port keeps its
# functional delay, so the monitor's 424 ps is the smallest budget.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Clocks, resets and the scan enable have no budget, only a driver.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"
