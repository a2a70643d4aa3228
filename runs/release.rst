Release run
===========

This is the record of the release build: a fresh clone of the repository,
built into an empty build folder from its own checkout and judged by the
sign-off command in both modes, with the project's own checks beside it.
Every figure below is taken from that run's output. Fields marked
TO BE FILLED are placeholders, and each is replaced by the run's own figure
or line before the views are released.

Build
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - commit of the clone
     - TO BE FILLED
   * - RTL commit (RTL freeze)
     - TO BE FILLED
   * - commands
     - ``make -k signoff NUM_CORES=TO BE FILLED``, then ``make view-timing``
   * - threads and memory of the machine
     - TO BE FILLED
   * - time from synthesis to GDS
     - TO BE FILLED
   * - time of detailed routing, and its peak memory
     - TO BE FILLED
   * - time of the sign-off command
     - TO BE FILLED
   * - timing ECO (``make eco``)
     - TO BE FILLED (run or not, and the reason)

Verdict
-------

The last line of the sign-off command, as printed::

    TO BE FILLED

.. list-table::
   :header-rows: 1

   * - checks
     - count
     - names
   * - passed
     - TO BE FILLED
     - TO BE FILLED
   * - open (listed in ``signoff/pending``)
     - TO BE FILLED
     - TO BE FILLED
   * - failed and not listed
     - TO BE FILLED
     - TO BE FILLED
   * - not applicable, with the reason
     - TO BE FILLED
     - TO BE FILLED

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
     - TO BE FILLED
   * - hold WNS at FF, ``func`` and ``shift``
     - at least 0
     - TO BE FILLED
   * - port register skew at SS
     - 5% of the period
     - TO BE FILLED
   * - clock-pin slew at TT
     - at most 60 ps
     - TO BE FILLED
   * - slew, capacitance and fanout misses
     - none
     - TO BE FILLED
   * - static IR drop, VDD and VSS (estimate)
     - 3% per rail, shared with the top
     - TO BE FILLED
   * - power on the workload at TT (estimate)
     -
     - TO BE FILLED
   * - DRC markers, LVS
     - none beyond a stock block's
     - TO BE FILLED
   * - cells placed, utilisation, SLVT share
     - 54% at the start, SLVT at most 32%
     - TO BE FILLED
   * - iteration length on the workload
     - at most 4,300 cycles
     - TO BE FILLED

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift`` (chains, flops per chain)
     - TO BE FILLED
   * - ``four-state``
     - TO BE FILLED
   * - ``pass-enable`` (worst enable slack in each mode)
     - TO BE FILLED
   * - ``layout-figures``
     - TO BE FILLED
   * - ``check-floorplan-final``
     - TO BE FILLED
   * - ``check-views`` (pins, outline, ``clk`` insertion at SS and FF)
     - TO BE FILLED
   * - each ``-bad`` twin fails on its damaged input
     - TO BE FILLED

Hand-off views
--------------

The views are ``build/views/`` of this run. The integration notes quote
the pin spans and supply straps from ``views_abstract.log`` and the timing
comparison from ``build/view_timing/view_timing.txt``.

.. list-table::
   :header-rows: 1

   * - view
     - size and SHA-256
   * - ``wacke_dpd.gds``
     - TO BE FILLED
   * - ``wacke_dpd.lef``
     - TO BE FILLED
   * - ``wacke_dpd_ss.lib``, ``wacke_dpd_ff.lib``
     - TO BE FILLED
   * - ``wacke_dpd.v``
     - TO BE FILLED
   * - ``wacke_dpd_ss.spef``, ``wacke_dpd_ff.spef``
     - TO BE FILLED
   * - ``wacke_dpd_func.sdc``, ``wacke_dpd_shift.sdc``
     - TO BE FILLED

Failed or not run
-----------------

TO BE FILLED: every check that failed, with its figure and the row in
``signoff/pending`` that holds it, every check or script that was skipped or
stopped, with the reason, and every figure in the integration notes that
rests on the abstract macro model and so stays an estimate.
