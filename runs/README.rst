Runs
====

Every run of the flow that decided something. Timing is the flow's own
report at the SS corner with ideal clocks, 5% derates (10% on the macros) and
28 ps of setup uncertainty. Area is the standard-cell area without macros.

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

Records: ``lanes.rst`` (lane count at the first synthesis), ``bench.rst``
(bench, coverage and mutants), ``placement.rst`` (placement runs), ``cts.rst`` (clock tree).
