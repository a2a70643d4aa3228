# Wacke-DPD

Wacke-DPD is the transmit predistortion coefficient engine of a coherent
optical transponder DSP. It captures 2,048 samples of the signal sent to the
DAC and of the optical monitor, then fits a real-valued memory polynomial
(odd orders one to five, 12 basis terms with configurable delays) by
conjugate-gradient least squares, while the next of the four tributaries is
captured. The block is hardened flat on ASAP7 at 1.0625 GHz with six
`fakeram_256x128` macros.

![final layout: cells by unit, macros, M8 and M9 straps, pins](runs/layout.png)

**Status: not signed off.** The closure build (runs/closure.rst) carries
every change that the release build's sign-off run called for. Its
sign-off run ends SIGNOFF OPEN: 26 checks pass, and two stay open with
their figures in `signoff/pending`, hold at FF (-2.9 ps on 9 packet input
paths) and slew (34 to 36 pins in the basis generator over 320 ps). The
timing ECO that would repair them on the routed block did not get past its
trials (runs/eco.rst). Figures come from that build: synthesis at commit
`491aca8`, floorplan and placement at `f2536a8`, clock tree and routing at
`bbd17f1`, final stage at `8577330`, and the sign-off run at `417ce0b`.
The RTL of `491aca8` is the frozen RTL with three changes called for by
sign-off (doc/plan.rst, RTL freeze); the outline is unchanged.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C | setup WNS +19.4 ps at SS (extracted) | closure sign-off (runs/closure.rst) |
| hold at FF | 8 ps uncertainty | hold WNS -2.9 ps at FF on 9 of 15,948 endpoints (extracted); +7.3 ps at SS | closure sign-off |
| iteration length | at most 4,300 cycles | 4,205 cycles | bench `test=workload` |
| forward path | at most 24 cycles | 21 cycles | bench `test=workload` |
| coefficients after ten iterations | bit-exact with the model | bit-exact in every RTL run and on both netlists from every start | bench, gatesim (closure sign-off) |
| pass enable in one cycle | both modes | 5,960 frozen flops; worst enable slack +348.0 ps (func, SS), +607.2 ps (FF), over 9 ns in shift | `make pass-enable` on the closure build |
| cells | about 84,000 planned from the first synthesis at 12 lanes (the requirements estimated 52,000; doc/plan.rst, Size) | 85,354 after synthesis; 85,936 placed after routing | closure sign-off |
| utilisation | 54% at the start | 53.9% at floorplan, 54.2% routed | `make layout-figures` on the closure build |
| outline | 3:2, fixed at RTL freeze | die 235.44 x 157.68 um (37,124 um2) | closure sign-off (goal `die_area_um2`) |
| clock-pin slew | at most 60 ps at TT | 17.6 ps (extracted) | closure sign-off |
| port register skew | within 5% of the period | 23.3 ps at SS on `clk` (limit 47.05 ps, 242 registers) | closure sign-off |
| SLVT share | at most 32% of cells | 28.9% | `make layout-figures` on the closure build |
| static IR drop | 3% per rail, 3 mW per macro | VDD 1.72%, VSS 1.20% (estimate) | closure sign-off |
| signal layers | M1 to M7 | M2 to M7 used, 549,198 um | closure sign-off |
| DRC, LVS | clean | no judged marker in the deck's windows; LVS clean as far as metal and vias traced to the cell pins (the kit has no LVS deck) | closure sign-off |
| slew | at most 320 ps | 371 ps at FF on 36 pins in `u_basis` (open) | closure sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.5% lines, 98.9% branches; 100% and 90% | closure sign-off |

Figures that rest on the macros are estimates, because `fakeram_256x128` is
an abstract with a typical-only timing view (derated by 10% in the
constraints).

## What is closed and what is open

Closed: specification, model, RTL at full size with RTL freeze, bench with
coverage and mutants, constraints for both modes, floorplan, power grid,
scan, clock tree, routing to zero router violations, GDS, the hand-off views,
and in the closure sign-off run every check but two: gate-level simulation of
both netlists, the RTL comparison, crossings, clock skew and slew, IR drop
and DRC among them. The project's scan-shift, four-state, pass-enable,
layout-figure and view checks pass on the closure build.

Open, each in `signoff/pending`: hold at FF on 9 packet input paths and
slew on 34 to 36 basis-generator pins, both awaiting an ECO that can add or
move cells on the routed block (runs/eco.rst); the final floorplan check,
which finds the supply pins' M5 shapes in the closure build, and whose fix
(`flow/pdn_pins.tcl`) has not been through a full build. The
hand-off notes (doc/integration.rst) still give the release build's figures.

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
