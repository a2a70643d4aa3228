Bench, coverage and mutants on the RTL
======================================

Run: ``signoff run signoff/wacke_dpd.toml --only lock,design,bench,coverage,mutants``
on the RTL of the commit that added the mixed and clip cases.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench (9 runs, 13 items)
     - pass; ``bench_iteration_cycles`` 4,205
   * - coverage
     - 99.6% of lines, 98.9% of branches
   * - mutants, all modules
     - 28 of 30 caught (93.3%), 2 more proved equivalent
   * - mutants, control logic
     - 18 of 20 caught (90.0%)

The first mutant run, before the two cases were added, caught 25 of 30
(83.3%, below the 85% bar). Two of its survivors showed gaps in the bench
rather than in the design:

* ``u_basis.g_tap[5].order[0]`` stuck at 0 survived because lane 5 only ever
  held an x^3 term. The ``mixed`` case moves every lane to other orders and
  uses delays 0 to 15.
* The saturation flag of the initial residual survived because ``fullscale``
  also clips W, which raises the same flag. The ``clip`` case saturates R0
  and nothing else (checked in the model).

Four survivors remain and need better tests:

.. list-table::
   :header-rows: 1

   * - place
     - change
   * - ``rtl/dpd_vector.sv`` (``residual_live``)
     - bit 1 of ``residual_left`` inverted
   * - ``rtl/dpd_sequencer.sv`` (``qsh_compute``)
     - inverted
   * - ``rtl/dpd_sequencer.sv`` (``iteration_count``)
     - bit 10 inverted when the count stops
   * - ``rtl/dpd_sequencer.sv`` (``acc_normalise``)
     - ``tail_cycle == 0`` stuck at 1

The ``iteration_count`` survivor changes the longest-iteration figure only
when a run stops, which no run reads back after its last iteration. The
others touch strobes whose repetition gives the same values in every case the
bench drives; whether a freeze at the right cycle exposes them has not been
examined.
