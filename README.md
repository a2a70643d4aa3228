# Wacke-DPD

Wacke-DPD is the transmit predistortion coefficient engine of a coherent
optical transponder DSP. It captures 2,048 samples of the signal sent to the
DAC and of the optical monitor, then fits a real-valued memory polynomial
(odd orders one to five, 12 basis terms with configurable delays) by
conjugate-gradient least squares, while the next of the four tributaries is
captured. The block is hardened flat on ASAP7 at 1.0625 GHz with six
`fakeram_256x128` macros.

![final layout: cells by unit, macros, M8 and M9 straps, pins](runs/layout.png)

**Status: signed off, release 1.0.1; release 1.1 in progress and not signed off (see Release 1.1 in progress below, whose figures come from commit `686d17a`).** Release 1.0.1 keeps the design,
RTL, flow and database of release 1.0 and changes the hand-off timing views,
their check and the testbench (runs/release.rst, Release 1.0.1); the
release is the commit that carries that section. Its release run, `signoff run --release` on the rebuilt release 1.0 database at
commit `5eb216c`, printed `SIGNOFF PASS wacke_dpd: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`, with every recorded
figure met again. That database came from `make signoff` in a fresh clone
of `7a222a9` into an empty build folder, whose own sign-off run printed
`SIGNOFF PASS wacke_dpd: 28 passed` and wrote the same figures as release
1.0. The figures below come from the release 1.0 build (a fresh clone of
commit `449b501`, runs/release.rst), which the rebuild reproduced, except
the rows that name release 1.0.1, whose views were written by the
generator of commit `ade5271`. The RTL is that of `491aca8`: the frozen
RTL with three changes called for by sign-off (doc/plan.rst, RTL freeze);
the outline is unchanged.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C | setup WNS +11.0 ps at SS (extracted); `mgmt_clk` 3.2 ns met | release 1.0 sign-off (runs/release.rst) |
| hold | 8 ps uncertainty, every corner | hold WNS +7.2 ps at FF, +27.4 ps at SS (extracted), both modes | release 1.0 sign-off |
| iteration length | at most 4,300 cycles | 4,205 cycles on the final netlist (`FIGURE iteration_cycles 4205`) and on the RTL | sign-off gatesim `final/test=workload`; bench `test=workload` |
| forward path | at most 24 cycles | 21 cycles on the final netlist | sign-off gatesim `final/test=workload` |
| coefficients after ten iterations | bit-exact with the model | 12 lanes bit-exact on the final and synthesised netlists from four starts each, and in every RTL run | sign-off gatesim and bench |
| pass enable in one cycle | both modes | 5,960 frozen flops behind 18 clock gates; worst enable slack +215.1 ps (func, SS), +536.4 ps (func, FF), over 9.2 ns in shift | `make pass-enable` in the release 1.0 build |
| cells | about 84,000 planned from the first synthesis at 12 lanes (the requirements estimated 52,000; doc/plan.rst, Size) | 85,354 after synthesis; 93,484 placed after routing, of them 10,341 hold cells | release 1.0 sign-off; runs/closure.rst |
| utilisation | 54% at the start | 53.9% at floorplan; 55.7% routed (56.2% with taps) | `make layout-figures` in the release 1.0 build |
| outline | 3:2, fixed at RTL freeze | die 235.44 x 157.68 um (37,124 um2) | release 1.0 sign-off (goal `die_area_um2`) |
| clock-pin slew | at most 60 ps at TT | 27.2 ps (extracted) | release 1.0 sign-off |
| port register skew | within 5% of the period | 36.5 ps at SS on `clk` (limit 47.05 ps, 242 registers); 14.8 ps on `mgmt_clk` | release 1.0 sign-off |
| SLVT share | at most 32% of cells | 26.5% (24,802 of 93,484 cells) | `make layout-figures` in the release 1.0 build |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.84%, VSS 1.21% (estimate) | release 1.0 sign-off |
| signal layers | M1 to M7 | M2 to M7 used, 553,464 um, 1,012,355 vias | release 1.0 sign-off |
| DRC, LVS | clean | no judged marker in the deck's windows; LVS clean as far as metal and vias traced to the cell pins (the kit has no LVS deck) | release 1.0 sign-off |
| slew, load | at most 320 ps; Liberty load limits | worst 302.9 ps (SS); worst load 20.87 of 23.04 fF | release 1.0 sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 98.9% branches; 100% and 90% | release 1.0 sign-off |
| timing views | bound the block at SS and FF in both modes | every figure bounded at the grid and each cell's middle, no derate and 5%; pessimism at the nominal point 2.1 to 2.9 ps on requirements, up to 10.2 ps on clock-to-output (SS) | `make view-timing` in the release 1.0.1 build |
| mutant draws with other seeds | | seed 2: 29 of 30 and 19 of 20; seed 3: 28 of 30 and 17 of 20 | runs/bench.rst |

