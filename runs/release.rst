Release run
===========

This is the record of the release 1.0 build: a fresh clone of the
repository, built into an empty build folder from its own checkout and
judged by the sign-off command in both modes, with the project's own checks
beside it. Every figure below is taken from that run's output.

Build
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit of the clone
     - ``449b501`` for the flow, views and project checks; pulled to
       ``b72eb1c`` before the sign-off command started (``signoff/pending``
       without the hold and slew rows, integration notes, CI record; no
       input of the flow changed)
   * - RTL
     - ``491aca8`` (the frozen RTL of ``22470d5`` with the three changes of
       ``runs/rtl_changes.rst``)
   * - commands
     - ``make -k signoff`` (flow ``NUM_CORES = 8``, sign-off ``-j 12``), then
       ``signoff run signoff/wacke_dpd.toml --release -j 10 --out
       build/signoff-release`` beside the views and project checks, then
       ``make view-timing``
   * - machine
     - 15 cores, 47 GB; CI ran beside the flow for its first 22 minutes
   * - time from synthesis to GDS
     - 3 h 5 min (15:20 to 18:25 UTC, 2026-12-23)
   * - time of detailed routing, and its peak memory
     - 2 h 6 min, 32.5 GB; 0 violations after the last iteration
   * - time of the sign-off command
     - 29 min (18:25 to 18:54 UTC)
   * - timing ECO (``make eco``)
     - not run: the sign-off run passed without it, and the ECO is not a
       stage of ``make signoff`` (``runs/eco.rst``)

Verdict
-------

The last line of the sign-off command in ``make signoff``, as printed::

    SIGNOFF PASS wacke_dpd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The last line of the release run, as printed::

    SIGNOFF PASS wacke_dpd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - checks
     - count
     - names
   * - passed
     - 27
     - design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, power, ir,
       drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions, goals
   * - open (listed in ``signoff/pending``)
     - 0
     -
   * - failed and not listed
     - 0
     -
   * - not applicable, with the reason
     - 7
     - lock (the clone has no locked copy beside it to compare; the locked
       limits file is included), frozen (nothing frozen), antenna (the kit
       has no antenna rules), rebuilt (no rebuilt view listed), levels (no
       hardened macro), faults (no fault listed), record (14 figures
       written to ``runs/signoff.csv``)

Figures
-------

The figures the command recorded are in ``runs/signoff.csv``. The table
gives the ones that the README and the integration notes quote.

.. list-table::
   :header-rows: 1

   * - figure
     - specification
     - result
   * - setup WNS, ``func`` at SS
     - at least 0
     - +11.0 ps, ``u_sequencer/beta_start`` to the divider's
       ``denominator_length[0]``
   * - hold WNS at FF, ``func`` and ``shift``
     - at least 0
     - +7.2 ps, ``scan_in[0]`` to ``u_scalar/u_divider/divisor[26]`` ``SI``;
       +27.4 ps at SS
   * - port register skew at SS
     - 5% of the period
     - 36.5 ps on ``clk`` (limit 47.05, 242 registers), 14.8 ps on
       ``mgmt_clk`` (287 registers)
   * - clock-pin slew at TT
     - at most 60 ps
     - 27.2 ps
   * - slew, capacitance and fanout misses
     - none
     - none; worst slew 302.9 ps (SS), worst load 20.87 of 23.04 fF (FF);
       neither Liberty nor the SDC limits fanout
   * - static IR drop, VDD and VSS (estimate)
     - 3% per rail, shared with the top
     - 1.84% (12.8 mV) and 1.21% (8.5 mV)
   * - power on the workload at TT (estimate)
     -
     - 76.6 mW
   * - DRC markers, LVS
     - none beyond a stock block's
     - 0 judged markers in 77 of 384 windows (31,720 in 16 rules that stock
       blocks break too); LVS clean as far as metal and vias traced to the
       cell pins (no device extraction: the kit has no LVS deck)
   * - cells placed, utilisation, SLVT share
     - 54% at the start, SLVT at most 32%
     - 93,484 cells; 53.9% at floorplan, 55.7% routed; SLVT 26.5%
   * - iteration length on the workload
     - at most 4,300 cycles
     - 4,205 cycles on the final netlist (gatesim ``final/test=workload``,
       ``FIGURE iteration_cycles 4205``), 12 lanes bit-exact after ten
       iterations on the training tributary; the same on the RTL

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift`` (chains, flops per chain)
     - pass: 8 chains, 1,039 / 1,040 / 1,039 / 1,040 / 1,039 / 1,040 /
       1,051 / 308 flops, 1,351 cycles
   * - ``four-state``
     - pass: 4 control outputs known for 958.8 ns after reset
   * - ``pass-enable`` (worst enable slack in each mode)
     - pass: 5,960 frozen flops behind 18 gates; +215.1 ps (func SS),
       +536.4 ps (func FF), +9,274.1 ps (shift SS), +9,595.4 ps (shift FF)
   * - ``layout-figures``
     - pass: SLVT 26.5%, utilisation 55.7%; ``clk`` skew 72.8 ps (SS) and
       54.5 ps (FF), insertion 380.9 to 453.7 ps (SS); clock slew 27.2 ps
   * - ``check-floorplan-final``
     - pass: each supply pin with its 11 M9 shapes alone
   * - ``check-views`` (pins, outline, ``clk`` insertion at SS and FF)
     - pass: 319 pins, 235.44 x 157.68 um, ``clk`` latency 408.9 ps (SS)
       and 258.6 ps (FF)
   * - each ``-bad`` twin fails on its damaged input
     - pass: ``check-views-bad``, ``pass-enable-bad``, ``layout-figures-bad``,
       ``scan-shift-bad`` and ``four-state-bad`` each failed its check on the
       damaged input with the expected message; ``make -k signoff`` ended
       with status 0

