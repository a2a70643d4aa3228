Runs
====

Every run of the flow that decided something. Timing is the flow's own
report at the SS corner (hold at FF), with ideal clocks before the clock tree
and propagated clocks after it, 5% derates (10% on the macros) and 28 ps of
setup uncertainty. Up to global routing the parasitics are estimates; the
sign-off rows are extracted. Area is the standard-cell area without macros
or a cell count where noted.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - place 1
     - before the capture fix
     - detailed placement
     - +60.7
     - 0
     - -10.6 (not repaired)
     - n/a
     - n/a
     - 10,243 at synthesis
   * - place 2
     - engine control complete
     - detailed placement
     - +32.5
     - 0
     - -9.1 (not repaired)
     - n/a
     - n/a
     - 10,289 at synthesis
   * - place 3
     - ``3d0f2f4``
     - detailed placement
     - +22.8
     - 0
     - -9.7 (not repaired)
     - n/a
     - n/a
     - 10,709 placed

   * - cts 1
     - ``3d0f2f4``
     - clock tree with repair
     - +3.9 (fast +182.3)
     - 0
     - +18.7 (fast +5.6)
     - n/a
     - n/a
     - placement plus 1.6%
   * - cts 7
     - ``3d0f2f4``
     - clock tree with repair, SRAM buffers, long clock wires buffered
     - +0.6 (SS)
     - 0
     - +10.0 (repair margin)
     - n/a
     - n/a
     - placement plus 1.3%
   * - cts 11 (release)
     - ``22470d5``
     - clock tree, split leaves, port-register clocks
     - +1.2 (SS)
     - 0
     - +10.0 (repair margin)
     - n/a
     - n/a
     - 84,692 cells
   * - route trial
     - ``3d0f2f4``
     - global route; detailed route stopped at 60% of its first pass
     - +1.6 (global route)
     - 0
     - +10.0 (repair margin)
     - 0
     - 12,691 open when stopped
     -
   * - release global route
     - ``22470d5``
     - global route with repair
     - +0.9
     - 0
     - +10.0 (repair margin)
     - 0
     - n/a
     -
   * - release sign-off
     - ``22470d5``
     - detailed route, GDS, whole sign-off run (extracted)
     - -34.6 (2 endpoints)
     - -64.5
     - -8.1 (FF, 2 endpoints)
     - 0
     - 0 router violations; 145 M6.W.2 markers in the deck
     - 84,851 cells
   * - closure clock tree
     - ``491aca8``
     - clock tree, port registers found from the ports
     - +2.4 (flow SDC)
     - 0
     - +10.0 (repair margin)
     - n/a
     - n/a
     - 2,993 hold buffers
   * - closure global route
     - ``491aca8``
     - global route with repair, timed with the sign-off SDC on the estimate
     - +5.7
     - 0
     - -1.3 (FF)
     - 0
     - n/a
     -
   * - closure sign-off
     - ``491aca8``
     - detailed route, GDS, whole sign-off run (extracted)
     - +19.4
     - 0
     - -2.9 (FF, 9 endpoints)
     - 0
     - 0 router violations; 0 judged deck markers
     - 85,936 cells, 11,239 um2
   * - 1.0 clock tree
     - ``491aca8`` (flow ``449b501``)
     - clock tree, hold repaired to 25 ps, slew and load margins 20% and 10%
     - no miss (flow SDC)
     - 0
     - +25.0 (repair margin)
     - n/a
     - n/a
     - 10,527 hold buffers
   * - 1.0 global route
     - ``491aca8`` (flow ``449b501``)
     - global route with repair, timed with the sign-off SDC on the estimate
     - +2.3
     - 0
     - +11.3
     - 0
     - n/a
     -
   * - 1.0 sign-off (``make signoff``)
     - ``491aca8`` (flow ``449b501``)
     - detailed route, GDS, whole sign-off run (extracted): SIGNOFF PASS
     - +11.0
     - 0
     - +7.2 (FF)
     - 0
     - 0 router violations; 0 judged deck markers
     - 93,484 cells, 11,788 um2
   * - 1.0.1 rebuild and release run
     - ``491aca8`` (records ``7a222a9``, release run ``5eb216c``)
     - detailed route, GDS, sign-off and release run (extracted): SIGNOFF PASS
     - +11.0
     - 0
     - +7.2 (FF)
     - 0
     - 0 router violations; 0 judged deck markers
     - 93,484 cells, 11,788 um2
   * - 1.1 trials 1 to 3 (global route, ``runs/recovery.rst``)
     - ``491aca8`` (trial 3: ``75c3f6e``)
     - global route, estimate
     - +5.9 (trial 2), +12.9 (trial 3)
     - 0
     - +15.1 (FF, trial 2)
     - 0
     - not reached
     - 1,847 / 3,005 / 1,600 top-level hold cells
   * - 1.1 candidate (``make -k signoff``)
     - ``75c3f6e``, flow ``686d17a``
     - detailed route, GDS, sign-off (extracted): SIGNOFF FAIL, slack and
       electrical
     - -1.5
     - -1.5
     - +14.2 (FF)
     - 0
     - 0 router violations
     - 84,528 cells, 11,090 um2
   * - ECO trials
     - ``22470d5`` and ``491aca8``
     - timing as sign-off times it; repairs stopped before routing or in the timer
     - -34.6 and +23.0 before
     -
     - -7.6 and -2.9 before
     - n/a
     - not reached
     -
   * - 1.1 trial 4 (fanout limit)
     - 1.1 clock gates
     - global route
     - +14.2 (estimate)
     - -
     - +17.1, links +13.0 (estimate)
     - 0
     - -
     - 11,105
   * - 1.1 trial 5 (setup margin 33 ps)
     - 1.1 clock gates
     - global route
     - +33.0 (estimate)
     - -
     - +17.1, links +13.0 (estimate)
     - 0
     - -
     - 11,111
   * - release 1.1 (fresh clone of ``36f685d``)
     - 1.1 clock gates
     - sign-off, SIGNOFF PASS
     - +32.9
     - 0
     - +7.4 FF, +8.8 SS
     - 0
     - 0
     - 11,111
   * - ECO 1 attempt 1 (incremental route)
     - 1.1 with ``eco/rtl.patch``
     - detailed route, stopped on DRT-1231 in pass 3
     - +30.0 through new cells (estimate)
     - n/a
     - +43.6 through new cells (estimate)
     - 0
     - 721 after pass 2
     - n/a
   * - ECO 1 attempt 2 (every net routed again)
     - 1.1 with ``eco/rtl.patch``
     - detailed route, 0 violations; lost at the fill step
     - +30.0 through new cells (estimate, before the route)
     - n/a
     - +43.6 through new cells (estimate)
     - 0
     - 0
     - n/a
   * - ECO 1 attempt 3 (every net routed again, partial sign-off)
     - 1.1 with ``eco/rtl.patch``
     - final stage; sign-off placement, frozen, goals, slack only
     - -39.3 (extracted, func SS)
     - n/a
     - +3.1 FF, +11.4 SS
     - 0
     - 0
     - 11,135
   * - ECO 1 attempt 4 (incremental route, guides kept, freed gates reused)
     - 1.1 with ``eco/rtl.patch``
     - detailed route, stopped on DRT-1231 in pass 3
     - +68.3 through new cells (estimate)
     - n/a
     - +13.4 through new cells (estimate, SS)
     - 0
     - 602 after pass 2
     - n/a
   * - ECO 1 attempt 5 (as 4, the stopping net routed again)
     - 1.1 with ``eco/rtl.patch``
     - detailed route, stopped on DRT-1231 in pass 3
     - +68.3 through new cells (estimate)
     - n/a
     - +13.4 through new cells (estimate, SS)
     - 0
     - 598 after pass 2
     - n/a
   * - ECO 1 attempt 6 (every net from the ECO's guides, whole sign-off, fresh clone)
     - 1.1 with ``eco/rtl.patch``
     - ECO sign-off, SIGNOFF FAIL (gatesim, equiv, rtl, power, ir, electrical; open slack, goals)
     - -16.3 (extracted, func SS)
     - n/a
     - +4.6 FF, +11.6 SS
     - 0
     - 0
     - 11,139
   * - ECO 1 attempt 7 (corrected change, load isolation, every net from the ECO's guides)
     - 1.1 with ``eco/rtl.patch``
     - ECO sign-off, 26 passed; open: ``nets_rerouted``; slack and electrical failed only on stale pending rows
     - +2.2 (extracted, func SS)
     - n/a
     - +5.4 FF, +9.1 SS
     - 0
     - 0
     - 11,138
   * - base rebuild (fresh clone of ``b0b4385``, ``make signoff-command``, 8 threads)
     - 1.1
     - sign-off, 28 passed; ``runs/signoff.csv`` unchanged
     - +32.9 (extracted, func SS)
     - n/a
     - +7.4 FF, +8.8 SS
     - 0
     - 0
     - 11,111
   * - ECO 1 attempt 8 (initial residual mend joined, isolation from 3 new loads)
     - 1.1 with ``eco/rtl.patch`` at ``a93483e``
     - ECO sign-off stopped after gatesim (false match in the derivation) and electrical (445.4 ps slew) failed
     - +5.2 (extracted, func SS)
     - n/a
     - +5.2 FF, +8.4 SS
     - 0
     - 0
     - n/a
   * - ECO 1 attempt 9 (derivation and far-load isolation mended)
     - 1.1 with ``eco/rtl.patch`` at ``0039337``
     - ECO sign-off, 28 passed; open: ``cells_added``, ``nets_rerouted``
     - +7.8 (extracted, func SS)
     - n/a
     - +5.6 FF, +9.8 SS
     - 0
     - 0
     - 11,150
Records: ``lanes.rst`` (lane count at the first synthesis), ``bench.rst``
(bench, coverage and mutants), ``placement.rst`` (placement runs), ``cts.rst``
(clock tree), ``route.rst`` (routing trial), ``eco.rst`` (timing ECO trials), ``eco_functional.rst``, ``eco_bench.rst`` and ``eco_initial_residual.rst`` (ECO 1), ``clock_skew_1.1.rst``, ``signoff.rst``
(the release build and its sign-off run), ``closure.rst`` (the closure build
and its sign-off run, and the release 1.0 build that closed it), ``release.rst`` (the release 1.0 run and release 1.0.1), ``recovery.rst`` (area and power recovery for 1.1, its trials, first build and release build), ``estimate_correlation.rst``, ``power_breakdown.rst`` and ``power_breakdown_1.1.rst``, ``hold_cells_1.1.txt``, ``grid.rst``, ``gatesim.rst``, ``rtl_changes.rst`` and
``ci.rst``.
