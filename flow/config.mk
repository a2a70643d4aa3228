export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

export DESIGN_NAME = wacke_dpd
export DESIGN_NICKNAME = wacke_dpd
export PLATFORM = asap7

# SOURCES
# The package comes first, the other files in name order.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dpd_pkg.sv \
                       $(filter-out %/dpd_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/wacke_dpd.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# LIBRARIES
# The first Vt named gives the flops, clock gates and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# Modules are kept through mapping, so that every cell carries its module's
# path. The ABC target is the clock less uncertainty, derate and flop overhead.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 780

# Register arrays become flip-flops before synthesis, so that each keeps the
# name of its own word.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl

# FLOORPLAN
# Cells, taps and macros fill 54% of a 3:2 core of 233.28 x 155.52 um. The
# height is a whole number of rows that leaves the macro row on the M4 pitch,
# flush with the north edge. The margin of four rows around the core holds the
# supply vias of the rails on the core edges.
export DIE_AREA = 0 0 235.44 157.68
export CORE_AREA = 1.08 1.08 234.36 156.6
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl

# Macro row along the north edge: the west edge of the reference, monitor and
# residual and product pairs, and the channel between the macros of a pair.
# The last pair is flush with the north-east corner.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PAIR_X = 16 85 185.84
export MACRO_CHANNEL = 14
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# ELECTRICAL
# Repair keeps slew 20% and load 10% under the library's limits. At no margin
# the closure build met both on the flow's estimate, and sign-off read up to
# 371 ps of slew (limit 320) on 36 pins of long placement-buffer nets in the
# basis generator, and loads up to 94.5% of the limit (runs/closure.rst).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
# No net keeps more than 32 loads: the estimate's slew error grows with the
# fanout and passes the 20% margin's cover from 36 loads (flow/fanout_limit.tcl).
export REPAIR_MAX_FANOUT = 32
export PRE_RESIZE_TCL = $(FLOW_DIR)/fanout_limit.tcl

# PARASITIC ESTIMATE
# Layer values fitted to the extracted release 1.0.1 block, read by every
# stage (runs/estimate_correlation.rst).
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# Timing is repaired in the hook, once the SDC has been read again with the
# tree built. SDC_FILE is unset by then, so the path goes under its own name.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# Leaf clusters of at most 10 sinks within 20 um keep the clock-pin slew
# under 60 ps at TT. The builder's own choice (10 within 50 um) left leaves
# of the gated trees at up to 110 ps.
export CTS_CLUSTER_SIZE = 10
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(FLOW_DIR)/cts_sram.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired to 17 ps on the flow's estimate, and to 13 ps on the scan
# links from one flop straight to the next (flow/hold_classes.tcl). These are
# the worst gaps by which the global route estimate was optimistic on the
# extracted 1.1 candidate block, among the endpoints within 50 ps of their
# limit. Setup is repaired to 33 ps: the 19 ps that release 1.1 targets at
# sign-off plus the worst setup gap of 14 ps (doc/plan.rst, Parasitic
# estimate and repair margins).
export HOLD_SLACK_MARGIN = 17
export SCAN_LINK_HOLD_MARGIN = 13
export SETUP_SLACK_MARGIN = 33
export FLOW_SDC = $(SDC_FILE)

# FINISHING
# A routed database that misses timing on extracted parasitics is repaired
# and routed again before the final report.
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# REPORTS
# The stock reports take minutes a stage at this size. Stage figures come from
# scripts/stage_report.tcl instead.
export SKIP_REPORT_METRICS = 1