### Release 1.1 in progress

Release 1.1 recovers the area and power that closure spent, on the same
function, outline and limits (runs/recovery.rst). Its first build, `make -k
signoff` from a fresh clone of commit `686d17a`, is not signed off: its
sign-off run printed `SIGNOFF FAIL wacke_dpd (not signed off): 26 passed;
failed: slack, electrical`, and both misses stand in `signoff/pending`.
Release 1.0.1 above stays the signed-off release until 1.1 passes.

| figure | 1.1 target | release 1.0.1 | 1.1 build at `686d17a` |
|---|---|---|---|
| hold cells (every `holdN` instance, `scripts/hold_cells.tcl`) | under 3,000 | 10,731 | 2,309 |
| hold WNS, both modes | at least 0 at SS and FF | +7.2 ps FF, +27.4 ps SS | +14.2 ps FF, +38.3 ps SS |
| setup WNS, func SS | at least +19 ps | +11.0 ps | -1.5 ps on one reference-tap input (missed) |
| `clk` port-register skew, SS | at most 36.5 ps | 36.5 ps | 29.4 ps |
| workload power, TT (estimate) | at most 72.7 mW | 76.56 mW | 67.96 mW |
| worst slew | at most 320 ps | 302.9 ps (SS) | 327.9 ps at FF on 24 pins (missed) |
| cells placed, utilisation | | 93,484, 56.2% | 84,528, 54.3% |
| SLVT share | at most 32% | 26.5% | 29.2% |
| `ref_ready` output slew at 5 fF, func SS | | 138.9 ps | 35.4 ps |

Every project check of that build passed (views, view-timing, pass-enable,
layout figures, floorplan, scan shift, four-state, unit), and each
damaged-input twin failed as it must (runs/recovery.rst).

The fixes: scan chains stitched again by clock leaf after the tree, hold
repaired to 26 ps with 9 ps on scan links within one leaf (margins derived
from the estimate against the extracted release block, doc/plan.rst), HB
delay cells for hold, leaf buffers sized by slew, clock gates on the x, p
and s vectors, the packet buffer storage and the capture write port, and
the output buffers at their pins. The setup miss needs a setup margin (a
trial reached +12.9 ps on the global-route estimate with 10 ps, against
+1.5 ps), and the slew miss a repair margin that covers the new estimate.
Since that build the flow repairs hold to 17 ps, scan links to 13 ps and
setup to 14 ps, margins derived from its extracted block (commit `0a70307`,
doc/plan.rst); no build has run with them yet.

Figures that rest on the macros are estimates, because `fakeram_256x128` is
an abstract with a typical-only timing view (derated by 10% in the
constraints): slack on macro paths, power (76.6 mW on the workload at TT)
and IR drop.

## What is closed and what is open

Closed: specification, model, RTL at full size with RTL freeze, bench with
coverage and mutants, constraints for both modes, floorplan, power grid,
scan, clock tree, routing to zero router violations, GDS, and sign-off:
every check of the sign-off command passes on the release 1.0 build and in
the release 1.0.1 release run. The project's scan-shift, four-state,
pass-enable, layout-figure, floorplan, unit, view and view-timing checks
pass on the release 1.0.1 build, and each of their damaged-input twins fails
as it must. The hand-off views (doc/integration.rst) are written from the
signed-off database, and their Liberty files bound the block.

