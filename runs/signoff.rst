Release build and sign-off run
==============================

The release build is a fresh clone into an empty build folder, run with
``make -k signoff`` on 8 threads. Synthesis, floorplan and placement ran at
commit ``22470d5`` (the frozen RTL). The clock tree was restarted three times
from its own stage as its fixes landed (``runs/cts.rst``), each time after a
pull, so that only the stages whose inputs had changed in content were
redone. The last tree and everything after it ran at ``25677a6`` to
``b17d528``, which changed no input of synthesis, floorplan or placement.

Routing
-------

Global routing found no overflow, and the repair there left setup at
+0.9 ps (SS) and hold at +10.0 ps (FF, the repair margin) on global-route
parasitics. Detailed routing took 2 h 07 min and 30.9 GB, and reached no
violation after six iterations::

    violations after each iteration: 32676 6994 5883 284 17 0
    Total wire length = 556326 um   (M2 130225, M3 181167, M4 123025,
                                     M5 54184, M6 60463, M7 7259, M8 and M9 none)
    Total number of vias = 968505

No signal runs on M1, M8 or M9.

Timing ECO
----------

The ECO hook extracted the routed database before the final stage and read::

    eco.tcl: extracted setup WNS 96.77 ps at SS, hold WNS -39.79 ps at FF

Setup gained 96 ps against the global-route estimate, while hold lost
50 ps. The worst hold endpoints were scan inputs (``u_vector/ref_hold``,
``u_link/u_response/memory_q``) and an SRAM address pin. The repair had
added about 100 hold buffers when we stopped it: it would have routed the
whole block again, an hour on this machine, and the sign-off run would not
have finished within the session. The hook now runs only on request
(``make eco``, commit ``b17d528``), and the final stage ran on the routed
database as it was.

Sign-off run
------------

``signoff run signoff/wacke_dpd.toml -j 12 --record`` ran on the release
build's ``6_final.odb``, ``6_final.gds`` and ``1_2_yosys.v``, in both modes,
and took 24 minutes. Its verdict was SIGNOFF FAIL: 9 checks passed, 11
failed only on stale rows of ``signoff/pending`` (removed since), and 9 are
open with real misses. The project's own checks ran beside it (``make -k views
own-checks``). The lock check found no locked copy of the limits beside the
release clone and was not applicable there.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or first miss
   * - design, bench, coverage, mutants, size, goals, exceptions, constrained, sdc
     - pass
     - 4,205 cycles an iteration; 83,890 synthesised cells
   * - equiv, placement, macros, grid, routing, antenna, lvs, corners, parasitics, power, record
     - pass, but reported as failed
     - each failed only on its stale row in ``signoff/pending``, which had nothing left to fail; the rows are removed. Power 75.6 mW on the workload (macros at 3 mW each, an estimate); LVS traced metal and vias to the cells' pins, as the kit has no LVS deck; 14 figures written to ``runs/signoff.csv``
   * - levels, faults, frozen, rebuilt, lock
     - not applicable
     - one level, no planted faults, nothing frozen or rebuilt; no locked limits beside the release clone
   * - rtl
     - open
     - ``pkt_in_ready``, ``pkt_out_valid`` and 1,662 of 7,848 register next states differ from the RTL; 294 RTL registers without a partner
   * - structure
     - open
     - ``pkt_in_data[30:28]`` unread (reserved bits)
   * - crossings
     - open
     - 767 crossings without an entry
   * - gatesim
     - open
     - synthesised netlist, third random start: every run fails at the first STATUS after reset; the final netlist passes every start
   * - slack
     - open
     - setup -34.6 ps (func, SS, 2 endpoints); hold -8.1 ps (FF, 2 endpoints)
   * - electrical
     - open
     - 12 pins above the 320 ps slew limit, worst 345 ps
   * - clocks
     - open
     - port skew 69.6 ps at SS (limit 47.05); clock-pin slew 72.9 ps at TT on 8 pins
   * - ir
     - open
     - VSS 3.13% (limit 3%), VDD within
   * - drc
     - open
     - 145 M6.W.2 markers at the grid's via stacks (77 of 384 windows run)

The tool's own lines for the misses::

    fail setup/func/SS: -0.034572 ns (at least 0), u_packet/cfg_delay[24]$_SDFFE_PP0P_/QN to u_basis/phi[105]$_DFF_P_/D; 2 of 15903 endpoints miss
    fail hold/func/FF: -0.008098 ns (at least 0), scan_in[3] to u_array/g_lane[5].u_lane/product[34]$_DFF_P_/SI; 2 of 15880 endpoints miss
    fail port_skew/func/SS/clk: 0.069633 ns (at most 0.04705), u_packet/coef_data[7]$_DFF_P_/CLK at 0.2882, mean 0.3578; 2 of 753 port registers over
    fail slew/func/TT: 72.895 ps (at most 60), u_array/g_lane[3].u_lane/acc[23]$_SDFFE_PP0P_/CLK; 8 of 7562 pins over
    fail drop/VSS: 3.1289 % (at most 3), 21.9 mV at clkbuf_0_u_array/g_lane[3].u_lane/lane_clk (114.21, 95.04)
    fail rule/M6.W.2: 145 of 'Max. vertical width of M6 : 640nm' at (23.68, 46.28) in wacke_dpd, ...

Project checks on the same database
-----------------------------------

Every one passed, and every ``-bad`` twin failed on its damaged input as it
must (``make -k views own-checks`` ended with status 0).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - 8 chains, 7,562 flops (1,039 to 1,051 per ``clk`` chain, 275 on ``mgmt_clk``), 146 s in Verilator
   * - ``four-state``
     - ``ref_ready``, ``mon_ready``, ``pkt_in_ready`` and ``pkt_out_valid`` known after reset, 63 s in Icarus
   * - ``pass-enable``
     - 5,959 frozen flops behind 18 gates; worst enable slack +70.0 ps (func, SS), +409 ps (func, FF), over 9.1 ns in shift
   * - ``layout-figures``
     - SLVT 26.7% of 84,851 cells; utilisation 53.9%; ``clk`` skew 118.6 ps at SS and 77.4 ps at FF, insertion 306 to 425 ps at SS; ``mgmt_clk`` skew 20.0 ps
   * - ``check-floorplan-final``
     - outline, macros, pins, keep-outs and all eight chains
   * - ``check-views``
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF and both SDCs

What came next
--------------

Each miss above was traced to its cause and changed in the RTL, the bench,
synthesis, the grid and the clock tree, and built again as the closure build
(``closure.rst``). Its sign-off run passes every check above but slack (hold
-2.9 ps at FF) and electrical (slew in ``u_basis``).
