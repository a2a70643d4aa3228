FLOW_HOME ?= /opt/orfs/flow
BUILD = $(CURDIR)/build/flow
RESULTS = $(BUILD)/results/asap7/wacke_dpd/base
LOGS = $(BUILD)/logs/asap7/wacke_dpd/base

# The hand-off database, its views and the project's checks are those of
# ECO 1 on the release 1.1 base (make eco-final). HANDOFF_VARIANT=base points
# them at the base.
HANDOFF_VARIANT = eco
HANDOFF = $(BUILD)/results/asap7/wacke_dpd/$(HANDOFF_VARIANT)

# Runs repeat exactly only with the same thread count.
NUM_CORES = 8

# DFFHQx4 has no scan twin and is barred, so Yosys maps flops to DFFHQN, which
# the floorplan swaps for SDFH. Clock gates and scan flops stay usable, in LVT
# only like every flop. The platform overwrites the list from the design's
# configuration, so it goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DFFL* DHL* DLL* SDFL* \
                 *DFF*_ASAP7_75t_R *DFF*_ASAP7_75t_SL SDFH*_ASAP7_75t_R SDFH*_ASAP7_75t_SL \
                 ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# Every run first gives unchanged inputs their old dates back, so that a stage
# is redone when the content of an input changed, not its date. The flow's
# makefile runs one job at a time even under make -j, because its synthesis
# rule has two outputs and would run once for each.
CONTENT_DATES = python3 $(CURDIR)/scripts/content_dates.py $(BUILD)/content_dates.txt rtl flow scripts tests/cases eco
ORFS = $(CONTENT_DATES) && $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(CURDIR)/flow/stages.mk \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

# A check of the database $(1) read in mode $(2), with legal placement if $(3).
CHECK = $(ORFS) run RUN_LOG_NAME_STEM=check_$(notdir $(basename $(1)))_$(2) \
        CHECK_ODB=$(1) CHECK_MODE=$(2) CHECK_LEGAL=$(3) RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl

.PHONY: synth floorplan gpl place cts grt route final eco check-flow check-floorplan check-floorplan-final check-floorplan-bad check-flow-bad clean

# STAGES
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan
	$(call CHECK,$(RESULTS)/2_floorplan.odb,flow,0)

gpl:
	$(ORFS) 3_3_place_gp
	$(call CHECK,$(RESULTS)/3_3_place_gp.odb,flow,0)

place:
	$(ORFS) place
	$(call CHECK,$(RESULTS)/3_place.odb,flow,1)
	$(call CHECK,$(RESULTS)/3_place.odb,func,1)

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# The routed database repaired on extracted parasitics and routed again
# (flow/eco.tcl), then the final stage.
eco:
	rm -f $(RESULTS)/6_1_fill.odb
	$(ORFS) finish TIMING_ECO=1

# CHECKS
check-flow:
	$(call CHECK,$(RESULTS)/3_place.odb,flow,1)
	$(call CHECK,$(RESULTS)/3_place.odb,func,1)
	$(call CHECK,$(RESULTS)/3_place.odb,shift,1)

check-floorplan:
	$(ORFS) run RUN_LOG_NAME_STEM=check_floorplan RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(RESULTS)/3_place.odb

check-floorplan-final:
	$(ORFS) run RUN_LOG_NAME_STEM=check_floorplan_final RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(HANDOFF)/6_final.odb

# The damaged inputs must fail the checks for the damage done. Each target
# fails if its check passes or stops for another reason.
check-floorplan-bad:
	$(ORFS) run RUN_LOG_NAME_STEM=check_floorplan_damage RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_damage.tcl \
	  PLACED_ODB=$(RESULTS)/3_place.odb DAMAGED_ODB=$(BUILD)/floorplan_damaged.odb
	! ( $(ORFS) run RUN_LOG_NAME_STEM=check_floorplan_bad RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl \
	  FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(BUILD)/floorplan_damaged.odb )
	grep -q "is R0, not MY" $(LOGS)/check_floorplan_bad.log
	grep -q "chain 0 ends at" $(LOGS)/check_floorplan_bad.log