Open and known weaknesses:

- The timing ECO is not a stage of `make signoff`. Its timing part matches
  sign-off, but every repair on a routed block failed on this machine
  (runs/eco.rst). The release 1.0 build closed hold and slew without it,
  by repairing with margins before routing (runs/closure.rst).
- Mutant draws with seeds 2 and 3 catch 29 and 28 of 30 and 19 and 17 of
  20 in control logic; sign-off's own draw catches 30 of 30 and 18 of 20.
  The survivors have no port-visible effect that we found, except the
  divider's saturated quotient, which only the unit check (`make
  unit-check`) covers (runs/bench.rst).
- The timing views bound the block only inside the stated slew and load
  ranges, and only where each figure is monotone inside a grid cell, which
  holds for setup and hold at every point timed. The outputs needed a
  further 1% on delay and 15% on slew after the first check of the
  release database; points other than the grid and the cell middles were
  not timed (doc/integration.rst, Timing views).
- The 25 ps hold margin that closed release 1.0 put 10,341 hold cells into
  the block (93,484 cells against 84,000 planned). The 1.1 flow cuts that to
  2,309, but its first build misses setup by 1.5 ps and slew by 7.9 ps
  (above and runs/recovery.rst).
- CI met its 20-minute aim once, at 20 minutes beside a flow run; earlier
  runs took 21 to 23 minutes (runs/ci.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wacke_dpd.sv` is the top |
| `tb/` | self-checking testbench, the netlist benches for scan shift and reset, the plain-overwrite macro model |
| `model/` | bit-exact Python model; it writes `tests/cases/` |
| `flow/` | constraints, ORFS configuration, floorplan, pins, power grid, scan, clock-tree, ECO and final-stage scripts |
| `scripts/` | the project's own checks, hand-off views, run reports and pictures |
| `signoff/` | sign-off configuration and open items; the limits file is the specification's |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout with its Python module and Python 3. The model uses
only the Python standard library.

## Test

    bash .ci/run

This runs `make ci`: the sign-off command on the RTL (lock, design, bench,
coverage and mutants) beside synthesis and the flow through global
placement. On the global placement database it runs the flow checks
(unconstrained endpoints, unmatched constraints, illegal macros, unconnected
supplies) and `signoff run --early`. Detailed placement goes on beside them
for the floorplan and scan check, and the checks shown to fail on damaged
inputs run on its database. Its run time is recorded in `runs/ci.rst`.

## Build and sign-off

`make signoff` builds the block from a clean checkout to GDS (`make synth
floorplan place cts grt route final` by stage, each stage keeping its
database in `build/flow`), runs the whole sign-off command, writes the
hand-off views (`make views`: GDS, LEF, early and late Liberty at SS and FF, netlist, SPEF,
SDC per mode, see `doc/integration.rst`) and runs the project's own checks:

| target | what it checks |
|---|---|
| `scan-shift` | a pattern shifted through all eight chains of the final netlist (Verilator) |
| `four-state` | no control output unknown after reset, final netlist in Icarus |
| `pass-enable` | every frozen flop with its clock gate and the gate's enable slack, both modes, SS and FF |
| `layout-figures` | SLVT share, utilisation, clock skew, insertion and clock-pin slew from the layout |
| `check-floorplan-final` | outline, macros, pins, keep-outs and scan chains of the final database |
| `check-views` | the hand-off views against the database |
| `view-timing` | the early and late Liberty views, read as the top reads them, against the block at every grid point and cell middle, SS and FF, both modes |
| `unit-check` | the divider, the S normalisation and the QSH path of the scalar unit against the model's integer arithmetic (Verilator, RTL only) |

Each has a `-bad` twin that runs it on a damaged input and passes only when
the check fails for that damage. Run `make -k signoff` to see every miss in
one pass; the release 1.0 build took 3 h 5 min to GDS on 8 threads, 29 min
for the sign-off command and 24 min for the views and project checks. A stage is redone when the
content of its inputs changed (`scripts/content_dates.py`). `build/` may be a
link to a cache folder.
