CI run time
===========

CI (``bash .ci/run``, which runs ``make ci``) aims at 20 minutes. Its last
run before this change took 30 min 54 s, on a fresh clone with the flow at
8 threads. Every part ran after the one before, so the run time was the sum
of all parts. We took the times of the parts from the dates of their logs
and reports.

Where the time went
-------------------

.. list-table::
   :header-rows: 1

   * - part
     - before (min:s)
   * - sign-off run on the RTL (lock, design, bench, coverage, mutants)
     - 3:23
   * - synthesis (Yosys 5:00, of which ABC 229 s)
     - 5:32
   * - floorplan, four steps
     - 2:08
   * - I/O placement steps (the pins are already placed)
     - 1:00
   * - global placement (timing- and routability-driven)
     - 9:42
   * - resize and detailed placement
     - 2:34
   * - ``check_flow.tcl`` on the legal placement, flow and func modes
     - 3:59
   * - floorplan check and its damaged copy
     - 0:25
   * - damaged-constraint check
     - 0:30
   * - ``signoff run --early`` on the legal placement
     - 1:39
   * - total
     - 30:54

The log of global placement reads::

    Took 525 seconds: global_placement -density 0.62 -pad_left 0 -pad_right 0
      -routability_driven -timing_driven ...

Synthesis, floorplan and global placement are the flow itself and must run
in CI, so they set a floor of about 18 minutes. The rest could run beside
them or after them side by side.

Changes
-------

* The sign-off run on the RTL runs beside the flow, on two cores. It needs
  no database, and it ends before global placement does.
* Once global placement is done, ``check_flow.tcl`` (flow and func modes)
  and ``signoff run --early`` read its database (``3_3_place_gp.odb``) side
  by side. The scan chains are stitched by then. ``check_flow.tcl`` there
  judges unconstrained endpoints, unmatched constraints, macros and supply
  pins, but not legality, and takes about 45 s instead of 2 min.
* Detailed placement still runs in CI, beside those checks, because the
  floorplan check needs a legal placement. On the release build's global
  placement database it failed only on cells in the macro halos, which the
  legaliser moves out::

      FAIL: _0427_ lies in the halo of u_mon_ram1/u_macro
      ...
      FAIL: 381 more cells lie in macro halos

  The floorplan check, its damaged copy and the damaged-constraint check
  then run side by side on ``3_place.odb``.
* The flow's makefile runs with ``-j 1``. Under ``make -j`` its synthesis
  rule, which has two outputs, started Yosys twice at once on the same files.
  The first trial run of the new CI showed two ``yosys.bin`` processes
  writing ``1_2_yosys.log``, and was stopped.
* Job and thread counts are fixed: eight jobs, 8 flow threads, two cores for
  the sign-off run on the RTL and four for the early run.

Results
-------

The new CI ran in a fresh clone of the branch with an empty ``HOME`` and
only ``PATH`` set, pinned to 3 cores of the shared machine at a load average
of 14 to 20. It passed in 36 min 12 s::

    PASS  mutants      2 of 2 items passed, 1067 s
    check_flow: pass                      (both modes, global placement)
    PASS  sdc          21 of 21 items passed, 232 s   (early run)
    check_floorplan: pass
    CI PASS in 37 min

.. list-table::
   :header-rows: 1

   * - part
     - before (min:s)
     - after, 3 pinned cores (min:s)
   * - sign-off run on the RTL
     - 3:23
     - 17:49, beside the flow
   * - synthesis
     - 5:32
     - 14:26
   * - floorplan and I/O placement steps
     - 3:08
     - 4:15
   * - global placement
     - 9:42
     - 12:26
   * - everything after global placement
     - 9:11
     - 5:01
   * - total
     - 30:54
     - 36:12

On 3 shared cores the sign-off run on the RTL, synthesis and other jobs on
the machine took turns, and synthesis ran at 59% of a core. The parts after
global placement took 5:01 against 9:11, although they had fewer cores.

On a CI machine of 15 cores the parts run side by side with room to spare.
With the stage times of the run before, the longest path is synthesis,
floorplan, global placement, resize and detailed placement and the floorplan
check, about 21.5 minutes. This is still above the aim by about a minute and
a half, and has not been measured on such a machine.

What is not checked
-------------------

* CI no longer runs ``check_placement`` or the grid check with every cell
  on the legal placement, and it does not check the supply pins of the
  buffers that resize adds after global placement. ``make place`` runs both
  checks, and the whole sign-off run judges legality and the grid.
* Detailed placement stays on the longest path of CI only for the halo part
  of the floorplan check. Judging cells in the halos only on a legal
  placement would take it out of CI and bring the longest path to about
  20 minutes.

