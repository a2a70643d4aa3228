# Wacke-DPD

Wacke-DPD is the transmit predistortion coefficient engine of a coherent
optical transponder DSP. It captures 2,048 samples of the signal sent to the
DAC and of the optical monitor, then fits a real-valued memory polynomial
(odd orders one to five, 12 basis terms with configurable delays) by
conjugate-gradient least squares, while the next of the four tributaries is
captured. The block is hardened flat on ASAP7 at 1.0625 GHz with six
`fakeram_256x128` macros.

![placed layout](runs/placement.png)

**Status: not signed off.** The RTL is complete at full size (12 lanes) and is
bit-exact with the reference model in every bench run. The flow reaches
the clock tree with setup and hold met at both corners in the flow's own
estimate. Routing, GDS and the whole sign-off run are open, and so is RTL
freeze. Bench figures come
from the RTL of commit `3d0f2f4` with the testbench of commit `ff3a3cb`;
placement and clock-tree figures from placement run 3 and clock-tree run 1 on the RTL of `3d0f2f4` (runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| core clock | 941 ps at SS 0.63 V 100 C | setup WNS +3.9 ps, TNS 0, after the clock tree (placement estimate, not extracted); +22.8 ps at detailed placement | `make cts`, `make place` (runs/cts.rst, runs/placement.rst) |
| hold at FF | 8 ps uncertainty | +5.6 ps at FF after the clock tree and repair, placement estimate | `make cts` (runs/cts.rst) |
| iteration length | at most 4,300 cycles | 4,205 cycles | bench `test=workload` |
| forward path | at most 24 cycles | 21 cycles | bench `test=workload` |
| coefficients after ten iterations | bit-exact with the model | bit-exact in every run (9 runs, 13 items) | `signoff run --only lock,design,bench` |
| cells | about 52,000 planned | 83,726 cells after synthesis at 12 lanes (10 lanes: 75,038) | `make synth` (runs/lanes.rst) |
| utilization | 54% at the start | 53.5% at floorplan | `make floorplan` |
| aspect ratio, outline | 3:2, fixed at RTL freeze | 233.28 x 155.52 um core | flow/config.mk |
| SLVT share | at most 32% of cells | 28.3% at detailed placement | `make place` |
| static IR drop | 3% per rail | not run | |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.6% lines, 98.9% branches; 93.3% and 90.0% of mutants | `signoff run --only ...,coverage,mutants` |
| DRC, LVS, antenna | clean | not run | |

Figures that rest on the macros are estimates, because `fakeram_256x128` is
an abstract with a typical-only timing view.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wacke_dpd.sv` is the top |
| `tb/` | self-checking testbench and the plain-overwrite macro model |
| `model/` | bit-exact Python model; it writes `tests/cases/` |
| `flow/` | constraints, ORFS configuration, floorplan, pins, power grid and scan scripts |
| `scripts/` | floorplan and scan check run in CI |
| `signoff/` | sign-off configuration; the limits file is the specification's |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off), Yosys with
read_slang, Verilator, Icarus Verilog, OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, KLayout and Python 3. The model uses only the Python standard
library.

## Test

    bash .ci/run

This runs `make ci`: the sign-off command on the RTL (lock, design, bench,
coverage and mutants), synthesis and the flow through global placement with
its checks (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies), `signoff run --early` on the placed database, and the
floorplan check, which is also shown to fail on a damaged copy.

Other targets: `make synth floorplan place` for the flow by stage (each stage
keeps its database in `build/flow`), `make model` to regenerate the vectors.
`build/` may be a link to a cache folder.
