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

The ``outlier`` case was then added for two of the four survivors left by
that run. It enables lane 11 alone and puts 16 large reference samples
against the most negative monitor code, all in sample 6 of their words, so
that the updated residual clips there and nowhere else (checked in the
model).

* ``residual_live`` with bit 1 of ``residual_left`` inverted drops exactly
  a clip in sample 6. No earlier case clipped R' at all. The run now ends
  with the saturation flag clear where the model sets it.
* ``qsh_compute`` inverted loads QSH one cycle late, so the first sample of
  the next forward pass is rounded with the sum of lanes 0 to 10 only. That
  changes the result only when lane 11 changes the sum's bit length, which
  the ``outlier`` case forces. Lane 11 of the final coefficients then differs.

After the case was added the same command gave:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench (9 runs)
     - pass, 20.9 s for all runs
   * - coverage
     - 99.6% of lines, 98.9% of branches
   * - mutants, all modules
     - 30 of 30 caught
   * - mutants, control logic
     - 18 of 20 caught (90.0%)

Two control survivors remain. We found no port-visible effect for either:

* ``iteration_count`` bit 10 inverted when the count stops. The longest
  iteration figure is updated on the same edge from the count before the
  flip, and the count is read again only at the end of an iteration of a new
  run, whose START (or a core reset) clears it first. Reading the timing word
  after a run does not expose it.
* ``acc_normalise`` (``tail_cycle == 0`` stuck at 1) reloads ``shift_s`` and
  ``exp_s_new`` from ``acc_or`` in every tail cycle. The accumulators change
  only on adjoint samples, about 2,000 enabled cycles after the tail, so
  every reload writes the same value, and a freeze only stretches the tail.

The sign-off prover did not settle either within its time limit, so both
stay survivors.
