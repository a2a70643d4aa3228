Area and power recovery (1.1)
=============================

Release 1.0 closed hold by repairing every endpoint to 25 ps on the flow's
estimate. That put 10,341 hold cells into a block of 85,354 synthesised
cells, took setup from +19.4 to +11.0 ps, raised the ``clk`` port-register
skew from 23.3 to 36.5 ps, and left 2.1 mW of the 76.6 mW workload power in
hold buffers (runs/closure.rst, runs/power_breakdown.rst). This record
covers the work that followed on the same function, outline, macros,
clocks, modes and limits, and the first build of it.

Causes
------

* Hold margin. 6,392 of the hold cells drove a scan input directly, and the
  scan inputs fed from a flop on the same clock leaf had 15.0 to 20 ps of
  hold slack at FF before repair, under the 25 ps margin. On the extracted
  release block the estimate was optimistic by at most 8.8 ps on such links,
  and by up to 25.6 ps elsewhere (runs/estimate_correlation.rst). One margin
  for every endpoint buffered thousands of links that needed nothing.
* Scan order. The chains were stitched by placement alone at global
  placement, so they changed clock leaf 3,951 times. At a change of leaf the
  capturing flop may be clocked tens of ps after the launching one.
* Hold cells. The platform bars every ``*xp*`` cell, the HB delay cells
  among them, so each hold fix was a chain of BUFx2.
* Clock power. The tree builder drives every leaf of at most 10 flops with
  BUFx12, and 7.2 mW of register and leaf power sat in groups that are
  clocked in every cycle and change in under 5% of them (x, p and s
  vectors, packet buffer storage, capture write port).
* ``ref_ready``. The placer left the port's output buffer beside its
  register, 81 um from the west pin, so a BUFx2 drove the whole wire (139 ps
  of slew at the nominal 5 fF, against 35 to 62 ps on the other outputs).

Fixes
-----

.. list-table::
   :header-rows: 1

   * - change
     - files
     - commit
   * - scan chains stitched again by clock leaf once the tree is built;
       chain count, lengths, domains and synchroniser pairs as before
     - ``flow/scan_chains.tcl``, ``flow/cts.tcl``
     - ``639c38a``
   * - output port buffers placed at their pins after global placement
     - ``flow/global_place.tcl``
     - ``639c38a``
   * - leaves driven by the smallest buffer that keeps 35 ps of clock-pin
       slew at SS, from BUFx4 up; leaves of port registers keep BUFx12
     - ``flow/cts.tcl``
     - ``d2f7041``, ``b3720a7``
   * - per-layer estimate values fitted to the extraction; hold repaired to
       26 ps, and to 9 ps on scan links within one leaf
     - ``flow/wire_rc.tcl``, ``flow/hold_classes.tcl``, hooks of the clock
       tree and global route stages
     - ``fa4e99b``
   * - HB delay cells freed for the hold passes alone
     - ``flow/hold_classes.tcl``, ``flow/cts.tcl``
     - ``686d17a``
   * - clock gates for the x, p and s vectors, each packet buffer's storage
       and the capture write port (design review rows C1, C2)
     - ``rtl/dpd_vector.sv``, ``rtl/dpd_async_fifo.sv``,
       ``rtl/dpd_capture.sv``, ``rtl/dpd_link.sv``, ``rtl/wacke_dpd.sv``
     - ``187f775`` to ``75c3f6e``

The RTL change passed the locked bench (14 of 14 runs), coverage (99.5%
lines, 98.6% branches) and mutants (30 of 30, 18 of 20 in control logic)
in ``signoff run --only lock,design,bench,coverage,mutants`` at
``75c3f6e``, and ``make unit-check``. Synthesis gave 84,927 cells
(85,354 before), 7,620 flops and 23 clock gates (18 before).

Trials
------

Each trial is a flow run to global route on the estimate. Hold cells are
counted by ``scripts/hold_cells.tcl`` (instances named ``hold*``).

