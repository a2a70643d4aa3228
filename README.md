# Wacke-DPD

Wacke-DPD is the transmit predistortion coefficient engine of a coherent
optical transponder DSP. It captures 2,048 samples of the signal sent to the
DAC and of the optical monitor, then fits a real-valued memory polynomial
(odd orders one to five, 12 basis terms with configurable delays) by
conjugate-gradient least squares, while the next of the four tributaries is
captured. The block is hardened flat on ASAP7 at 1.0625 GHz with six
`fakeram_256x128` macros.

![final layout of ECO 1 attempt 9 on the release 1.1 base: cells by unit, macros, M8 and M9 straps, pins](runs/layout.png)

**Status: signed off, release 1.1; ECO 1 (release 1.2) routed and judged by the whole sign-off, not signed off.** ECO 1 adds a convergence word, floor(log2 gamma) and its iteration, to the STATUS response (doc/interface.rst, Status word), and rounds the initial residual once after the full-width subtraction, R0 = sat16(rne(B 2^16 - V, 16)), as the specification states (runs/eco_initial_residual.rst). It is an ECO on the release 1.1 database: patches in `eco/`, a netlist change derived from the two syntheses, `eco/functional.tcl` on the routed base, and its own configuration `signoff/wacke_dpd_eco.toml` (runs/eco_functional.rst). Its bench patch passes on the patched RTL and fails on the release 1.1 RTL (runs/eco_bench.rst), and its new `tie` case fails on ECO 1 without the mend. The base was built again from a fresh clone of `b0b4385` (`make signoff-command`), which printed `SIGNOFF PASS wacke_dpd: 28 passed` and left runs/signoff.csv unchanged. On it, attempt 8 (`a93483e`) failed gatesim on a false match in the netlist derivation and the slew limit on a held base net with one far new load; both causes are mended. Attempt 9 (`make eco-final` at `0039337` in a clone of that build; sign-off at `3d0b2c0`) printed `SIGNOFF OPEN wacke_dpd_eco: 28 passed; open: goals`. Every check but the goals passes, equivalence, the RTL check, gatesim (20 of 20 with the `tie` case), electrical, DRC and LVS among them. The two listed goals `cells_added` (501) and `nets_rerouted` (40,389) are missed, and so is the 19 ps setup target (+7.8 ps). The project's pass-enable, layout-figure, floorplan, scan-shift, four-state, view and view-timing checks pass on the same database, and each damaged twin fails. Its release run printed `SIGNOFF FAIL wacke_dpd_eco: 29 passed; failed: goals`, on the two listed goals alone (runs/eco1_release_attempt9.txt). Not done for 1.2: `make signoff` in one piece, and the integration notes on 1.2 (doc/integration.rst gives release 1.1's figures). The targets table below is release 1.1's.

| ECO 1 figure | goal or target | attempt 9 (clone of the base rebuild, `0039337`) |
|---|---|---|
| cells added, removed, moved | at most 400, at most 100, 0 | 501 (missed, listed in `signoff/pending`), 61, 0 |
| nets rerouted | at most 1,000 | 40,389 (missed; every net routed again, listed in `signoff/pending`) |
| setup WNS, func SS | at least +19 ps | +7.8 ps (target missed; the limit of 0 is met) |
| hold WNS, both modes | at least 0 at SS and FF | +5.6 ps FF, +9.8 ps SS |
| `clk` port-register skew, SS | at most 36.5 ps | 35.5 ps |
| equivalence, netlist bench, electrical, DRC, LVS | pass | pass (gatesim 20 of 20, 4,205 cycles an iteration; worst slew 290.1 ps) |
| workload power at TT, static IR drop (estimates) | recorded | 68.07 mW, 1.26% |
| cells placed, cell area, SLVT share | SLVT at most 32% | 85,116, 11,150 um2, 29.2% (`make layout-figures`) |
| clock skew at the flops, SS | | 116.9 ps (102.0 ps in release 1.1) |