Hand-off views
--------------

The views are ``build/views/`` of this run. The integration notes quote
the pin spans and supply straps from ``views_abstract.log`` and the timing
comparison from ``build/view_timing/view_timing.txt``. SHA-256 is given by
its first 16 hex digits.

.. list-table::
   :header-rows: 1

   * - view
     - bytes, SHA-256
   * - ``wacke_dpd.gds``
     - 142,494,966, ``7b2803994a65bdde``
   * - ``wacke_dpd.lef``
     - 50,333, ``797cfc138cd208aa``
   * - ``wacke_dpd_ss.lib``
     - 204,266, ``5e90d043768ec8bf``
   * - ``wacke_dpd_ff.lib``
     - 204,060, ``bef8832ee2235651``
   * - ``wacke_dpd.v``
     - 18,322,079, ``60969753280ff6ff``
   * - ``wacke_dpd_ss.spef``
     - 160,889,990, ``5d0bf94e41345b90``
   * - ``wacke_dpd_ff.spef``
     - 160,889,990, ``da0d241c46ef6fe7``
   * - ``wacke_dpd_func.sdc``
     - 150,210, ``ab95dd9edd957b5e``
   * - ``wacke_dpd_shift.sdc``
     - 149,711, ``84a8ef61e0a91605``

Failed or not run
-----------------

* The timing ECO was not run (see Build). The release 1.0 build's misses
  were closed before routing.
* The deck ran on 77 of the die's 384 windows, the command's own draw;
  other windows were not judged.
* ``lock`` is not applicable in a clone with no locked copy beside it.
* Estimates that rest on the abstract macro model: slack on macro paths,
  power and IR drop (integration notes, Estimates).

Release 1.0.1
=============

Release 1.0.1 changes the hand-off timing views, their check and the
testbench. The design, its RTL, flow and database are those of release 1.0,
and no sign-off figure moves.

Release 1.0.1 is the commit that carries this section. Its release run
judged commit ``5eb216c``. The commits after it change only the output
margins of ``scripts/view_liberty.py`` (``ade5271``), the documents and the
records, none of which the sign-off command reads.

Rebuild of the release 1.0 database
-----------------------------------

The build folder of release 1.0 was gone, so the database was rebuilt by
``make -k signoff`` in a fresh clone of ``7a222a9`` (the release 1.0
records, whose flow inputs are those of ``449b501``) with an empty build
folder, on a 15-core machine shared with CI and the view work.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis to GDS
     - 2 h 45 min (23:10 to 01:55 UTC); synthesis 7 min, placement done
       after 21, clock tree after 33, global route after 45; detailed route
       1 h 53 min at a peak of 31.6 GB, 0 violations
   * - sign-off command of ``make signoff``
     - ``SIGNOFF PASS wacke_dpd: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``; ``runs/signoff.csv``
       written by it is identical to the one of release 1.0
   * - release 1.0 views and ``check-views``
     - written and passed
   * - release 1.0 project checks
     - stopped by hand at ``pass-enable`` to free the cores for the 1.0.1
       views; the 1.0.1 project checks below ran on the same database

