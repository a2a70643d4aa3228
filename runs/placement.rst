Placement at the real clock
===========================

Run ``make place`` (synthesis, floorplan, global and detailed placement, each
followed by ``check_flow.tcl``) on the full design at 12 lanes, 8 threads. Run
3 used the RTL of commit ``3d0f2f4`` and the flow as committed after it.

Synthesis gave 83,726 cells (10,291 um2), of which 15,579 are buffers and
inverters, with 7,586 flops and 18 clock gates. The core was sized from that
count, since the 214 x 143 um outline assumed 8,000 um2 of cells:

    (10,243 cells + 547 scan swap + 160 taps + 8,427 macros) um2 / 0.54 = 35,600 um2

At 3:2 this gives 231.1 x 154.1 um, rounded up to 576 rows so that the macro
row sits on the M4 pitch flush with the north edge: a core of 233.28 x
155.52 um in a die of 235.44 x 157.68 um. The reference and monitor pairs stay
at x = 16 and 85 um. The residual and product pair moves to 185.84 um to stay
flush with the north-east corner, which widens the packet gap to 49.4 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place 1
     - place 3
   * - utilisation at floorplan
     - 51.4%
     - 53.5%
   * - setup WNS / TNS (ps)
     - +60.7 / 0
     - +22.8 / 0
   * - hold WNS / TNS (ps), before any hold repair
     - -10.6 / -76.6
     - -9.7 / -85.1
   * - placed cells
     - 79,615
     - 85,275
   * - SLVT share of placed cells
     - 28.8%
     - 28.3%

The worst setup paths of run 3::

    +22.8 ps  u_sequencer/mode_adjoint -> u_array/g_lane[5].u_lane/sum_1[16]   18 cells
    +32.5 ps  u_basis/phi[65] -> u_array/g_lane[4].u_lane/sum_1[12]  (run 2)

The pass-mode select fans out to all twelve lanes through four buffer levels
(about 290 ps) before the multiplier's first compression stage; the next nine
endpoints are in the same lane. A registered copy of the mode in each lane
would take the broadcast off that stage, and is the first change to make
if the clock tree eats the margin. Ports pass with margin: ``ref_ready``
+126 ps, clock-gate enables +252 ps, ``pkt_out_data`` +1,146 ps.

The floorplan check passed on run 3 (``check_floorplan: pass``, eight chains
of 1,039 to 1,051 clk flops and one of 275 mgmt_clk flops), and failed on the
damaged copy (a turned and shifted macro and a cut chain).

Findings on the way
-------------------

* ORFS does not reconnect supplies before its reports, so port and repair
  buffers had open VDD and VSS. ``check_flow.tcl`` caught it
  (``check_power_grid``); the flow now runs ``global_connect`` after global
  and detailed placement.
* With the die equal to the core the rails on the core edge lost their via
  stacks (PDN-0195) and row 0's VSS floated. A 1.08 um die margin and M5
  straps to the die edge fixed it, and the north and south pins moved to M7.
* M8 straps over the rails cut the other net's stacks (PDN-0179), so the
  rails reach the M8 and M9 mesh through 0.12 um M5 straps at 5.4 um pitch.
* The placer put the basis generator under the reference pair rather than the
  monitor pair, and the lanes do not form two rows of six. Timing met, so no
  fences were added.

Not run: clock tree, routing, hold repair, parasitic extraction. A trial of
the stock ORFS clock-tree step on this database was stopped, because without
the SDC being read again after the tree its timing repair chased a -505 ps
input path to the reference column that the port budget does not contain.
