Closure build and sign-off run
==============================

The closure build carries every change that the release build's sign-off run
called for (``runs/signoff.rst``). It is a fresh clone into an empty build
folder, run on 8 threads. Each stage was started once its own inputs had
landed, after a pull, so that the stages ran at these commits:

.. list-table::
   :header-rows: 1

   * - stages
     - commit
     - what the commit brought to them
   * - synthesis
     - ``491aca8``
     - RTL changes (``runs/rtl_changes.rst``), register arrays mapped to
       flip-flops before Yosys merges them (``runs/gatesim.rst``)
   * - floorplan, placement
     - ``f2536a8``
     - eight-row M5 to M8 stacks and row-end straps (``runs/grid.rst``)
   * - clock tree, global route, detailed route
     - ``bbd17f1``
     - port registers found from the ports, leaf buffers at their flops
       (``runs/cts.rst``)
   * - fill, final stage, GDS, views, project checks
     - ``8577330``
     - no input of these stages changed after ``bbd17f1``

The sign-off run whose figures stand in ``runs/signoff.csv`` read that
build from the main checkout at commit ``417ce0b`` (``signoff run
signoff/wacke_dpd.toml -j 12 --record``), with the configuration and open
items of that commit. It took 20 minutes and printed::

    SIGNOFF OPEN wacke_dpd (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 10 min
     - 85,354 cells
   * - floorplan and placement
     - 22 min
     - 54% at the floorplan; the flow checks passed in both modes
   * - clock tree
     - 8 min
     - 2,993 hold buffers; ``clk`` 7,288 sinks at 365 to 442 ps (SS);
       529 port registers within -13.7 to +21.8 ps of their clock's mean
   * - global route
     - 17 min
     - no overflow (20.2% usage); 178 hold buffers. Timed as sign-off
       times it on the global-route estimate: setup +5.7 ps (SS), hold
       -1.3 ps (FF)
   * - detailed route
     - 2 h 32 min, 30.6 GB
     - violations after each iteration 34261, 7148, 6167, 360, 60, 17, 4,
       4, 0; wire 549,198 um on M2 to M7, 980,253 vias
   * - final stage and GDS
     - 8 min
     -

The flow's own repair at global route reported setup -20.6 ps on 172
endpoints. Every one is the ``SE`` pin of a ``mgmt_clk`` flop reached from
``scan_en``, which the flow SDC leaves free so that shift paths get hold
repair. Sign-off holds ``scan_en`` by case analysis in both modes, so these
paths are not timed there, and we judged the database by the sign-off
constraints instead.

Detailed routing took 25 minutes longer than in the release build, at about
the same wire length; a timing trial ran beside it on 4 threads.

Sign-off run
------------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       equiv, rtl, crossings, placement, macros, grid, routing, power, ir,
       drc, lvs, corners, parasitics, clocks, sdc, constrained,
       exceptions, goals
     - pass
     - see below
   * - slack
     - open
     - setup +19.4 ps (func, SS); hold -2.9 ps (FF, both modes) on 9
       endpoints, by 14.1 ps in all
   * - electrical
     - open
     - 34 pins at SS, 30 at TT and 36 at FF over the 320 ps slew limit,
       worst 371 ps (FF), all in ``u_basis``
   * - frozen, antenna, rebuilt, levels, faults, record
     - not applicable
     - record: the run wrote its 14 figures to ``runs/signoff.csv``

Figures of the run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells placed, cell area
     - 85,936; 11,239 um2 (utilisation 54.7% with the macros)
   * - clock-pin slew at TT
     - 17.6 ps (limit 60), release build 72.9 ps
   * - port register skew at SS
     - 23.3 ps on ``clk`` (limit 47.05, 242 registers), 15.7 ps on
       ``mgmt_clk``; release build 69.6 ps
   * - static IR drop
     - VDD 1.72%, VSS 1.20% (estimate: macros at 3 mW each)
   * - DRC
     - 0 judged markers in the deck's windows; release build 145 M6.W.2
   * - power on the workload
     - 76.0 mW at TT (estimate: macro power)
   * - bench
     - 4,205 cycles an iteration; coverage 99.5% lines, 98.9% branches;
       mutants 100% and 90% (control)

The tool's lines for what is open::

    fail hold/func/FF: -0.00289 ns (at least 0), pkt_in_data[9] to u_link/u_request/memory_q[2][9]$_DFFE_PP_/D; 9 of 15948 endpoints miss, by 0.01413 ns in all
    fail slew/func/FF: 36 pins over; worst u_basis/_26489_/B 0.3713 ns (at most 0.32), u_basis/_26490_/A2 0.3713 ns (at most 0.32)

The hold misses are paths from the ``pkt_in_data`` inputs, whose minimum
input delay is 0, into the request buffer. The repair at global route met
them with its 10 ps margin on the estimate, and the extracted wires took the
margin away. The slew misses sit on long nets of buffers that placement put
into the basis generator. The timing ECO that would repair both on the routed
block did not get past its trials (``runs/eco.rst``).

Project checks
--------------

``make -k signoff`` in the build's clone ran the project's checks after the
views. Scan shift (8 chains, 7,596 flops), four-state reset, layout figures
(SLVT 28.9% of 85,936 cells, ``clk`` skew 90.2 ps at SS and 60.8 ps at FF),
the hand-off views and their check passed. Two failed there and were
changed afterwards:

* The pass-enable report failed on 72 flops of ``u_basis`` without a clock
  gate. They are the active tap setup, which the RTL change now loads on the
  free clock after START. The report takes them as the setup they are, and
  passes on this build: 5,960 frozen flops behind 18 gates, worst enable
  slack +348.0 ps (func, SS). Its damaged-input twin had failed to find the
  ``u_sequencer`` message among those 72; run again on this build with the
  changed report, it fails on the damaged database as it must.
* The final floorplan check failed on supply pins on M5. pdngen gives the
  supply pins shapes on every M5 strap that reaches the die edge (75 a net
  here, 63 to 65 in the release build). The check read only the first shape
  of each pin, which was on M9 in the release build, so it had passed there.
  It now reads every shape, and ``flow/pdn_pins.tcl`` removes the M5 shapes
  after the grid. That fix comes in at the floorplan and has not been built
  at full size; it was run on this build's floorplan database alone, where
  it left each supply pin with its 11 M9 straps.

Release 1.0 build: hold and slew fixed at their cause
-----------------------------------------------------

The closure build met hold and slew on the flow's own estimate and missed
them on the extracted block, so the cause of both misses was the margin
between the two, not the repair itself:

* Hold: the repair at global route met every endpoint with its 10 ps
  margin, and sign-off read -2.9 ps on 9 endpoints at FF, so the estimate
  was up to 12.9 ps optimistic on those paths (packet inputs into the
  request buffer, where the capturing leaf buffer came out 27 ps later
  than the reference register's on the extracted wires).
* Slew: ``repair_design`` held the library's 320 ps on the estimate and
  sign-off read up to 371 ps on long nets of placement buffers in
  ``u_basis``, 16% over.
* The flow's setup repair at global route had stalled at -20.6 ps on 172
  ``SE`` pins of ``mgmt_clk`` flops, reached from ``scan_en`` under the
  ``clk``-to-``mgmt_clk`` bound, a path sign-off does not time.

Commit ``449b501`` therefore sets ``HOLD_SLACK_MARGIN = 25``,
``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 10``, and launches ``scan_en`` in the
flow SDC from both clocks with the cross-clock halves false (checked first
on the closure build's global-route database: the former worst ``SE`` pin
at +2,681 ps, no other worst slack changed). Nothing else changed: RTL,
floorplan, grid and tree scripts are those of the closure build, plus
``flow/pdn_pins.tcl``, which now ran in a full build for the first time.

The release 1.0 build is a fresh clone of ``449b501`` into an empty build
folder, ``make -k signoff`` on 8 threads. Before its sign-off command
started, the clone was pulled to ``b72eb1c``, which removes the hold and
slew rows from ``signoff/pending`` and changes no input of the flow.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 6 min
     - 85,354 cells, as in the closure build
   * - floorplan
     - 2 min
     - ``pdn_pins: VDD keeps 11 shapes on M9, 75 removed`` (VSS the same)
   * - placement
     - 12 min
     - 56 buffers on 28 nets for slew at the 20% margin
   * - clock tree
     - 17 min
     - 10,527 hold buffers at the 25 ps margin (2,993 at 10 ps), cell area
       +3.9%. Of the 10,341 hold cells in the final database, 6,392 drive
       a scan input directly, 3,351 drive further buffers and 245 a macro
       (count by odb on ``6_final.odb``)
   * - global route
     - 15 min
     - no overflow (20.4% usage), 204 hold buffers, flow setup +2.3 ps.
       Timed as sign-off times it on the estimate: setup +2.3 ps, hold
       +11.3 ps, no slew or load over the limits
   * - detailed route
     - 2 h 6 min, 32.5 GB peak
     - 0 violations; 553,464 um of wire, 1,012,355 vias
   * - fill, final stage and GDS
     - 7 min
     -
   * - sign-off command
     - 29 min (12 cores)
     - ``SIGNOFF PASS wacke_dpd: 27 passed; not applicable: lock, frozen,
       antenna, rebuilt, levels, faults, record``

Against the closure build, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - closure build
     - release 1.0 build
   * - setup WNS, func SS
     - +19.4 ps
     - +11.0 ps
   * - hold WNS, FF
     - -2.9 ps (9 endpoints)
     - +7.2 ps (``scan_in[0]`` to a divider flop's ``SI``)
   * - hold WNS, SS
     - +7.3 ps
     - +27.4 ps
   * - worst slew, SS / TT / FF
     - 357.5 / 354.0 / 371.3 ps
     - 302.9 / 255.7 / 270.5 ps
   * - worst load
     - 21.77 fF (FF)
     - 20.87 fF (FF), limit 23.04
   * - port register skew, SS, ``clk`` / ``mgmt_clk``
     - 23.3 / 15.7 ps
     - 36.5 / 14.8 ps (limits 47.05 and 160)
   * - clock-pin slew, TT
     - 17.6 ps
     - 27.2 ps (limit 60)
   * - static IR drop, VDD / VSS (estimate)
     - 1.72% / 1.20%
     - 1.84% / 1.21%
   * - power on the workload, TT (estimate)
     - 76.0 mW
     - 76.6 mW
   * - cells placed, cell area, utilisation
     - 85,936; 11,239 um2; 54.7%
     - 93,484; 11,788 um2; 56.2%

The hold buffers cost setup margin (+19.4 to +11.0 ps at SS, on the same
divider path) and 8,000 cells, and raised the port-register skew on ``clk``
within its limit. The timing ECO was not needed for this build; it is
still not a stage of ``make signoff`` (``runs/eco.rst``).
