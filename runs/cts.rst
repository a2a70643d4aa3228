Clock tree, first run
=====================

Run ``cts 1``: the flow's clock-tree step on placement run 3's database
(RTL ``3d0f2f4``), 4 threads, with the hooks ``flow/cts_sram.tcl`` and
``flow/cts.tcl``. Figures are the flow's own, with placement-based wire
estimates and clock wires on M5; nothing is extracted yet.

A first trial with the stock step was stopped: without the SDC read again
after the tree, its timing repair chased a -505 ps path into the reference
input column (``u_capture/ref_data_q``), which the port budget does not
contain. The run below reads the SDC again with ``::clock_tree_built`` set,
so all 625 port delays carry a ``-reference_pin``, and then repairs.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - setup WNS / TNS (ps)
     - +3.9 / 0
     - +182.3 / 0
   * - hold WNS / TNS (ps)
     - +18.7 / 0
     - +5.6 / 0
   * - clk insertion at the flops, mean (range)
     - 393 (355 to 430) ps
     - 242 (219 to 270) ps
   * - clk skew between flops
     - 75 ps
     - 52 ps
   * - mgmt_clk insertion, mean (range)
     - 171 (166 to 182) ps
     - 94 (89 to 104) ps

The step took 15 minutes (tree 39 s, repair 276 s, reports about 6 minutes).
It added 904 clock buffers, 641 dummy loads and 4,302 hold buffers, for
91,151 cells in all.

Worst paths after repair::

    setup +3.9 ps   u_vector_gate enable (clock gate of the vector pipeline)
    setup +14.4 ps  u_array/g_lane[5].u_lane/sum_1[16]
    hold  +5.6 ps   a scan input (fast)

Problems for the next run:

* The SRAMs' clock pins are hung on the nearest leaf of the register tree
  and get their clock at about 510 ps at slow, against 430 ps for the
  latest flop. That moved hold onto the SRAM write-data inputs (about 1,950
  hold misses before repair, worst -101 ps) and accounts for most of the hold
  buffers. A leaf chosen by arrival, or a buffer of their own, is the fix to
  try.
* The tree builder puts the 18 clock gates on a short tree of their own
  (about 161 ps against 393 ps for the flops), which takes about 250 ps from
  the gate enables: ``u_vector_gate`` passes by 3.9 ps.
* 17 clock-gate enable pins exceed the 320 ps slew limit by up to 51 ps.
  Nothing after the tree repairs slew yet.