**Release 1.1.** Its release run, `signoff run --release` on the release 1.1 build at commit `6cd7e9e`, printed `SIGNOFF PASS wacke_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, with every recorded figure met again (runs/release.rst, Release 1.1); the release is the commit that carries that record. Release 1.1 keeps the function, outline, macros, clocks, modes and limits of release 1.0.1 and recovers the area and power that closure spent (runs/recovery.rst). The figures below come from `make -k signoff` in a fresh clone of commit `36f685d` into an empty build folder (pulled to `436538a`, records and the emptied pending list only, before its sign-off command), whose sign-off run printed `SIGNOFF PASS wacke_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and wrote runs/signoff.csv. Rows that name another run say so. The RTL is that of the 1.1 clock gates (doc/plan.rst, RTL freeze); the outline is unchanged.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C | setup WNS +32.9 ps at SS (extracted); `mgmt_clk` 3.2 ns met | release 1.1 sign-off (runs/release.rst) |
| hold | 8 ps uncertainty, every corner | hold WNS +7.4 ps at FF, +8.8 ps at SS (extracted), both modes | release 1.1 sign-off |
| iteration length | at most 4,300 cycles | 4,205 cycles on the final netlist and on the RTL | release 1.1 sign-off (gatesim and bench) |
| coefficients after ten iterations | bit-exact with the model | 12 lanes bit-exact on the netlists and in every RTL run | release 1.1 sign-off (gatesim, bench) |
| pass enable in one cycle | both modes | 5,960 frozen flops behind 20 clock gates, every one reached in one cycle | `make pass-enable` in the release 1.1 build |
| cells | about 84,000 planned from the first synthesis at 12 lanes (the requirements estimated 52,000; doc/plan.rst, Size) | 84,927 after synthesis; 84,676 placed after routing, of them 1,625 hold cells (`scripts/hold_cells.tcl`) | release 1.1 sign-off |
| utilisation | 54% at the start | 53.9% (54.3% with taps) | `make layout-figures` in the release 1.1 build |
| outline | 3:2, fixed at RTL freeze | die 235.44 x 157.68 um (37,124 um2) | release 1.1 sign-off |
| clock-pin slew | at most 60 ps at TT | 33.2 ps (extracted) | release 1.1 sign-off |
| port register skew | within 5% of the period | 34.0 ps at SS on `clk` (limit 47.05 ps) | release 1.1 sign-off |
| SLVT share | at most 32% of cells | 29.2% (24,743 of 84,676 cells) | `make layout-figures` in the release 1.1 build |
| static IR drop | 3% per rail, 3 mW per macro | 1.25% (8.8 mV), worse rail (estimate) | release 1.1 sign-off |
| signal layers | M1 to M7 | M2 to M7 used, 548,937 um, 983,630 vias | release 1.1 sign-off |
| DRC, LVS | clean | no judged marker in the deck's windows; LVS clean as far as metal and vias traced to the cell pins (the kit has no LVS deck) | release 1.1 sign-off |
| slew, load | at most 320 ps; Liberty load limits | worst slew 290.9 ps (SS), 250.0 ps (FF) | release 1.1 sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 98.6% branches; 100% and 90% | release 1.1 sign-off |
| timing views | bound the block at SS and FF in both modes | every figure bounded at the grid and each cell's middle, no derate and 5% (`every view bounds the block`) | `make view-timing` in the release 1.1 build |
| mutant draws with other seeds | | seed 2: 29 of 30 and 19 of 20; seed 3: 28 of 30 and 17 of 20 | runs/bench.rst (release 1.0.1 bench, unchanged) |

### Release 1.1 against release 1.0.1