check-flow-bad:
	! ( $(ORFS) run RUN_LOG_NAME_STEM=check_flow_bad RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl \
	  CHECK_ODB=$(RESULTS)/3_place.odb CHECK_MODE=flow CHECK_LEGAL=0 SDC_FILE=$(CURDIR)/tests/cases/constraints_damage.sdc )
	grep -q "port 'pkt_in_strobe' not found" $(LOGS)/check_flow_bad.log

# SIGN-OFF
# From a clean checkout: the flow to GDS and the sign-off command, then ECO 1
# on that database and its sign-off, the hand-off views and the project's own
# checks on the ECO's database. Run it with -k to see every miss.
.PHONY: signoff signoff-command eco-signoff-command own-checks
signoff: signoff-command eco-signoff-command views own-checks

signoff-command: final
eco-signoff-command views own-checks: eco-final

# The command's own tools run side by side on this many cores. The run writes
# its figures to runs/signoff.csv, to be committed with the build they came
# from.
SIGNOFF_CORES = 12
signoff-command:
	signoff run signoff/wacke_dpd.toml -j $(SIGNOFF_CORES) --record

eco-signoff-command:
	signoff run signoff/wacke_dpd_eco.toml -j $(SIGNOFF_CORES) --record --out build/signoff-eco

own-checks: check-views view-timing pass-enable layout-figures check-floorplan-final scan-shift four-state \
            unit-check check-views-bad view-timing-bad pass-enable-bad layout-figures-bad scan-shift-bad \
            four-state-bad unit-check-bad

# PROJECT CHECKS
# What the sign-off command does not judge: the pass enable against every
# frozen flop's clock gate, and the SLVT share, utilisation and clock tree
# measured from the layout. Each is shown to fail on a damaged copy.
FINAL_ODB = $(HANDOFF)/6_final.odb
FINAL_REPORTS = $(BUILD)/reports/asap7/wacke_dpd/$(HANDOFF_VARIANT)
.PHONY: pass-enable pass-enable-bad layout-figures layout-figures-bad
pass-enable:
	ODB=$(FINAL_ODB) OUT=$(FINAL_REPORTS)/pass_enable openroad -no_init -no_splash -exit -threads 4 scripts/pass_enable_report.tcl

pass-enable-bad:
	ODB=$(FINAL_ODB) DAMAGED_ODB=$(BUILD)/pass_enable_damaged.odb openroad -no_init -no_splash -exit tests/cases/pass_enable_damage.tcl
	! ODB=$(BUILD)/pass_enable_damaged.odb OUT=$(BUILD)/pass_enable_bad openroad -no_init -no_splash -exit -threads 4 \
	  scripts/pass_enable_report.tcl > $(BUILD)/pass_enable_bad.log
	grep -q "misses setup by" $(BUILD)/pass_enable_bad.log
	grep -q "in u_sequencer has no clock gate" $(BUILD)/pass_enable_bad.log
	grep -q "u_tree_gate/u_cell does not come from" $(BUILD)/pass_enable_bad.log
	grep -q "u_write_gate/u_cell does not come from" $(BUILD)/pass_enable_bad.log

layout-figures:
	ODB=$(FINAL_ODB) OUT=$(FINAL_REPORTS)/layout_figures openroad -no_init -no_splash -exit -threads 4 scripts/layout_figures.tcl

layout-figures-bad:
	ODB=$(FINAL_ODB) DAMAGED_ODB=$(BUILD)/layout_damaged.odb openroad -no_init -no_splash -exit tests/cases/layout_damage.tcl
	! ODB=$(BUILD)/layout_damaged.odb OUT=$(BUILD)/layout_figures_bad openroad -no_init -no_splash -exit -threads 4 \
	  scripts/layout_figures.tcl > $(BUILD)/layout_figures_bad.log
	grep -q "SLVT holds" $(BUILD)/layout_figures_bad.log

# Netlist simulations of the final netlist: a pattern shifted through every
# scan chain, and no control output unknown after both resets in Icarus.
.PHONY: scan-shift scan-shift-bad four-state four-state-bad
scan-shift:
	tclsh scripts/scan_shift.tcl --netlist $(HANDOFF)/6_final.v --work $(BUILD)/scan_shift

scan-shift-bad:
	! tclsh scripts/scan_shift.tcl --netlist $(HANDOFF)/6_final.v --damage tests/cases/scan_damage.tcl \
	  --work $(BUILD)/scan_shift_bad
	grep -q "^chain 3: FAIL" $(BUILD)/scan_shift_bad/simulation.log
	grep -q "^chain 5: FAIL" $(BUILD)/scan_shift_bad/simulation.log

