kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "mon_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pkt_*"
modes = ["func"]
input_ns = [0.0, 1.28]
output_ns = [0.0, 1.28]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# THROUGHPUT
[[goal]]
figure = "bench_iteration_cycles"
max = 4300

# OUTLINE
# Fixed at RTL freeze: die 235.44 x 157.68 um, 3:2, from the first synthesis
# at 54% starting utilization.
[[goal]]
figure = "die_area_um2"
min = 37124.1
max = 37124.2
