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

Mutant draws with seeds 1, 2 and 3
----------------------------------

We ran three draws side by side on commit 7a222a9, each with ``signoff run
signoff/wacke_dpd.toml --only mutants --out build/so-mut-seedN -j 2`` (the
default draw, ``--seed 2`` and ``--seed 3``), then changed the bench and ran
them again into ``build/so-mut-seedNb``:

.. list-table::
   :header-rows: 1

   * - draw
     - before (7a222a9)
     - after (c45ad11)
   * - default, all modules
     - 30 of 30, 2 proved equivalent (587 s)
     - 30 of 30, 2 proved equivalent (542 s)
   * - default, control
     - 18 of 20 (90%)
     - 18 of 20 (90%)
   * - seed 2, all modules
     - 25 of 30 (83.3%, bar 85%), FAIL (670 s)
     - 29 of 30 (96.7%) (492 s)
   * - seed 2, control
     - 18 of 20 (90%)
     - 19 of 20 (95%)
   * - seed 3, all modules
     - 26 of 30 (86.7%) (696 s)
     - 28 of 30 (93.3%) (603 s)
   * - seed 3, control
     - 17 of 20 (85%)
     - 17 of 20 (85%)

This seed 2 draw does not hold the ``~vector_access_q`` mutant that survived
the earlier seed 2 run above. We still added a test for it and checked it on
a scratch copy of the RTL.

Bench changes
~~~~~~~~~~~~~

* ``packets``, step "responses held by the host": with ``pkt_out_ready`` low,
  20 STATUS and READ requests with distinct addresses are sent. Five STATUS
  replies leave the response buffer two words short of a sixth, so the sixth
  waits and the request buffer fills (15 of 20 taken). Every reply must then
  arrive whole and in order. Three rounds start at three pointer phases.
* ``packets``, step "READs freeze the engine": 30 READs in one iteration of
  the train run. The iteration takes 4,205 enabled cycles plus the frozen
  ones, so its length in clk cycles, between the STATUS polls that see the
  count change, must be 4,205 + 30 x 13 within one poll interval (run log:
  ``took 4601 cycles with 30 READs: 396 frozen, expected 390 (poll interval
  up to 31)``).
* ``resets``, step "second reset while the link reopens": a core or
  management reset follows a core or management reset by 0 to 8 ns (0.4 ns
  steps, core second) or 0 to 16 ns (1.6 ns steps, management second), with
  a STATUS waiting at the port.
* Every run of two or more iterations checks that the timing word reports
  exactly 4,205 cycles, the figure of the specification's iteration schedule.
* Three cases written by the model (``level``, ``small``, ``sticky``, below)
  join the ``cases`` run.

The new reset step first failed on the unmutated design: a STATUS queued
12.8 ns after a core reset ended was taken and lost when a management reset
began. The bench queued the waiting STATUS as soon as ``pkt_in_ready`` was
low and a reset pin was low. Here the port was still closed from the first
reset, opened for a cycle before the new reset reached the link, and took
the word within the three edges in which the interface leaves the outputs
undefined. ``reset_pins`` now queues the STATUS only once the new reset has
been low for longer than the entry times that the link check already uses
(6 ``mgmt_clk`` cycles for ``rst_n``, 4 for ``mgmt_rst_n``). Acceptance after
that point is still a failure.

Survivors and their answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - draw, mutant
     - answer
     - mutated run with the new bench
   * - seed 2, 1: response ``write_space[0]`` stuck at 1
     - responses held by the host
     - ``packets`` fails: held response 5 of round 0, response word 2 has bit 31 set
   * - seed 2, 15: request read-pointer ``meta_q[0]`` inverted
     - responses held by the host
     - ``packets`` fails: held response 7 of round 0, header 0x832e0002 where 0x8416000c is expected
   * - seed 2, 90: ``reset_seen`` stuck at 0 in ``closed_q`` (control)
     - second reset while the link reopens
     - ``resets`` fails: request word accepted while the packet link is in reset
   * - seed 2, 10: divider ``numerator_q[8]`` inverted
     - ``small`` case
     - ``cases`` fails: small block 2 lane 0 0x0b400 where 0x2a730 is expected, zero-divisor flag set
   * - seed 2, 29: ``written_sum[14]`` inverted in the carry
     - ``level`` case
     - ``cases`` fails: level block 2 lane 0 0x08995 where 0x08996 is expected
   * - seed 3, 7: ``TAIL_NEXT_FORWARD`` bit 0 inverted
     - exact iteration length
     - ``workload`` fails: longest iteration 4206 where 4205 is expected
   * - seed 3, 27: ``residual_sticky`` bit 27 stuck at 0
     - ``sticky`` case
     - ``cases`` fails: sticky block 2 lane 0 0x00016 where 0x00012 is expected
   * - earlier seed 2 run: ``~vector_access_q`` stuck at 1
     - READs freeze the engine
     - scratch copy of ``rtl/dpd_packet.sv`` (not kept): ``packets`` fails, 30 READs froze the engine for -2 cycles

The mutated runs used each draw's own bench build, rebuilt with the new bench
by its ``build.log.cmd`` and ``compile.log.cmd``. The command lines were those
of ``runs/NUMBER.log.cmd`` with the test named above, for example
``bench0/test=packets.sh +verilator+seed+1 +verilator+rand+reset+1 +test=packets
+period_ns=0.941 +signoff_mutant=1``. With no mutant chosen, ``packets``,
``resets`` and ``cases`` of seed 2 and ``workload`` and ``cases`` of seed 3
print BENCH PASS. All seven are caught in the after draws, by the same runs.

The three cases, from the model:

* ``level`` is tributary 0 at 0.895 of its level on lane 0 alone (x on delay
  1). Its first direction is 524,034, less than 2^14 below 2^19, so any
  carry gained in bit 15 or above of the carry-save sum of abs(P) moves QSH
  from 19 to 20.
* ``small`` has one x^3 lane that sees only four spots with x^3 = 1
  (monitor code 51, code 0 elsewhere) and references of 5. Gamma is 400, so
  alpha's numerator has nine bits and bit 8 sets the step.
* ``sticky`` uses the same lane with four spots of x^3 = 2^14 (code 1625)
  and references 5, 5, 5, 4. S is 19 x 2^14, Q is 19 x 2^9, alpha's mantissa is
  exactly 2^18, and the residual update is 19 x 2^27 shifted right by 29
  (4.75), so its rounding depends only on sticky bit 27.

We found the cases with a scratch emulation of each mutant in a copy of the
model, not kept. It showed that no earlier case kills any of the four
arithmetic survivors by its final coefficients.

No top-level test found for these survivors. We give an argument for each,
checked by a temporary probe in a scratch copy of the RTL (not kept) over
all 10 bench runs, which all passed with the probe in:

* Seed 2, 7: ``~forward_init`` stuck at 1 in ``q_square_valid`` adds the
  squares of the initialisation's forward pass to qq. The next
  non-initialisation forward pass clears qq in its cycle 0, and alpha takes
  qq only later in that pass. The probe counted 6,145 such squares (6,144 in
  ``cases``) and 0 alpha starts with one of them not cleared, over 142 alpha
  starts.
* Seed 2, 103: ``residual_left != '0`` stuck at 0 keeps ``residual_live``
  high after the first residual load. Outside the eight live cycles of a
  word, the residual and product holds have shifted in zeros, so the
  difference is 0 and cannot clip. The probe saw 432,284 cycles outside the
  live window after a load, none with a residual clip.
* Seed 3, 3: bit 41 of ``acc_mask`` stuck at 0. Every accumulator is a sum
  of 2,048 products of a 16-bit residual and a basis term of at most 32,760
  in magnitude, so its inverted value is below 2^41 and bit 41 is always 0.
  The probe's widest inverted accumulator at a normalisation was 41 bits
  (``cases``), 36 to 37 bits in the other runs.
* Seed 3, 99: ``~write_rst`` stuck at 1 in the request buffer's
  ``write_ready``. Both ``pkt_in_ready`` and the write are gated by
  ``closed_q``, which is high whenever ``link_ack`` (the write reset) is.
  The probe saw 5,339 ``mgmt_clk`` cycles with the write side in reset and
  none with the port open.
* Seed 3, 104: ``~read_rst`` stuck at 1 in the request buffer's
  ``read_valid``. Under ``link_rst`` the decoder may load ``word_q``, but
  ``word_valid_q`` is held clear and every use of ``word_q`` waits for it. The
  probe saw 2,623 clk cycles in which the read side in reset sees words (all
  but 12 in the two ``resets`` runs), so the mutant is exercised, and it still
  survives.
* Seed 3, 105: ``normalising`` stuck at 1 for the divisor reloads the divisor
  from ``denominator_q`` in every cycle. ``denominator_q`` changes only at a
  start, which is followed by the normalising cycle that loads the same
  value, and the divisor is used only while the divider is active. The probe
  counted 5,640 active cycles after reset, none with a divisor other than
  the reload value. The unit check also passes with this mutant.
* Default draw, 91 and 104 (``iteration_count[10]`` at the stop and the
  ``acc_normalise`` strobe) are unchanged survivors, with the reasons given
  above.

Seed 3, 2 (bit 3 of the saturated quotient 0x7ffff) needs a quotient whose
mantissa rounds up to 2^19, which is a ratio of mantissas within 2^-19 of 2.
A random search over sparse captures in the model, stopped before it
finished, found none whose coefficients show it, and we did not construct
one. It is answered by the
unit check below and remains a survivor of the draw.

Unit check of the divider and the scalar unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make unit-check`` builds ``tb/dpd_unit_tb.sv`` with Verilator and compares
``dpd_divider`` (312 divisions, including every numerator length from 9 to
32 bits with bit 8 set and clear, and 58 quotients of 0x7ffff) and two paths
of ``dpd_scalar`` (384 S normalisations with each lane widest in turn, 65
QSH sums with the rounded forward sum) against the model's ``divide``,
``normalise`` and ``rne`` (vectors in ``tests/cases/unit_*.txt``, written by
``make model``). It prints ``UNIT PASS: 761 vectors``. ``make
unit-check-bad`` damages the first saturated quotient of a copy and passes
because the check fails with ``quotient 0x7ffff, expected 0x7fff7``. In
scratch copies of the RTL (not kept) the check also fails for the saturation
constant mutant (seed 3, 2), ``numerator_q[8]`` inverted (seed 2, 10),
``acc_mask`` bit 41 stuck at 0 in lane 5 (seed 3, 3) and ``written_sum[14]``
inverted in the carry (seed 2, 29). The unit check does not count in the
command's mutant score.

Bench, coverage and time
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/wacke_dpd.toml --only design,bench,coverage --out
build/so-bench -j 4`` on c45ad11 (80 s, beside the default draw and a flow
build): design 14 of 14 items, bench 14 of 14 items, ``bench_iteration_cycles``
4,205, ``rtl_simulation_s`` 29.3 for the 10 runs (937 us simulated, 868 us
before), coverage 99.5% of lines and 98.9% of branches. The runs that grew
are ``cases`` (163 to 201 us), ``packets`` (67 to 72 us) and ``resets`` (68 to
79 us). The bench still has 10 runs.

Not run: gatesim, which needs the flow's netlists, and the lock check. The
``~vector_access_q`` kill rests on the scratch copy alone, since none of the
three draws holds that mutant.