four-state:
	tclsh scripts/reset_x.tcl --netlist $(HANDOFF)/6_final.v --work $(BUILD)/reset_x

four-state-bad:
	! tclsh scripts/reset_x.tcl --netlist $(HANDOFF)/6_final.v --damage tests/cases/reset_x_damage.tcl \
	  --work $(BUILD)/reset_x_bad
	grep -q "^ref_ready: FAIL" $(BUILD)/reset_x_bad/simulation.log

# HAND-OFF VIEWS
# Each corner's SPEF is written in a session of its own. The SS session goes
# first: the mode SDCs pick their reference registers from its parasitics.
# The Liberty views are written from the block timed at every point of the
# conditions' grid, in four sessions side by side (corner and mode).
VIEWS = $(CURDIR)/build/views
VIEWS_ODB = $(HANDOFF)/6_final.odb
VIEW = $(ORFS) run RUN_LOG_NAME_STEM=views_$(1) RUN_SCRIPT=$(CURDIR)/scripts/views.tcl \
       VIEWS_STEP=$(1) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS)
CHECK_VIEWS = VIEWS_ODB=$(VIEWS_ODB) openroad -no_init -no_splash -exit scripts/check_views.tcl
VIEW_CONDITIONS = scripts/view_conditions.txt

# One timing session of the block: corner, mode, points and output file.
# Sessions run side by side, so they skip the content dates of the stages.
VIEW_CORES = 3
BLOCK_SESSION = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(CURDIR)/flow/stages.mk \
                DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) NUM_CORES=$(VIEW_CORES) \
                DONT_USE_CELLS='$(DONT_USE_CELLS)' run RUN_LOG_NAME_STEM=view_$(1)_$(2)_$(3) \
                RUN_SCRIPT=$(CURDIR)/scripts/view_measure.tcl VIEW_SOURCE=block VIEW_CORNER=$(1) \
                VIEW_MODE=$(2) VIEW_POINTS=$(3) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) VIEW_OUT=$(4) \
                > $(basename $(4)).log 2>&1
BLOCK_SESSIONS = mkdir -p $(2); \
                 $(call BLOCK_SESSION,ss,func,$(1),$(2)/block_ss_func.tsv) & ss_func=$$!; \
                 $(call BLOCK_SESSION,ss,shift,$(1),$(2)/block_ss_shift.tsv) & ss_shift=$$!; \
                 $(call BLOCK_SESSION,ff,func,$(1),$(2)/block_ff_func.tsv) & ff_func=$$!; \
                 $(call BLOCK_SESSION,ff,shift,$(1),$(2)/block_ff_shift.tsv) & ff_shift=$$!; \
                 status=0; for job in $$ss_func $$ss_shift $$ff_func $$ff_shift; do wait $$job || status=1; done; \
                 grep -h "view_measure:" $(2)/block_*.log; exit $$status
VIEW_MEASURE = $(CURDIR)/build/view_measure

.PHONY: views view-liberty check-views check-views-bad
views:
	$(call VIEW,ss)
	$(call VIEW,ff)
	$(MAKE) view-liberty
	$(call VIEW,abstract)
	$(call VIEW,func)
	$(call VIEW,shift)
	cp $(HANDOFF)/6_final.gds $(VIEWS)/wacke_dpd.gds
	$(MAKE) check-views

view-liberty:
	$(call BLOCK_SESSIONS,grid,$(VIEW_MEASURE))
	python3 scripts/view_liberty.py --corner ss --conditions $(VIEW_CONDITIONS) --out-dir $(VIEWS) \
	  $(VIEW_MEASURE)/block_ss_func.tsv $(VIEW_MEASURE)/block_ss_shift.tsv
	python3 scripts/view_liberty.py --corner ff --conditions $(VIEW_CONDITIONS) --out-dir $(VIEWS) \
	  $(VIEW_MEASURE)/block_ff_func.tsv $(VIEW_MEASURE)/block_ff_shift.tsv

check-views:
	VIEWS_DIR=$(VIEWS) VIEWS_GDS=$(VIEWS)/wacke_dpd.gds $(CHECK_VIEWS)

