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

Port registers, leaf wires and flops on branches
================================================

The release build's sign-off missed on two clock figures: port skew, with
``u_packet/coef_data[7]`` clocked 69.6 ps before the mean at SS (limit
47.05 ps), and clock-pin slew, with 8 flops of lane 3 at up to 72.9 ps at TT
(limit 60 ps). Runs ``cts 12`` and ``cts 13`` repeat the clock-tree step and
global routing on a copy of the release build's placement (RTL
``22470d5``), 4 threads, without detailed routing. The release build's own
tree (``cts 11``), its global route and its extracted final database are the
reference.

Figures at the clock tree are the hook's own report (the ``cts.tcl:`` lines
of ``4_1_cts.log``). Figures at global route and after extraction were read
in one openroad session a corner, from the global-route estimate
(``estimate_parasitics -global_routing``) or from the release build's SPEF.
As sign-off does, an arrival is taken midway between the early and the late
latency at each register, and the mean runs over all flops of the clock.
On the release build's final database these sessions gave the sign-off
run's own figures (72.9 ps at ``acc[23]``, 69.6 ps at ``coef_data[7]``
against a mean of 357.8 ps). Skew here is the spread of those arrivals, so
it reads 109.3 ps there, where the project's layout figures, which take the
latest edge, read 118.6 ps.

Port registers
--------------

``u_packet/coef_data[7]`` does not drive ``pkt_out_data``. It ends a scan
chain at ``scan_out``, and ``u_packet/cfg_iterations`` starts one; both sit
on the ungated tree and were clocked 70 ps early. The alignment step only
looked at the reference and monitor ports. It now finds the registers from
every port except the clock inputs and ``scan_en``, in both clocks: the
endpoints of ``get_fanout`` from each input and the startpoints of
``get_fanin`` into each output. ``scan_en`` is left out because the flow
leaves it free, and it then reaches every flop. The query finds 754 clock
pins on ``clk``, 753 next to data and scan ports (the number that sign-off
counts) and the core reset synchroniser, and 260 on ``mgmt_clk``. Among them are the 511 response FIFO
words that reach ``pkt_out_data`` through its bounded path, which ran up to
44.7 ps early.

Leaf wires
----------

Per pin, the slew at TT on the release build compares as follows.

.. list-table::
   :header-rows: 1

   * - clock pin
     - flow estimate, ``4_cts.odb``
     - global-route estimate, ``5_1_grt.odb``
     - extracted, ``6_final.spef``
   * - ``g_lane[3].u_lane/acc[23]``
     - 32.5 ps
     - 88.2 ps
     - 72.9 ps
   * - ``g_lane[3].u_lane/product[11]``
     - 29.7 ps
     - 83.3 ps
     - 68.6 ps
   * - ``g_lane[0].u_lane/product[35]``
     - 32.2 ps
     - 66.4 ps
     - 57.2 ps
   * - all 7,562 flop clock pins, extracted over estimate
     - median 1.01, worst 2.31
     - median 0.94, worst 1.08
     -

The flow's worst pin (45.4 ps, ``g_lane[3].u_lane/product[34]``) read
33.9 ps once extracted. The misses come from two leaves whose buffers the
tree builder left at x = 114.4 um, 25 to 37 um west of their flops. The
router keeps leaf nets on the signal layers and puts only the nets above
them on the clock layers (M4 to M7), so the lane 3 leaf was routed with
43.6 um of M3, 33.7 um of M2 and 38 vias. A leaf of the same lane whose wire
went up to M6 read 33.9 ps. The flow's estimate puts every clock wire on M5
and cannot see this. The split step had skipped these leaves, because each
also drove a dummy load of the tree builder.

The step now counts a leaf with dummy loads as a leaf, and moves every leaf
buffer, with its dummy loads, to the middle of the flops it keeps, so that
the long wire goes to the net above. ``cts 12`` moved 63 leaf buffers by
more than 5 um and split 88 leaves. The global-route estimate, which knows the
layers, is the honest one: on the release build the extracted slew came to
0.94 of it on the median pin and to 1.08 of it at most.

Flops on branches
-----------------

At global route of ``cts 12`` the worst setup path ran from
``u_vector/ref_hold[9]`` to ``u_vector/flag_saturation`` with 64.5 ps of
negative skew. The tree builder had hung ``flag_saturation`` straight on a
branch net of the vector gate's tree, as it did with a few other flops, and
these were clocked about 30 ps before the rest of their gate. In ``cts 13``
every flop on a net that also drives a buffer or a clock gate gets a buffer
of its own (12 nets).

The ungated tree remains the widest group. Its earliest flops are
``u_packet`` registers (``cfg_delay``, ``word_q``, ``rsp_word``), 30 to 80
ps before the mean. The path that missed setup at sign-off runs from
``u_packet/cfg_delay`` into ``u_basis/phi`` and gains about 30 ps from
that, and the hold repair at global route met every path at its 10 ps
margin, so we left the ungated tree as it is.

Results
-------