| figure | 1.1 target | release 1.0.1 | release 1.1 |
|---|---|---|---|
| hold cells (every `holdN` instance) | under 3,000 | 10,731 | 1,625 |
| hold WNS, both modes | at least 0 at SS and FF | +7.2 ps FF, +27.4 ps SS | +7.4 ps FF, +8.8 ps SS |
| setup WNS, func SS | at least +19 ps | +11.0 ps | +32.9 ps |
| `clk` port-register skew, SS | at most 36.5 ps | 36.5 ps | 34.0 ps |
| workload power, TT (estimate) | at most 72.7 mW | 76.56 mW | 67.99 mW (clock 6.95, registers 10.07, combinational 14.65, hold 0.37, macros 35.95; runs/power_breakdown_1.1.rst) |
| cells placed, cell area, utilisation | | 93,484, 11,788 um2, 56.2% | 84,676, 11,111 um2, 54.3% |
| SLVT share | at most 32% | 26.5% | 29.2% |
| worst slew | at most 320 ps | 302.9 ps (SS) | 290.9 ps (SS) |
| `ref_ready` output slew at 5 fF, func SS | | 138.9 ps | 35.5 ps |
| detailed route | | 1 h 53 min, 31.6 GB | 1 h 45 min, 30.3 GB |

The fixes: scan chains stitched again by clock leaf after the tree, hold repaired to margins derived from the estimate against the extracted block (17 ps, 13 ps on scan links from a flop), setup repaired to 33 ps (the 19 ps target plus the estimate's worst gap), every net kept at 32 sinks or fewer in repair (the estimate's slew error grows with the fanout), HB delay cells for hold, leaf buffers sized by slew, clock gates on the x, p and s vectors, the packet buffer storage and the capture write port, and the output buffers at their pins (doc/plan.rst, Parasitic estimate and repair margins; runs/recovery.rst, runs/estimate_correlation.rst).

Figures that rest on the macros are estimates, because `fakeram_256x128` is
an abstract with a typical-only timing view (derated by 10% in the
constraints): slack on macro paths, power and IR drop.

## What is closed and what is open

Closed: specification, model, RTL at full size with RTL freeze, bench with
coverage and mutants, constraints for both modes, floorplan, power grid,
scan, clock tree, routing to zero router violations, GDS, and sign-off:
every check of the sign-off command passes on the release 1.1 build. The
project's scan-shift, four-state, pass-enable, layout-figure, floorplan,
unit, view and view-timing checks pass on the same build, and each of their
damaged-input twins fails as it must. The hand-off views (doc/integration.rst)
are written from that database, and their Liberty files bound the block.
Release 1.1 meets every target of its recovery: fewer than 3,000 hold
cells, setup at least +19 ps, port skew at most 36.5 ps, power at most
72.7 mW.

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
- The skew over all `clk` flops rose to 102.0 ps at SS (64.6 ps in release
  1.0.1). No limit judges it. Measured on the release 1.1 database, it comes
  from long-wire buffers that the clock-tree hook adds after the tree is
  balanced, not from the leaf sizing; the fix for the next base build is
  proposed, not built (runs/clock_skew_1.1.rst).
- ECO 1 is not signed off (status above, runs/eco_functional.rst). Its
  open items stand in `signoff/pending`. Its setup, +7.8 ps, misses the
  19 ps target on a base path with no new load, and its clock skew at the
  flops rose to 116.9 ps with every net routed again; the link between the
  two was not measured.
- CI took 19 minutes in its last recorded run, beside a base build on 8
  threads (runs/ci.rst).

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
inputs run on its database. It also runs lock, design and bench of ECO 1's
configuration on the patched copy (`make eco-copy`, which needs `patch`).
Its run time is recorded in `runs/ci.rst`.

## Build and sign-off

`make signoff` builds the block from a clean checkout to GDS (`make synth
floorplan place cts grt route final` by stage, each stage keeping its
database in `build/flow`) and runs the whole sign-off command on it. It
then applies ECO 1 to that database (`make eco-copy eco-synth eco-change
eco-layout eco-final`, results in `build/flow/results/asap7/wacke_dpd/eco`),
runs the ECO's sign-off configuration, writes the
hand-off views from the ECO's database (`make views`: GDS, LEF, early and late Liberty at SS and FF, netlist, SPEF,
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