The LEF, netlist and both SDC files of the rebuild have the SHA-256 of
release 1.0 (table Hand-off views above).

Release run
-----------

Commit ``5eb216c`` in a second clone whose ``build/flow`` links to the
rebuild's, so that it judges the same database. The command, run beside the
views on a loaded machine::

    signoff run signoff/wacke_dpd.toml --release -j 10 --out build/signoff-release

took 39 min (02:30 to 03:09 UTC) and printed::

    SIGNOFF PASS wacke_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed (the locked limits lay beside the clone) and ``record``
passed 16 of 16 items, so every recorded figure of release 1.0 was met
again. The bench's ten runs took 42 s in this run (29.3 s on a quiet
machine, runs/bench.rst), over the command's 40 s guide, which it reports as
a note. Coverage was 99.5% of lines and 98.9% of branches, mutants 100% and
90% in control logic (survivors 91 and 104, as in release 1.0), gatesim 20
of 20 with the new bench.

Views and project checks
------------------------

In the same clone, ``make -o final views`` wrote the views (its four grid
sessions were restarted by hand after the folder fault that ``5eb216c``
fixes), ``make -o final view-timing`` timed the block at the grid and every
cell middle, and the other project checks ran with ``make -k -o final``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``view-timing``
     - first run: failed on 22 rows, all output figures (shortest
       clock-to-output of ``pkt_out_valid`` 1.5 ps short at SS, output slews
       up to 2.4 ps short beyond their 5% margin). ``ade5271`` gave the
       output tables 1% on delay and 15% on slew, and the views were written
       again. ``make -o final view-timing view-timing-bad`` at ``cd9b150``
       then timed the block afresh (15 min, 03:35 to 03:50 UTC) and printed
       ``every view bounds the block`` (summary in ``runs/view_timing.txt``)
   * - ``view-timing-bad``
     - pass: the copy with ``ref_ready`` 20 ps short failed with ``ss func
       none: ref_ready output_max optimistic by 14.279 ps``
   * - ``check-views``, ``check-views-bad``
     - pass; ``clk`` insertion 438.9 ps (SS) and 277.5 ps (FF) in both
       files
   * - ``pass-enable``, ``layout-figures``, ``check-floorplan-final``,
       ``scan-shift``, ``four-state``, ``unit-check``
     - pass; SLVT 26.5%, utilisation 53.9% at floorplan; chains of 1,039 /
       1,040 / 1,039 / 1,040 / 1,039 / 1,040 / 1,051 / 308 flops as in
       release 1.0; ``UNIT PASS: 761 vectors``
   * - each ``-bad`` twin
     - failed its check on the damaged input with the expected message
       (``make`` status 0)

.. list-table::
   :header-rows: 1

   * - view
     - bytes, SHA-256
   * - ``wacke_dpd_ss_early.lib``
     - 1,348,554, ``8ef8d519a99d1669``
   * - ``wacke_dpd_ss_late.lib``
     - 1,348,552, ``31765ca0f81ab4f1``
   * - ``wacke_dpd_ff_early.lib``
     - 1,347,595, ``11e3d60a2515ae77``
   * - ``wacke_dpd_ff_late.lib``
     - 1,347,755, ``ebf570e92e1b6892``

Not run
-------

* Points inside a grid cell other than its middle were not timed.
* The timing ECO was not run, as in release 1.0.
* The release 1.0 project checks of the rebuild were stopped (see above).

Release 1.1
-----------

Release 1.1 recovers the area and power that the release 1.0 closure spent,
on the same function, outline, macros, clocks, modes and limits
(``runs/recovery.rst``).

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - build
     - ``make -k signoff`` in a fresh clone of ``36f685d`` into an empty
       build folder (flow ``NUM_CORES = 8``, sign-off ``-j 12``), started
       10:41 UTC, 2026-12-24. The clone was pulled to ``436538a`` (records
       and the emptied ``signoff/pending`` only; no flow, RTL or script
       input changed) during detailed routing, before its sign-off command
   * - time from synthesis to GDS
     - 2 h 30 min (GDS at 13:11 UTC)
   * - detailed routing
     - 1 h 44 min 47 s, 30.3 GB peak, 0 violations
   * - sign-off command of ``make signoff``
     - 23 min, ended 13:34 UTC; views and project checks ended 14:16 UTC
   * - timing ECO
     - not run; the sign-off run passed without it

