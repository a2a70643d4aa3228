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

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["pkt_in_data[28]", "pkt_in_data[29]", "pkt_in_data[30]"]
reason = "bits 30 to 28 of a request word are reserved and ignored (interface, Packets)"

# CLOCK DOMAIN CROSSINGS
# Synthesis merges the top bit of each binary pointer with the equal top bit
# of its Gray copy and keeps one flip-flop under either name, so the top bits
# are named by both.
[[crossing]]
scheme = "synchroniser"
from = ["u_link.request_q", "u_link.u_request.read_gray_q", "u_link.u_request.read_*_q[3]", "u_link.u_request.write_*_q[3]", "u_link.u_request.write_gray_q", "u_link.u_request_sync.q", "u_link.u_response.read_*_q[4]", "u_link.u_response.read_gray_q", "u_link.u_response.write_*_q[4]", "u_link.u_response.write_gray_q"]
reason = "Gray-coded FIFO pointers and the link's four-phase reset request and acknowledge, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset.u_sync.meta_q"]
reason = "asynchronous management reset into its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta_q"]
reason = "asynchronous core reset into its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.u_sync.q"]
reason = "the synchronised core reset seen on mgmt_clk through the link's two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_request.memory_q"]
to = ["u_packet.word_q"]
reason = "request FIFO words, read only below the synchronised write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_link.u_response.memory_q"]
to = ["u_link.pkt_out_data"]
reason = "response FIFO words, taken into the mgmt_clk output register only below the synchronised write pointer"
