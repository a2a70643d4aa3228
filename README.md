# Wacke-DPD

Wacke-DPD is the transmit predistortion coefficient engine of a coherent
optical transponder DSP. It captures 2,048 samples of the signal sent to the
DAC and of the optical monitor, then fits a real-valued memory polynomial
(odd orders one to five, 12 basis terms with configurable delays) by
conjugate-gradient least squares, while the next of the four tributaries is
captured. The block is hardened flat on ASAP7 at 1.0625 GHz with six
`fakeram_256x128` macros.

![final layout: cells by unit, macros, M8 and M9 straps, pins](runs/layout.png)

**Status: not signed off.** The figures below come from the release build
of the frozen RTL (commit `22470d5`, flow at `25677a6` to `b17d528`) and its
whole sign-off run (runs/signoff.rst), whose verdict was SIGNOFF FAIL. The
misses it found have since been traced to causes and changed in the RTL
(packet output register, tap setup beside the basis multiplexers, one
adder), the bench (power-up words), synthesis (register names), the power
grid and the clock tree, each with its record in `runs/`; a timing ECO stage
is being written. A new build with these changes is in progress; until its sign-off run lands, every
miss stays listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C | setup WNS -34.6 ps at SS, 2 endpoints (extracted) | release sign-off (runs/signoff.rst) |
| hold at FF | 8 ps uncertainty | hold WNS -8.1 ps at FF, 2 endpoints (extracted) | release sign-off |
| iteration length | at most 4,300 cycles | 4,205 cycles | bench `test=workload` |
| forward path | at most 24 cycles | 21 cycles | bench `test=workload` |
| coefficients after ten iterations | bit-exact with the model | bit-exact in every RTL run and on the final netlist from every start | bench, gatesim |
| pass enable in one cycle | both modes | worst enable slack +70.0 ps (func, SS), over 9 ns in shift | `make pass-enable` |
| cells | about 84,000 planned from the first synthesis at 12 lanes (the requirements estimated 52,000; doc/plan.rst, Size) | 83,726 after synthesis; 84,851 placed after routing | runs/lanes.rst, `make layout-figures` |
| utilisation | 54% at the start | 53.6% at floorplan, 53.9% routed | `make layout-figures` |
| outline | 3:2, fixed at RTL freeze | die 235.44 x 157.68 um (37,124 um2) | doc/plan.rst |
| clock-pin slew | at most 60 ps at TT | 72.9 ps on 8 of 7,562 pins (extracted) | release sign-off |
| port register skew | within 5% of the period | 69.6 ps at SS on 2 of 753 (limit 47.05 ps) | release sign-off |
| SLVT share | at most 32% of cells | 26.7% | `make layout-figures` |
| static IR drop | 3% per rail, 3 mW per macro | VSS 3.13%, VDD within (estimate) | release sign-off |
| signal layers | M1 to M7 | M2 to M7 used, 556,326 um | runs/signoff.rst |
| DRC, LVS | clean | 145 M6.W.2 markers at the grid's via stacks; LVS clean as far as metal and vias traced to the cell pins (the kit has no LVS deck) | release sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% lines, 98.9% branches; 30 of 30 and 18 of 20 | runs/bench.rst |

Figures that rest on the macros are estimates, because `fakeram_256x128` is
an abstract with a typical-only timing view (derated by 10% in the
constraints).

## What is closed and what is open

Closed: specification, model, RTL at full size with RTL freeze, bench with
coverage and mutants, constraints for both modes, floorplan, power grid,
scan, clock tree, routing to zero router violations, GDS, the hand-off views,
and the project's own checks (scan shift, four-state reset, pass-enable
report, layout figures, final floorplan check, views), which all pass on the
release build and are each shown to fail on a damaged input.

Open: every row of `signoff/pending`. The timing ECO (`make eco`) exists and
was tried on a small design, but was not run on this block, because it
routes the whole block again (runs/route.rst).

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
hand-off views (`make views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF,
SDC per mode, see `doc/integration.rst`) and runs the project's own checks:

| target | what it checks |
|---|---|
| `scan-shift` | a pattern shifted through all eight chains of the final netlist (Verilator) |
| `four-state` | no control output unknown after reset, final netlist in Icarus |
| `pass-enable` | every frozen flop with its clock gate and the gate's enable slack, both modes, SS and FF |
| `layout-figures` | SLVT share, utilisation, clock skew, insertion and clock-pin slew from the layout |
| `check-floorplan-final` | outline, macros, pins, keep-outs and scan chains of the final database |
| `check-views` | the hand-off views against the database |

Each has a `-bad` twin that runs it on a damaged input and passes only when
the check fails for that damage. Run `make -k signoff` to see every miss in
one pass; it takes about three hours on 8 threads. A stage is redone when the
content of its inputs changed (`scripts/content_dates.py`). `build/` may be a
link to a cache folder.
