# Wacke-DPD

Wacke-DPD is the transmit predistortion coefficient engine of a coherent
optical transponder DSP. It captures 2,048 samples of the signal sent to the
DAC and of the optical monitor, then fits a real-valued memory polynomial
(odd orders one to five, 12 basis terms with configurable delays) by
conjugate-gradient least squares, while the next of the four tributaries is
captured. The block is hardened flat on ASAP7 at 1.0625 GHz with six
`fakeram_256x128` macros.

![routed layout](runs/layout.png)

**Status: not signed off.** @STATUS@

| target | specification | measured | run |
|---|---|---|---|
@TABLE@

Figures that rest on the macros are estimates, because `fakeram_256x128` is
an abstract with a typical-only timing view (derated by 10% in the
constraints).

## What is closed and what is open

@CLOSED@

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
coverage and mutants), synthesis and the flow through detailed placement
with its checks (unconstrained endpoints, unmatched constraints, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan and scan check, with the checks shown to fail on damaged
inputs.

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
