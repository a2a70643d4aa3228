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

Clock tree, SRAM clocks and clock-pin slew
==========================================

Runs ``cts 2`` to ``cts 7`` repeat the step on placement run 3's database
(RTL ``3d0f2f4``) at 6 threads, each with one change to the hooks or the
tree settings. Figures before repair come from ``4_1_pre_repair.odb``,
which the hook writes ahead of timing repair, read with
``scripts/layout_figures.tcl`` and ``report_checks``. All are placement
estimates.

``cts 2`` hung each SRAM on the net one level above its nearest leaf. The
SRAMs then saw the clock even later, because that net's driver also had to
charge a long wire to the macro's pin: hold at the product SRAM's write data
was -179 ps at FF before repair. The run was stopped.

``cts 3`` and ``cts 4`` gave each SRAM a BUFx12 of its own, fed from that
net. With the buffer at the leaf buffer's place, the reference and monitor
SRAMs were clocked within 30 ps of the flops' mean at FF, but the residual
and product SRAMs 65 to 75 ps later, with hold at their write inputs down to
-77 ps. The macros' clock pins are at their north ends, 37 um from the
nearest leaf buffer, which stands west of the residual macro in the packet
port's gap, not in the channel between the pair.

``cts 5`` put the SRAM buffers in the channels a few rows below the pins
and set leaf clusters of at most 10 sinks within 20 um. SRAM clock-pin slew
fell to 24.5 ps at TT, but 14 flops still saw up to 126 ps: the tree builder
had hung ``u_capture/mon_ready`` straight on an upper branch net that runs
97 um down to the south edge, and a leaf of the sequencer's gated tree spread
its 13 flops over 65 um. ``cts 7`` adds ``repair_clock_nets
-max_wire_length 60``, which buffered 16 such nets (``cts 6`` stopped on
EST-0104 because parasitics were not estimated before it).

.. list-table::
   :header-rows: 1

   * - figure
     - cts 1
     - cts 5 (before repair)
     - cts 7
   * - clk skew at the flops, SS / FF (ps)
     - 75 / 52
     - 96 / 67
     - 78 / 47
   * - SRAM clock arrival, SS (ps)
     - about 510
     - 437 to 459
     - 455 to 475 (flop mean 438)
   * - worst clock-pin slew at TT (ps)
     - 120 (SRAM)
     - 126 (flop)
     - 58.7 (flop), 23.5 (SRAM)
   * - setup WNS after repair, SS (ps)
     - +3.9
     -
     - +0.6
   * - hold buffers
     - 4,302
     -
     - 3,491
   * - SLVT share of cells
     -
     -
     - 26.9%

The clock-pin slew of ``cts 7`` clears the 60 ps limit by 1.3 ps on a
placement estimate only. ``cts 7``'s settings went into commit ``22470d5``,
with the link reset change.

Clock tree on the frozen RTL
============================

The link reset change (``22470d5``) moved the placement, and the first
release build's clock tree (``cts 8``, same settings as ``cts 7``) came out
worse: 29 flop clock pins above 60 ps at TT, up to 82.9 ps, and 114 ps of
skew at SS. The worst pins were 17 sequencer address flops on one leaf and a
lane's product register on another. ``cts 9`` and ``cts 10`` were run on a
copy of that build's placement (8 threads), with figures read before repair.

* ``cts 9`` splits every leaf with more than 12 flops or a span over 40 um
  in two, with a sibling buffer fed from the same net: 21 leaves, worst
  slew 63.0 ps. The leaves left over were made by ``repair_clock_nets``,
  which runs after the tree, so ``cts 10`` buffers the long wires first,
  splits afterwards (any buffer's leaf, span over 30 um) and took 30 leaves
  to a worst slew of 55.2 ps.
* The registers on port paths were then clocked -55.3 to +8.6 ps from the
  mean arrival at SS (-35.2 to +10.1 at FF), because the ungated tree is
  shorter than the gated ones that hold most flops. The port budgets count
  from that mean. A step after the SDC is read again puts one BUFx12 in
  front of a leaf's flops for each 20 ps that the leaf's port registers run
  early (44 leaves, 84 buffers), which took them to -14.7 to +20.1 ps in a
  trial on ``cts 10``'s database. It took 38 s.

.. list-table::
   :header-rows: 1

   * - figure (placement estimate)
     - cts 8
     - cts 10
   * - worst clock-pin slew at TT (ps)
     - 82.9
     - 55.2
   * - clock pins above 60 ps at TT
     - 29
     - 0
   * - clk skew at the flops, SS (ps)
     - 113.7
     - 110.1
   * - port registers against the mean, SS (ps)
     - not measured
     - -55 to +9, then -15 to +20 with the port step

The release build was restarted from the clock tree with both steps
(commit ``328a682``).

Two more restarts of the release build's clock tree followed:

* Splitting above 10 flops or 25 um (39 leaves) left the worst pin at
  55.2 ps before repair and 60.2 ps after it. Its leaf was driven by a
  long-wire buffer that stood 50 um east of its flops, and the slew was the
  wire's (55 to 57 ps at SS, TT and FF alike).
* The first buffer of a split leaf now moves to the flops it keeps. This
  release build (``cts 11``, commit ``25677a6``, 8 threads) gave:

.. list-table::
   :header-rows: 1

   * - figure (placement estimate, after repair)
     - cts 11
   * - worst clock-pin slew at TT
     - 45.4 ps (flop), 23.5 ps (SRAM), 35.1 ps (clock gate)
   * - clk skew at the flops, SS / FF
     - 113.7 / 76.8 ps
   * - port registers against the flops' mean, SS / FF
     - -16.4 to +21.1 / -6.5 to +17.8 ps
   * - setup WNS at SS after repair
     - +1.2 ps
   * - hold buffers
     - 3,115
   * - SLVT share
     - 26.8% of 84,692 cells

The skew is large because the ungated registers (``u_packet``, the link)
are clocked about 75 ps before the gated ones. Only the port registers have
a bound on their arrival, so we left it.
