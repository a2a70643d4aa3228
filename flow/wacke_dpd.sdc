source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode (func or shift) in SIGNOFF_MODE. The flow reads this
# file without one and times the functional clocks.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "wacke_dpd.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 10000
  set mgmt_period 10000
} else {
  set clk_period 941
  set mgmt_period 3200
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
# Sign-off holds scan_en at 0 in func and at 1 in shift. The flow leaves it
# free, so that the shift paths into the scan inputs get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# PORT ELECTRICAL
# The hand-off timing models are written without a driver, because
# write_timing_model counts its delay into every arc.
if {![info exists ::env(SDC_NO_DRIVER)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so their delays take 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

set clk_arrival [at_mean_arrival clk]
set mgmt_arrival [at_mean_arrival mgmt_clk]

# REFERENCE TAP
set ref_inputs [get_ports {ref_data[*] ref_valid}]
set_input_delay {*}$clk_arrival -max 612 $ref_inputs
set_input_delay {*}$clk_arrival -min 0 $ref_inputs
set_output_delay {*}$clk_arrival -max 612 [get_ports ref_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports ref_ready]

# MONITOR
set mon_inputs [get_ports {mon_data[*] mon_valid}]
set_input_delay {*}$clk_arrival -max 424 $mon_inputs
set_input_delay {*}$clk_arrival -min 0 $mon_inputs
set_output_delay {*}$clk_arrival -max 424 [get_ports mon_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports mon_ready]

# PACKET PORT
set pkt_inputs [get_ports {pkt_in_data[*] pkt_in_valid pkt_out_ready}]
set pkt_outputs [get_ports {pkt_in_ready pkt_out_data[*] pkt_out_valid}]
set_input_delay {*}$mgmt_arrival -max 1280 $pkt_inputs
set_input_delay {*}$mgmt_arrival -min 0 $pkt_inputs
set_output_delay {*}$mgmt_arrival -max 1280 $pkt_outputs
set_output_delay {*}$mgmt_arrival -min 0 $pkt_outputs

# SCAN PORTS
# The last chain holds the mgmt_clk registers and the others the clk
# registers. Each port gets 40% of its clock's period outside the block.
set chains [llength [get_ports {scan_in[*]}]]
set mgmt_chain [expr {$chains - 1}]
for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain == $mgmt_chain} {
    set arrival $mgmt_arrival
    set budget [expr {0.4 * $mgmt_period}]
  } else {
    set arrival $clk_arrival
    set budget [expr {0.4 * $clk_period}]
  }
  set_input_delay {*}$arrival -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
}

# In the flow, scan_en is an input of each clock with the whole cycle inside,
# so that it reaches the scan enables of both domains within their own cycle.
# Launched by clk alone, its paths into mgmt_clk registers fell under the
# crossing bound below, which ignores the capture clock's latency, and missed
# by 20.6 ps on 172 scan enables at global route (runs/closure.rst), a miss
# that sign-off never sees, since it holds scan_en constant in both modes.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$clk_arrival -max 0 [get_ports scan_en]
  set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
  set_input_delay {*}$mgmt_arrival -max 0 -add_delay [get_ports scan_en]
  set_input_delay {*}$mgmt_arrival -min 0 -add_delay [get_ports scan_en]
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks mgmt_clk]
  set_false_path -from [get_clocks mgmt_clk] -through [get_ports scan_en] -to [get_clocks clk]
}

# RESETS
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock mgmt_clk [get_ports mgmt_rst_n]

# rst_n and mgmt_rst_n are asynchronous and enter through a synchroniser in
# their own domain. Each is bounded to one period of that domain, with no hold
# check, which keeps the pin close to its synchroniser.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $mgmt_period -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# CLOCK CROSSINGS
# clk and mgmt_clk are asynchronous, and every path between them ends in a
# two-flop synchroniser or in a register that takes a FIFO word after its Gray
# pointer has crossed (the decoder's word register and the response output
# register). Each direction is bounded to one clk period, with no hold check, so
# that the bits of a Gray pointer arrive within one cycle of either clock and a
# FIFO word settles before its pointer has crossed.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