Run at the closure build's commit
---------------------------------

``bash .ci/run`` in a fresh clone of commit ``417ce0b`` with an empty HOME,
under ``nice -n 10`` beside a whole sign-off run on 12 cores, printed
``CI PASS in 25 min`` (1,485 s). The floorplan check passed there on a
floorplan built with ``flow/pdn_pins.tcl`` (each supply pin left with its 11
M9 shapes). The 20-minute aim is still not shown on a quiet machine.

Run at the release build's commit
---------------------------------

``bash .ci/run`` in a fresh clone of commit ``449b501`` (``env -i``, HOME an
empty folder), pinned to 6 cores under ``nice -n 10`` beside the release
build's flow on 8 threads, printed ``CI PASS in 22 min``. The 20-minute aim
is still not shown on a quiet machine.

Run at the release commit on a quiet machine
--------------------------------------------

``bash .ci/run`` in a fresh clone of commit ``8b966bd`` (``env -i``, HOME an
empty folder), with nothing else running on the 15 cores, printed ``CI PASS
in 23 min`` (started 19:34:13 UTC, ended 19:56:56). The longest path was
the flow itself: synthesis ended after 6 min, the floorplan after 8,
global placement after 19 and detailed placement after 22; the floorplan
check and its damaged twin took the last 30 s. The 20-minute aim is missed
by about 3 minutes, and the flow's own stages account for all of it.

Run with the release 1.0.1 bench and views
------------------------------------------

``bash .ci/run`` in a fresh clone of commit ``7a62c53`` (``env -i``, HOME an
empty folder), pinned to 6 cores under ``nice -n 10`` beside the detailed
route of the release 1.0.1 rebuild on 8 threads, printed ``CI PASS in 22
min`` (started 00:40 UTC, ended 01:01). The commit adds the bench's new
cases and steps (runs/bench.rst) and the bounding timing views, which CI
does not build. The 20-minute aim is still not shown on a quiet machine.

Run at the release 1.0.1 code
-----------------------------

``bash .ci/run`` in a fresh clone of commit ``ade5271`` (``env -i``, HOME an
empty folder), unpinned, beside the release 1.0.1 view and project checks,
printed ``CI PASS in 21 min`` (started 03:13 UTC, ended 03:34). The commits
after it change documents and records only.

Run with the 1.1 flow and clock gates
-------------------------------------

``.ci/run`` in a fresh clone of commit ``686d17a`` (``env -i``, HOME empty),
unpinned, beside the 1.1 build's placement and clock tree stages on 8
threads, printed ``CI PASS in 20 min`` (started 05:38 UTC, ended 05:58). The
commit carries the register clock gates, the output buffers at their pins
(global placement hook) and the new parasitic estimate, which CI's global
placement reads. The floorplan check found the eight chains at the lengths of
release 1.0 (1,039 to 1,051 flops on ``clk``, 308 on ``mgmt_clk``). This is
the first run that meets the 20-minute aim, though not on a quiet machine.

Run with the fanout limit and the 33 ps setup margin
----------------------------------------------------

``.ci/run`` in a fresh clone of commit ``400f068`` (``env -i``, HOME empty),
unpinned, beside the synthesis, placement and clock tree stages of the 1.1
release build on 8 threads, printed ``CI PASS in 20 min`` (started 10:44
UTC, 2026-12-24). The commit carries the fanout limit of repair
(``flow/fanout_limit.tcl``), which CI's placement runs, and the setup
margin of 33 ps, which CI does not reach.

Run with the ECO 1 bench
------------------------

``.ci/run`` in a fresh clone of commit ``cd6f728`` (HOME an empty folder),
unpinned, printed ``CI PASS in 29 min`` (started 03:16 UTC, ended 03:44,
2026-12-25). It ran beside the whole-block detailed route of ECO 1 on 14
threads and an early sign-off slack run on 6, so the machine was
oversubscribed throughout; the run misses the 22-minute aim and was not
repeated on a quiet machine. Lock, design and bench of the ECO
configuration on the patched copy passed (``SIGNOFF PARTIAL wacke_dpd_eco:
2 passed``, bench 56 s), beside the base configuration's lock, design,
bench, coverage and mutants (``4 passed``, mutants 605 s).

Run with the initial residual mend
----------------------------------

``.ci/run`` in a fresh clone of commit ``55c7f79`` (HOME empty), unpinned,
printed ``CI PASS in 19 min`` (started 12:25 UTC, 2026-12-25), beside the
synthesis to global route stages of a base rebuild on 8 threads. The ECO
configuration's lock, design and bench passed on the patched copy, which
carries the new ``tie`` case.