check-views-bad:
	VIEWS_DIR=$(VIEWS) DAMAGED_DIR=$(BUILD)/views_damaged tclsh tests/cases/views_damage.tcl
	! VIEWS_DIR=$(BUILD)/views_damaged $(CHECK_VIEWS) > $(BUILD)/check_views_bad.log
	grep -q "wacke_dpd.v is empty" $(BUILD)/check_views_bad.log
	grep -q "LEF size 230.44 x 157.68 um" $(BUILD)/check_views_bad.log
	grep -q "LEF pin mon_valid is" $(BUILD)/check_views_bad.log
	grep -q "LEF pin scan_en is missing from the ff_late Liberty" $(BUILD)/check_views_bad.log

# The views, read by the timer as the top reads them, against the block
# timed afresh at the grid points and the middle of every grid cell, at SS
# and FF, in both modes, with the top's derate at none and at 5%. Run after
# make views.
VIEW_TIMING = $(CURDIR)/build/view_timing
MODEL_SESSION = VIEW_SOURCE=model VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_POINTS=check VIEWS_DIR=$(3) \
                VIEW_OUT=$(4) sta -no_splash -exit scripts/view_measure.tcl > $(basename $(4)).log 2>&1 \
                || { tail -3 $(basename $(4)).log; exit 1; }
COMPARE = python3 scripts/view_compare.py --conditions $(VIEW_CONDITIONS)

.PHONY: view-timing view-timing-bad
view-timing:
	$(call BLOCK_SESSIONS,check,$(VIEW_TIMING))
	$(call MODEL_SESSION,ss,none,$(VIEWS),$(VIEW_TIMING)/model_ss_none.tsv)
	$(call MODEL_SESSION,ss,ocv,$(VIEWS),$(VIEW_TIMING)/model_ss_ocv.tsv)
	$(call MODEL_SESSION,ff,none,$(VIEWS),$(VIEW_TIMING)/model_ff_none.tsv)
	$(call MODEL_SESSION,ff,ocv,$(VIEWS),$(VIEW_TIMING)/model_ff_ocv.tsv)
	$(COMPARE) --dir $(VIEW_TIMING) --table $(VIEW_TIMING)/view_timing.txt

# A copy of the SS views with one late arc made 20 ps shorter must fail.
# It reuses the block sessions of make view-timing.
VIEW_TIMING_BAD = $(BUILD)/view_timing_bad
view-timing-bad:
	rm -rf $(VIEW_TIMING_BAD) && mkdir -p $(VIEW_TIMING_BAD)/views
	python3 tests/cases/view_timing_damage.py $(VIEWS) $(VIEW_TIMING_BAD)/views
	cp $(VIEW_TIMING)/block_ss_func.tsv $(VIEW_TIMING_BAD)/
	$(call MODEL_SESSION,ss,none,$(VIEW_TIMING_BAD)/views,$(VIEW_TIMING_BAD)/model_ss_none.tsv)
	! $(COMPARE) --dir $(VIEW_TIMING_BAD) --table $(VIEW_TIMING_BAD)/view_timing.txt \
	  --corners ss --modes func --derates none > $(VIEW_TIMING_BAD)/compare.log
	grep -q "ss func none: ref_ready output_max optimistic" $(VIEW_TIMING_BAD)/compare.log

# Timing of one database at both corners, for the run records.
STAGE_ODB = $(RESULTS)/3_place.odb
STAGE_PARASITICS = placement
.PHONY: stage-report
stage-report:
	$(ORFS) run RUN_LOG_NAME_STEM=stage_report_$(notdir $(basename $(STAGE_ODB))) \
	  RUN_SCRIPT=$(CURDIR)/scripts/stage_report.tcl STAGE_ODB=$(STAGE_ODB) STAGE_PARASITICS=$(STAGE_PARASITICS)

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# CONTINUOUS INTEGRATION
# The sign-off command on the RTL runs beside the flow. Once global placement
# is done, the flow checks and the early sign-off read its database, while
# detailed placement goes on for the floorplan check alone, because the
# keep-outs hold only for a legal placement. The job and thread counts are
# fixed for a machine of 15 cores, so that every run repeats. The sign-off run
# on the RTL gets two cores: it ends well before global placement, and more
# would take them from synthesis on a smaller machine.
GPL_ODB = $(RESULTS)/3_3_place_gp.odb
CI_JOBS = 8
FUNCTION_CORES = 2
EARLY_CORES = 4
.PHONY: ci ci-gpl ci-place ci-gpl-flow ci-gpl-func ci-placed ci-early function eco-function early
ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target function eco-function ci-gpl-flow ci-gpl-func ci-placed ci-early

