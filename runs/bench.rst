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

Shift clamps reached, and the control survivors again
------------------------------------------------------

A shift that applies alpha or beta is clamped to 0 and raises the range
flag when it comes out negative with a nonzero quotient. No case reached
that clamp, and a random search in the model over 1,000 captures never did
either. We added two directed cases that reach it. Both use an x^3 and an
x^5 lane on delay 0. The monitor alternates codes 63 and -64, whose x^3 is
+1 and -1 and whose x^5 is 0, except for one full-scale code in sample
1000, where both terms are near full scale. The reference puts a weight in
sample 1000 and spreads the opposite correlation with x^3 over the other
samples. The first direction then nearly cancels in the forward product.
Every product sample rounds to 0 except sample 1000, where Q is 1, so qq
is 1 and alpha is hundreds of times too large.

* ``range`` (weight 900, 2 iterations). The larger residual pushes both
  shifts that apply alpha below 0 in iteration 1.
* ``range_direction`` (weight 1, 3 iterations). The residual in sample 1000
  jumps from 1 to 32,676 and the gradient grows by about 2^15, so the shift
  that applies beta falls below 0 in iteration 1.

Shift values before the clamp, from the model's trace:

.. list-table::
   :header-rows: 1

   * - case, iteration
     - qq
     - residual shift
     - coefficient shift
     - direction shift
     - flags
   * - range, 1
     - 1
     - -6 (clamped)
     - -2 (clamped)
     - 5
     - saturation, range
   * - range, 2
     - 274,576
     - 12
     - 16
     - 10
     -
   * - range_direction, 1
     - 1
     - 4
     - 4
     - -9 (clamped)
     - saturation, range
   * - range_direction, 2 and 3
     - 258,064 and 648,822,784
     - 12 and 26
     - 15 and 30
     - 11 and 21
     -

The clamped shifts saturate the residual in sample 1000 and W in both
lanes, as the model expects, so the saturation flag is set as well. The
bench's ``cases`` run now starts both cases, compares the final coefficients
and checks all three engine flags exactly. A missing case file now fails the
run, where the range case was skipped with a message before.

We checked that the new check fails on a damaged design. In a scratch copy
of the RTL (not kept) we made the clamp return the low six bits of the
negative shift, and in a second copy we tied the range flag of the beta
divide to 0:

.. list-table::
   :header-rows: 1

   * - damaged RTL
     - bench before (commit 2f93073)
     - bench with the two cases
   * - clamp wraps
     - ``cases`` passes
     - ``cases`` fails: range block 2 lanes 0 and 1 read 0x00000, flags 010
       where 011 is expected; range_direction block 3 lanes 0 and 1 differ
   * - beta range flag tied to 0
     - ``cases`` passes
     - ``cases`` fails: range_direction flags 001 where 011 is expected

Run ``signoff run signoff/wacke_dpd.toml --only design,bench --out
build/so-bench -j 2`` on the commit that added the cases: design 14 of 14
items and bench 13 of 13 items pass, ``bench_iteration_cycles`` 4,205. All 9 runs took 31.3 s
together (``rtl_simulation_s``) on 2 cores of a shared machine, and the
``cases`` run 6.3 s of that. The bench still has 9 runs, since both cases
join the ``cases`` run.

Run ``signoff run signoff/wacke_dpd.toml --only mutants --out build/so-mut
-j 2`` on the same commit (587 s) drew the same mutants as before:

.. list-table::
   :header-rows: 1

   * - draw
     - result
   * - all modules
     - 30 of 30 caught, 2 proved equivalent
   * - control logic
     - 19 of 20 caught (95%), 1 proved equivalent, 1 survivor

No mutant of this draw sits in the shift clamps or the range flag, so the
two cases add no kill to it.

A second draw (``--seed 2 --out build/so-mut-seed2``, 842 s) falls below
the bar for all modules, so the bench has gaps that the default draw does
not show:

.. list-table::
   :header-rows: 1

   * - draw
     - result
   * - all modules
     - 24 of 30 caught (80%, bar 85%), 1 proved equivalent, 1 set aside
   * - control logic
     - 18 of 20 caught (90%)

Its survivors:

* ``rtl/dpd_async_fifo.sv:50``, ``write_space[0]`` stuck at 1 in the
  response FIFO
* ``rtl/dpd_scalar.sv:125``, ``~forward_init`` stuck at 1 in
  ``q_square_valid``
* ``rtl/dpd_divider.sv:71``, ``numerator_q[8]`` inverted in the first
  remainder
* ``rtl/dpd_sync.sv:12``, ``meta_q[0]`` inverted in the request FIFO's
  read pointer synchroniser
* ``rtl/dpd_scalar.sv:246``, ``written_sum[14]`` inverted in the carry of
  the sum of abs(P)
* ``rtl/dpd_packet.sv:347``, ``~vector_access_q`` stuck at 1 in the pass
  enable
* ``rtl/dpd_link.sv:74``, ``reset_seen`` stuck at 0 (control)
* ``rtl/dpd_vector.sv:99``, ``residual_left != '0`` stuck at 0 (control)

We tried one case against the divider and carry survivors: tributary 1 at
a thousandth of its level (monitor codes -1 to 1), which keeps gamma near
2^26. Both mutants still passed, because a change of about 2^-18 in alpha
is lost when W and the residual are rounded. The case was not kept.

Control survivors
~~~~~~~~~~~~~~~~~

``iteration_count`` bit 10 inverted in the ``run_end`` branch
(``rtl/dpd_sequencer.sv:399``) was proved equivalent by the sign-off
command in the CI run and the release sign-off, so it is no longer counted.
In the release 1.0 build's sign-off run and its release run the command
listed it as a survivor again (survivor 91, control score 18 of 20, 90%),
without a proof either way; the reasoning below is unchanged.
The count is read on ``iteration_done`` (lines 390 to 393) and by its
increment (line 402), which ``iteration_running`` stops on the same edge.
``iteration_done`` needs the tail of a new iteration, hence a new pass,
hence ``take_start``, which clears the count first (lines 385 to 387).

``acc_normalise`` with ``tail_cycle == 7'd0`` stuck at 1
(``rtl/dpd_sequencer.sv:326``) cannot be seen at the ports, and we found no
test for it. The strobe only makes ``acc_or_valid`` (``rtl/dpd_scalar.sv``
line 178) reload ``shift_s`` and ``exp_s_new`` from ``acc_or`` (lines 183
to 185) in every cycle of the tail instead of once. ``acc_or`` copies the
accumulators every cycle (line 171). The accumulators change only when
``accumulate_1`` is high (``rtl/dpd_lane.sv`` lines 168 and 195), which
needs an adjoint phi, or on ``acc_clear`` in cycle 0 of an adjoint pass
(``rtl/dpd_sequencer.sv:317``). The last adjoint sample lands in tail cycle
1 and the first load takes ``acc_or`` in tail cycle 2. A tail ends before
the next adjoint pass starts, and the whole engine sits behind one pass
enable, so every later reload writes the same value. We simulated the
mutant with a temporary probe (not kept) that compares ``acc_or`` at each
reload with the first load of its tail. Over the 9 bench runs with the
two new cases it saw 170 tails and no reload that differed. The mutant
stays a survivor.

Not checked: coverage was not run on this commit. No case makes the
coefficient shift negative while the residual shift is not, because the
coefficient shift is the residual shift plus QSH - 16 and QSH stays at 16
or above in both cases. No case reaches a clamp without saturating W.