The last line of the sign-off command in ``make signoff``, as printed::

    SIGNOFF PASS wacke_dpd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed in it. ``runs/signoff.csv`` is the file that run wrote
with ``--record``.

Figures of that run: setup WNS +32.9 ps at SS in ``func`` (+5,689 ps in
``shift``), hold WNS +7.4 ps at FF and +8.8 ps at SS in both modes, ``clk``
port-register skew 34.0 ps (limit 47.05), clock skew at the flops 102.0 ps
and clock-pin slew 33.2 ps at TT, worst slew 290.9 ps at SS and 250.0 ps at
FF (limit 320), 84,676 cells placed with 11,111 um2 of cell area (54.3%
utilisation), wire 548,937 um with 983,630 vias, 0 DRC markers, static IR
drop 1.25% (8.8 mV), workload power 67.99 mW at TT (estimate, 3 mW per
macro), 4,205 cycles an iteration, coverage 99.5% lines and 98.6%
branches, mutants 100% and 90% in control logic.

Project checks of the same ``make signoff``, all passed, and each damaged
twin failed as it must: ``check_views: pass`` (``clk`` insertion 449.9 ps
SS, 275.8 ps FF), ``view_compare: every view bounds the block``
(``runs/view_timing.txt``), ``pass_enable_report: pass`` (5,960 frozen flops
behind 20 clock gates), ``layout_figures`` (SLVT 29.2%, 24,743 of 84,676
cells), ``check_floorplan: pass``, ``PASS scan shift: 8 chains, 7596
flops``, ``PASS four-state reset``, ``UNIT PASS: 761 vectors``.
``scripts/hold_cells.tcl`` on its ``6_final.odb`` counts 1,625 hold cells.

Enable slack of each clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass-enable report of the same ``make signoff`` (``make pass-enable``,
``pass_enable.txt`` and ``structure.tsv`` of that build, timed on its
``6_final.odb`` with its own extracted parasitics) gives the setup slack of
``u_packet/pass_enable_q`` at the enable pin of every gate that clocks a
frozen flop. The three register gates that clock no frozen flop have no
pass-enable path, and the report gives no slack for them.