``cts 12`` holds the port and leaf changes, ``cts 13`` adds the buffers for
flops on branches (commit ``6e3d8eb``). Slack at global route was read in
the functional mode, with ``scan_en`` held at 0 as at sign-off. The flow's
own repair, with ``scan_en`` free, ended at +0.9, +0.1 and +4.2 ps of setup
and at its 10 ps hold margin in all three.

.. list-table::
   :header-rows: 1

   * - figure
     - release build (``cts 11``, 8 threads)
     - ``cts 12``
     - ``cts 13``
   * - setup WNS after repair at the clock tree, SS
     - +1.2 ps
     - +0.2 ps
     - +7.2 ps
   * - setup WNS / TNS at global route, SS
     - +0.9 ps / 0
     - +0.1 ps / 0
     - +4.2 ps / 0
   * - hold WNS at global route, FF
     - +8.9 ps
     - +10.0 ps
     - +7.6 ps
   * - hold buffers, clock tree + global route
     - 3,115 + 153
     - 3,311 + 176
     - 3,145 + 160
   * - worst flop clock-pin slew at TT, flow estimate
     - 45.4 ps
     - 42.5 ps
     - 19.9 ps
   * - same, global-route estimate
     - 88.2 ps, 26 pins over 60 ps
     - 40.3 ps
     - 20.4 ps
   * - same, extracted
     - 72.9 ps, 8 pins over 60 ps
     - 44 ps expected at most
     - 22 ps expected at most
   * - ``clk`` port registers against the mean at global route, SS / FF
     - -77.0 to +16.0 / -50.8 to +14.3 ps
     - -26.1 to +11.6 / -13.7 to +12.7 ps
     - -19.8 to +12.0 / -11.5 to +13.3 ps
   * - ``mgmt_clk`` port registers against the mean at global route, SS
     - -7.2 to +7.4 ps
     - -6.7 to +6.3 ps
     - -6.8 to +6.5 ps
   * - ``clk`` skew at global route, SS / FF
     - 112.4 / 76.6 ps
     - 116.2 / 79.8 ps
     - 115.8 / 79.4 ps
   * - wall time, clock tree / global route
     - 6:22 / 14:40
     - 11:07 / 28:02
     - 12:43 / 23:57

The expected extracted slew is the global-route figure times 1.08, the
largest ratio seen on the release build. The release build's port skew
read 7 ps less once extracted than at global route. The clock gates' own
clock pins, which are no register sinks, stay at up to 39.7 ps at TT at
global route in all three.

Arrivals by group at global route, SS, in ps, as first to last arrival
(skew):

.. list-table::
   :header-rows: 1

   * - group
     - release build
     - ``cts 12``
     - ``cts 13``
   * - ungated tree (``clk``)
     - 316 to 409 (93.4)
     - 318 to 411 (93.1)
     - 317 to 410 (93.1)
   * - ``u_basis_gate``
     - 365 to 416 (50.7)
     - 366 to 416 (50.0)
     - 392 to 415 (23.3)
   * - ``u_vector_gate``
     - 363 to 426 (63.0)
     - 369 to 434 (64.5)
     - 393 to 433 (40.2)
   * - ``u_scalar_gate``
     - 378 to 394 (16.2)
     - 379 to 397 (17.6)
     - 378 to 396 (17.6)
   * - ``u_coef_gate``
     - 399 to 411 (12.4)
     - 400 to 413 (12.5)
     - 399 to 411 (12.6)
   * - ``u_sequencer_gate``
     - 369 to 410 (40.2)
     - 370 to 414 (44.0)
     - 369 to 416 (46.6)
   * - ``u_array/u_tree_gate``
     - 397 to 407 (10.0)
     - 401 to 411 (9.6)
     - 400 to 410 (9.6)
   * - 12 lane gates (skew of each)
     - 384 to 428 (4.3 to 34.4)
     - 382 to 429 (5.3 to 22.8)
     - 380 to 428 (5.3 to 20.7)
   * - 6 SRAMs
     - 348 to 398 (49.3)
     - 346 to 397 (51.8)
     - 345 to 397 (51.8)
   * - ``mgmt_clk`` tree
     - 159 to 174 (14.6)
     - 160 to 173 (13.1)
     - 160 to 174 (13.3)

The buffers for flops on branches took 27 ps of skew from the basis gate
and 24 ps from the vector gate, and the vector gate's path into
``flag_saturation`` went from +0.1 to +8.9 ps. The skew of the whole clock
did not fall, because its first arrivals are the ungated ``u_packet``
registers, which we left early.

Not checked or left open:

* Nothing was routed in detail or extracted, so the slew and port skew at
  sign-off are expectations from the global-route estimate.
* The sequencer gate's skew (47 ps) comes from the buffers that
  ``repair_clock_nets`` puts on its long wires, and was not worked on.
* Hold at FF in the functional mode fell from +8.9 to +7.6 ps at global
  route. The sign-off run's hold miss was at a scan input, which these runs
  do not change.
* The reset synchroniser behind ``rst_n`` is aligned with the port
  registers, though sign-off does not count it.