.. list-table::
   :header-rows: 1

   * - run
     - what it tried
     - result
   * - trial 1 (``639c38a`` with ``d2f7041``'s tree hook, 10 ps margin)
     - chain order by leaf, leaf sizes on every leaf
     - 2,444 hold buffers at the tree stage, 1,847 hold cells at global
       route; but the monitor input registers were clocked 61.6 ps after the
       mean at SS (release: 40.9), because BUFx4 leaves at the end of a long
       branch added their delay to the port registers. Fixed in ``b3720a7``.
   * - trial 2 (``fa4e99b``)
     - two hold classes, 26 ps and 9 ps, BUFx2 only
     - 6,707 links held out, the second pass found no miss among them;
       2,995 hold cells at the tree stage, 3,005 at global route, no
       overflow, setup +5.9 ps and hold +15.1 ps (FF) on the global route
       estimate
   * - delay cells on trial 2's tree
     - the same hold repair with HB cells free
     - 2,138 hold misses at 26 ps took 1,289 HB4xp67 cells (132 um2)
       against 3,088 BUFx2 (225 um2)
   * - trial 3 (``686d17a`` with ``SETUP_SLACK_MARGIN = 10``, 6 threads,
       from the 1.1 candidate's placement)
     - setup repair to 10 ps on the estimate
     - setup +12.9 ps at global route against +1.5 ps without the margin,
       for 12 more instances (90,213 against 90,201); hold the same
   * - trial 4 (``10670c1``: fanout limit of 32, setup 14 ps, hold 17 and
       13 ps; 6 threads, from the 1.1 candidate's global placement)
     - every net at 32 sinks or fewer in repair
     - 775 buffers in 523 nets at placement (53 in 24 without the limit);
       at global route no overflow, setup +14.2 ps, hold +17.1 ps and
       +13.0 ps on the links, 1,629 hold cells, 84,635 cells, 11,105 um2,
       SLVT 29.2%
   * - trial 5 (trial 4 with ``SETUP_SLACK_MARGIN = 33``, from its
       placement)
     - setup repaired to the 19 ps target plus the 14 ps worst setup gap
     - setup +33.0 ps at global route (+34.3 ps at the clock tree), hold
       as trial 4, 1,625 hold cells, 84,676 cells (+41), 11,111 um2,
       SLVT 29.2%; the setup repair resized 149 cells and inserted 39

A first release build at ``10670c1`` (setup margin 14 ps) was stopped in
detailed routing once trial 5 had shown that the 33 ps margin costs almost
nothing, so that the release build starts from one commit with it.

Candidate build
---------------

``make -k signoff`` in a fresh clone of ``686d17a`` into an empty build
folder (flow on 8 threads, sign-off ``-j 12``), started 05:33 UTC. An
earlier start at ``b3720a7`` was stopped in global placement to take the
delay cells in.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 73 leaves of port registers kept BUFx12, 794 took BUFx4, 35 BUFx6f,
       1 BUFx12; 900 changes of leaf in the chains; port registers on
       ``clk`` -14.8 to +13.8 ps from the mean at SS; 6,670 links held out,
       2,450 hold misses took 927 delay cells, and the links at 9 ps
       needed nothing
   * - global route
     - no overflow (19.9% usage); 67 hold misses, 92 BUFx2; on the estimate
       setup +1.5 ps at SS (``u_vector/flag_saturation``, then
       ``u_capture/ref_data_q[6]`` at +2.7 ps), hold +14.9 ps at FF
   * - detailed route
     - 1 h 59 min, 30.1 GB peak, 0 violations
   * - fill, final stage and GDS
     - GDS at 08:17 UTC, 2 h 44 min after the start
   * - sign-off command
     - 20 min (to 08:37): ``SIGNOFF FAIL wacke_dpd (not signed off): 26
       passed; failed: slack, electrical``
   * - views and project checks
     - to 09:17; ``make`` ended with status 2 on the sign-off command alone.
       Every project check passed and each damaged-input twin failed as it
       must: ``check_views: pass``, ``view_compare: every view bounds the
       block``, ``pass_enable_report: pass`` (5,960 frozen flops behind 20
       freeze gates, the three vector gates' enables +179.8 to +192.6 ps at
       func SS), ``layout_figures: pass`` (SLVT 29.2%, 24,673 of 84,528
       cells), ``check_floorplan: pass``, ``PASS scan shift: 8 chains, 7596
       flops``, ``PASS four-state reset``, ``UNIT PASS: 761 vectors``

The two misses::

    fail setup/func/SS: -0.001483 ns (at least 0), ref_data[43] to u_capture/ref_data_q[43]$_DFF_P_/D;
         1 of 15976 endpoints miss, by 0.001483 ns in all
    fail slew/func/FF: 24 pins over; worst u_basis/_25783_/B 0.3279 ns (at most 0.32),
         u_basis/_25784_/A2 0.3278 ns (at most 0.32)

* Setup. The flow repaired setup to 0 ps on its estimate, and the
  extraction read 3 ps worse on a reference-tap input, where release 1.0
  read 8.7 ps better than its estimate on the divider path. The setup
  target of +19 ps needs a setup margin derived like the hold margin, and
  trial 3 shows that 10 ps costs almost nothing at global route.
* Slew. The 24 pins are the loads of one placement buffer net in the basis
  generator (``u_basis/net8816``, 100 loads on a BUFx10). The new estimate
  reads less capacitance on such nets than the platform's values, so the
  20% slew margin no longer covered the extracted slew at FF. The net is
  long and resistive: its wire delay to the farthest load is 104.1 ps
  extracted at FF, 67.5 ps on the global route estimate and 42.2 ps on the
  placement estimate, where repair_design sized it. The placement wire
  resistance was kept at the platform's value to keep hold pessimistic,
  and long nets pay for it; a limit on wire length or fanout in repair is
  the next step. Measured afterwards on every driver of 16 sinks or more,
  the ratio of extracted to estimated slew grows with the fanout and passes
  the margin's cover of 1.25 from 36 sinks (runs/estimate_correlation.rst,
  Slew against fanout), which set the fanout limit of the next build.

Neither was repaired on this database: the timing ECO reroutes the whole
block (runs/eco.rst), which did not fit in the time left.

Clock skew at the flops
-----------------------

The skew over all ``clk`` flops rose from 64.6 ps (release 1.0.1) to
95.2 ps at SS on the candidate (103.0 ps by ``make layout-figures``, first
arrival 353.9 ps, last 456.8 ps). No limit judges it; the port-register
skew, which has one, fell to 29.4 ps. The clock tree stage's own report on
the placement estimate (``4_1_cts.log``, after repair) puts the spread
inside three groups rather than between the gates: the ungated flops
(60.8 ps, the port registers among them), the basis generator's gate
(64.3 ps) and the sequencer's gate (52.3 ps), while the means of all 22
groups lie within 28 ps (396.5 to 424.8 ps). The likely cause, read from
the flow and not measured apart from the other changes, is the leaf sizing of ``flow/cts.tcl``: the tree builder balances its leaves on BUFx12, and
the leaf buffers are then sized down to BUFx4 to BUFx12 by their slew
without the tree being balanced again, so leaves of different sizes clock
their flops up to a few tens of ps apart. The setup and hold repairs see
those arrivals with propagated clocks. Balancing the tree again after the
sizing was not tried.

Before and after
----------------

Release 1.0.1 figures are its sign-off run (runs/release.rst); 1.1
candidate figures are the candidate build's sign-off run, and release 1.1
figures the sign-off run of the release 1.1 build (fresh clone of
``36f685d``, runs/release.rst, Release 1.1), extracted, unless named.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1
     - 1.1 candidate
     - release 1.1
   * - cells placed (sign-off ``placed_cells``)
     - 93,484
     - 84,528
     - 84,676
   * - hold cells, every ``holdN`` instance (``scripts/hold_cells.tcl``)
     - 10,731 (10,341 at the top level, the count of the release record)
     - 2,309 (1,600 at the top level)
     - 1,625 (``6_final.odb``)
   * - scan inputs behind hold cells
     - 6,392 (2,873 from the same leaf)
     - 822, all at a change of leaf
     - 351 hold cells drive a scan input
   * - cell area, utilisation
     - 11,788 um2, 56.2%
     - 11,090 um2, 54.3%
     - 11,111 um2, 54.3%
   * - setup WNS, func SS
     - +11.0 ps
     - -1.5 ps (1 endpoint)
     - +32.9 ps
   * - hold WNS, FF and SS (both modes)
     - +7.2 ps, +27.4 ps
     - +14.2 ps, +38.3 ps
     - +7.4 ps, +8.8 ps
   * - ``clk`` port-register skew, SS
     - 36.5 ps
     - 29.4 ps
     - 34.0 ps
   * - clock skew at the flops, SS; clock-pin slew, TT
     - 64.6 ps; 27.2 ps
     - 95.2 ps; 26.5 ps
     - 102.0 ps; 33.2 ps
   * - worst slew, FF
     - 270.5 ps
     - 327.9 ps (24 pins over 320)
     - 250.0 ps (290.9 ps at SS)
   * - power on the workload, TT (estimate)
     - 76.56 mW
     - 67.96 mW (-11.2%)
     - 67.99 mW (-11.2%)
   * - clock network / registers / combinational / hold cells
     - 11.63 / 12.01 / 14.88 / 2.09 mW
     - 6.93 / 10.07 / 14.58 / 0.42 mW
     - 6.95 / 10.07 / 14.65 / 0.37 mW
   * - macros (Liberty and the 3 mW estimate each)
     - 35.95 mW
     - 35.95 mW
     - 35.95 mW
   * - wire length, vias
     - 553,464 um, 1,012,355
     - 543,012 um, 979,973
     - 548,937 um, 983,630
   * - static IR drop, VDD (estimate)
     - 1.84%
     - 1.21%
     - 1.25%
   * - detailed route
     - 1 h 53 min, 31.6 GB (rebuild of release 1.0)
     - 1 h 59 min, 30.1 GB
     - 1 h 45 min, 30.3 GB
   * - SLVT share (``make layout-figures``)
     - 26.5% (24,802 cells)
     - 29.2% (24,673 cells)
     - 29.2% (24,743 cells)
   * - ``ref_ready`` output slew, nominal point, func SS (``make view-timing``)
     - 138.9 ps
     - 35.4 ps
     - 35.5 ps

The breakdowns are ``runs/power_breakdown.rst`` and
``runs/power_breakdown_1.1.rst``, both written by
``scripts/power_breakdown.py``; the second now holds the release 1.1 build's
(the candidate's is that file at commit ``1fb54ce``). The clock network lost 4.7 mW (leaf sizes,
and the leaves behind the new gates), registers 1.9 mW and hold cells
1.7 mW. The SRAM clocks draw 16 mW of the Liberty figure whether or not a
macro is enabled. A gate on each macro's clock would remove that from the
estimate, but a real SRAM draws little with its chip enable low, so the
saving would rest on the abstract model alone, and it was not made.

Not done
--------

* No ECO on the candidate database; its setup and slew misses were fixed in
  the flow instead, and the release 1.1 build passed without an ECO. The
  ECO is still not a stage of ``make signoff`` (runs/eco.rst).
* The candidate's scan inputs at a change of leaf took the 26 ps margin.
  Measured on this block afterwards (runs/estimate_correlation.rst, On the
  1.1 candidate build), their worst near gap is 12.7 ps, so the flow now
  repairs every scan link from a flop to 13 ps, other hold endpoints to
  17 ps (``0a70307``) and setup to 33 ps, the 19 ps target plus the
  14 ps worst setup gap (``36f685d``).
* The slew miss is at the estimate's error on nets of many sinks
  (runs/estimate_correlation.rst, Slew against fanout); the flow now keeps
  every net at 32 sinks or fewer in repair (``10670c1``). The slew margin
  stays at 20%.
* The release run (``signoff run --release``) was not made on the
  candidate database; it ran on the release 1.1 build (runs/release.rst,
  Release 1.1).
* Balancing the clock tree again after the leaf sizing was not tried.