ci-gpl:
	$(ORFS) 3_3_place_gp

ci-place: ci-gpl
	$(ORFS) place

# The date step rewrites one file, so the checks that run side by side skip
# it. Every stage they read is built by then.
ci-gpl-flow ci-gpl-func: private CONTENT_DATES = true
ci-gpl-flow: ci-gpl
	$(call CHECK,$(GPL_ODB),flow,0)

ci-gpl-func: ci-gpl
	$(call CHECK,$(GPL_ODB),func,0)

ci-placed: ci-place
	$(MAKE) CONTENT_DATES=true check-floorplan check-floorplan-bad check-flow-bad

ci-early: ci-gpl
	$(MAKE) early EARLY_ODB=$(GPL_ODB)

function:
	signoff run signoff/wacke_dpd.toml --only lock,design,bench,coverage,mutants -j $(FUNCTION_CORES) \
	  --out build/signoff-function

# ECO 1's bench on the patched copy, with the lock of its configuration.
eco-function: eco-copy
	signoff run signoff/wacke_dpd_eco.toml --only lock,design,bench -j $(FUNCTION_CORES) \
	  --out build/signoff-eco-function

EARLY_ODB = $(RESULTS)/3_place.odb
early:
	signoff run signoff/wacke_dpd.toml --early $(EARLY_ODB) -j $(EARLY_CORES) --out build/signoff-early

# UNIT CHECKS
# The divider, the S normalisation and the QSH path of the scalar unit against the model's
# integer arithmetic, on vectors that the model writes to tests/cases. The twin runs on a copy
# whose first saturated quotient is damaged, and must fail on that line.
UNIT = $(CURDIR)/build/unit
UNIT_SOURCES = rtl/dpd_pkg.sv rtl/dpd_multiplier.sv rtl/dpd_divider.sv rtl/dpd_scalar.sv tb/dpd_unit_tb.sv
.PHONY: unit-bench unit-check unit-check-bad
unit-bench:
	mkdir -p $(UNIT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir $(UNIT)/obj --top-module dpd_unit_tb \
	  -o unit $(UNIT_SOURCES) > $(UNIT)/build.log

unit-check: unit-bench
	$(UNIT)/obj/unit +vectors=tests/cases > $(UNIT)/unit.log
	cat $(UNIT)/unit.log
	grep -q "^UNIT PASS" $(UNIT)/unit.log

unit-check-bad: unit-bench
	rm -rf $(UNIT)/damaged
	mkdir -p $(UNIT)/damaged
	cp tests/cases/unit_*.txt $(UNIT)/damaged/
	sed -i '0,/ 7ffff /s// 7fff7 /' $(UNIT)/damaged/unit_divider.txt
	$(UNIT)/obj/unit +vectors=$(UNIT)/damaged > $(UNIT)/unit_bad.log
	! grep -q "^UNIT PASS" $(UNIT)/unit_bad.log
	grep -q "quotient 0x7ffff, expected 0x7fff7" $(UNIT)/unit_bad.log

.PHONY: picture layout-picture model
# Picture of the final database for the README, committed as runs/layout.png:
# cells coloured by unit, macros, the M8 and M9 straps and the pins. It also
# prints the box that holds each unit. OpenROAD's Python has both the database
# and KLayout's modules.
LAYOUT_ODB = $(HANDOFF)/6_final.odb
layout-picture:
	openroad -python -no_init -no_splash -exit -threads 1 scripts/layout_picture.py $(LAYOUT_ODB) runs/layout.png 700

# Layout picture of the placed database, committed as runs/placement.png.
picture:
	ODB=$(RESULTS)/3_place.odb OUT=$(BUILD)/placement_boxes.txt openroad -no_init -no_splash -exit scripts/placement_boxes.tcl
	python3 scripts/placement_picture.py $(BUILD)/placement_boxes.txt runs/placement.png

model:
	python3 model/dpd_model.py --out tests/cases

# ECO 1
# The release 1.1 base stays as make builds it. ECO 1 patches a copy of the
# sources (eco/*.patch), synthesises the copy, derives the netlist change from
# the two syntheses and applies it to the base's routed database
# (eco/functional.tcl). The ECO's final stage is the flow's own, in the eco
# variant of the build.
ECO_SRC = $(CURDIR)/build/eco/src
ECO_BUILD = $(CURDIR)/build/eco/flow
ECO_SYNTH = $(ECO_BUILD)/results/asap7/wacke_dpd/base
ECO_RESULTS = $(BUILD)/results/asap7/wacke_dpd/eco
ECO_LOGS = $(BUILD)/logs/asap7/wacke_dpd/eco
ECO_THREADS = 14
ECO_ORFS = cd $(ECO_SRC) && python3 $(CURDIR)/scripts/content_dates.py $(ECO_BUILD)/content_dates.txt rtl flow && \
           $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) -f Makefile -f $(ECO_SRC)/flow/stages.mk \
           DESIGN_CONFIG=$(ECO_SRC)/flow/config.mk WORK_HOME=$(ECO_BUILD) NUM_CORES=$(NUM_CORES) \
           DONT_USE_CELLS='$(DONT_USE_CELLS)'