.. list-table:: Enable setup slack (ps) from ``u_packet/pass_enable_q`` at each clock gate
   :header-rows: 1

   * - gate instance
     - gates
     - flops
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - ``u_array/g_lane[0].u_lane/u_clock_gate/u_cell``
     - multiply lane 0 (``u_array/g_lane[0].u_lane``)
     - 154
     - 185.7
     - 478.3
     - 9244.7
     - 9537.3
   * - ``u_array/g_lane[1].u_lane/u_clock_gate/u_cell``
     - multiply lane 1 (``u_array/g_lane[1].u_lane``)
     - 154
     - 207.6
     - 493.6
     - 9266.6
     - 9552.6
   * - ``u_array/g_lane[2].u_lane/u_clock_gate/u_cell``
     - multiply lane 2 (``u_array/g_lane[2].u_lane``)
     - 154
     - 177.4
     - 473.0
     - 9236.4
     - 9532.0
   * - ``u_array/g_lane[3].u_lane/u_clock_gate/u_cell``
     - multiply lane 3 (``u_array/g_lane[3].u_lane``)
     - 154
     - 201.0
     - 494.9
     - 9260.0
     - 9553.9
   * - ``u_array/g_lane[4].u_lane/u_clock_gate/u_cell``
     - multiply lane 4 (``u_array/g_lane[4].u_lane``)
     - 154
     - 203.4
     - 497.5
     - 9262.4
     - 9556.5
   * - ``u_array/g_lane[5].u_lane/u_clock_gate/u_cell``
     - multiply lane 5 (``u_array/g_lane[5].u_lane``)
     - 154
     - 184.5
     - 485.7
     - 9243.5
     - 9544.7
   * - ``u_array/g_lane[6].u_lane/u_clock_gate/u_cell``
     - multiply lane 6 (``u_array/g_lane[6].u_lane``)
     - 154
     - 262.8
     - 511.4
     - 9321.8
     - 9570.4
   * - ``u_array/g_lane[7].u_lane/u_clock_gate/u_cell``
     - multiply lane 7 (``u_array/g_lane[7].u_lane``)
     - 154
     - 240.8
     - 491.2
     - 9299.8
     - 9550.2
   * - ``u_array/g_lane[8].u_lane/u_clock_gate/u_cell``
     - multiply lane 8 (``u_array/g_lane[8].u_lane``)
     - 154
     - 272.7
     - 521.9
     - 9331.7
     - 9580.9
   * - ``u_array/g_lane[9].u_lane/u_clock_gate/u_cell``
     - multiply lane 9 (``u_array/g_lane[9].u_lane``)
     - 154
     - 282.1
     - 529.9
     - 9341.1
     - 9588.9
   * - ``u_array/g_lane[10].u_lane/u_clock_gate/u_cell``
     - multiply lane 10 (``u_array/g_lane[10].u_lane``)
     - 154
     - 281.8
     - 529.5
     - 9340.8
     - 9588.5
   * - ``u_array/g_lane[11].u_lane/u_clock_gate/u_cell``
     - multiply lane 11 (``u_array/g_lane[11].u_lane``)
     - 154
     - 285.2
     - 533.5
     - 9344.2
     - 9592.5
   * - ``u_array/u_tree_gate/u_cell``
     - adder tree (117 flops of ``u_array/u_tree``) and the four ``u_array/forward_valid`` flops
     - 121
     - 285.5
     - 533.6
     - 9344.5
     - 9592.6
   * - ``u_basis_gate/u_cell``
     - basis generator (``u_basis``)
     - 1,188
     - 146.2
     - 435.4
     - 9205.2
     - 9494.4
   * - ``u_scalar_gate/u_cell``
     - dot-product and scalar unit: ``u_scalar`` (436), its divider (275) and squarer (89)
     - 800
     - 201.0
     - 476.6
     - 9260.0
     - 9535.6
   * - ``u_sequencer_gate/u_cell``
     - sequencer (``u_sequencer``)
     - 187
     - 150.3
     - 455.3
     - 9209.3
     - 9514.3
   * - ``u_vector/u_p_gate/u_cell``
     - ``u_vector/p_vector``
     - 240
     - 190.4
     - 489.9
     - 9249.4
     - 9548.9
   * - ``u_vector/u_s_gate/u_cell``
     - ``u_vector/s_vector``
     - 240
     - 189.1
     - 487.7
     - 9248.1
     - 9546.7
   * - ``u_vector/u_x_gate/u_cell``
     - ``u_vector/x_vector``
     - 240
     - 203.7
     - 492.1
     - 9262.7
     - 9551.1
   * - ``u_vector_gate/u_cell``
     - vector unit: ``u_vector`` (883), its residual multiplier (101) and shared multiplier (112)
     - 1,096
     - 83.7
     - 426.0
     - 9142.7
     - 9485.0
   * - ``u_capture/u_write_gate/u_cell``
     - register group that clocks no frozen flop (listed by the report as a power gate)
     - 232
     - not given
     - not given
     - not given
     - not given
   * - ``u_link/u_request/u_memory_gate/u_cell``
     - register group that clocks no frozen flop (listed by the report as a power gate)
     - 232
     - not given
     - not given
     - not given
     - not given
   * - ``u_link/u_response/u_memory_gate/u_cell``
     - register group that clocks no frozen flop (listed by the report as a power gate)
     - 512
     - not given
     - not given
     - not given
     - not given

Release run
~~~~~~~~~~~

In the same clone, pulled to ``6cd7e9e`` (records, the integration table
generator) with that build's ``runs/signoff.csv``::

    signoff run signoff/wacke_dpd.toml --release -j 14 --out build/signoff-release

took 24 min (15:00 to 15:24 UTC) and printed::

    SIGNOFF PASS wacke_dpd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``lock`` passed and ``record`` passed 16 of 16 items, so every figure that
the build's ``make signoff`` recorded was met again. Mutant survivors are
91 and 104 in control logic, as in release 1.0 (runs/bench.rst).

Release 1.1 is the commit that carries this section.