.PHONY: eco-copy eco-synth eco-change eco-layout eco-final
eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests flow scripts design.json $(ECO_SRC)/
	for patch in eco/*.patch; do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done

eco-synth: eco-copy
	$(ECO_ORFS) synth

# The change is written to build/eco/change.tsv: cells to add and the pins
# that they and the changed registers connect to. Each step is redone only
# when one of its inputs is newer.
ECO_CHANGE = $(CURDIR)/build/eco/change.tsv
eco-change: eco-synth final
	$(MAKE) --no-print-directory $(ECO_CHANGE)

$(ECO_CHANGE): eco/derive_change.py $(ECO_SYNTH)/1_synth.odb $(RESULTS)/1_synth.odb $(RESULTS)/6_final.odb
	openroad -python -no_init -no_splash -exit -threads 1 eco/derive_change.py \
	  --base-synth $(RESULTS)/1_synth.odb --eco-synth $(ECO_SYNTH)/1_synth.odb \
	  --routed $(RESULTS)/6_final.odb --out $@

# The detailed route must run alone on the machine: it holds about 34 GB.
# Three incremental routes (ECO_ROUTE = touched) stopped on DRT-1231 at
# untouched pins, so every net is routed again (runs/eco_functional.rst).
ECO_ROUTE = all
# A base net with 3 new loads already cost the setup target on attempt 7 (the
# core reset), so its new loads go through a buffer too.
ECO_REUSE_DISTANCE = 25
ECO_SETUP_MARGIN = 92
ECO_ISOLATE_LOADS = 3
ECO_ISOLATE_FANOUT = 12
ECO_ISOLATE_BUFFER = BUFx2_ASAP7_75t_L
ECO_MAX_WIRE = 100
eco-layout: eco-change
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_1_fill.odb

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_CHANGE) eco/functional.tcl eco/reroute_nets.txt
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mkdir -p $(ECO_LOGS)
	( while sleep 60; do echo "$$(date -u +%H:%M) $$(free -m | awk '/Mem:/ {print $$3}') MB in use"; done ) \
	  > $(ECO_LOGS)/eco_memory.log & logger=$$!; \
	$(ORFS) run FLOW_VARIANT=eco NUM_CORES=$(ECO_THREADS) RUN_LOG_NAME_STEM=eco_functional \
	  RUN_SCRIPT=$(CURDIR)/eco/functional.tcl ECO_START=$(RESULTS)/6_final.odb \
	  ECO_CHANGE=$(ECO_CHANGE) ECO_ROUTE=$(ECO_ROUTE) ECO_REUSE_DISTANCE=$(ECO_REUSE_DISTANCE) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_ISOLATE_LOADS=$(ECO_ISOLATE_LOADS) ECO_ISOLATE_FANOUT=$(ECO_ISOLATE_FANOUT) ECO_ISOLATE_BUFFER=$(ECO_ISOLATE_BUFFER) \
	  ECO_MAX_WIRE=$(ECO_MAX_WIRE) ECO_REROUTE_NETS=$(CURDIR)/eco/reroute_nets.txt ECO_OUT=$@; status=$$?; kill $$logger; exit $$status

eco-final: eco-layout
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds
