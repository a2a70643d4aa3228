ECO 1 testbench: the convergence word
=====================================

ECO 1 adds a third word to the STATUS response, so the header count goes
from 2 to 3. The new word holds the figure floor(log2 gamma) with the
iteration it belongs to (interface, Status word). The change is two patches
in ``eco/``, and ``make eco-copy`` applies both to the copy in
``build/eco/src``:

* ``eco/model.patch`` makes the model compute the figure for gamma0 and for
  the gamma of each iteration. It also writes one new file per case,
  ``tests/cases/NAME.conv.hex``. Line k of that file holds bits 15:0 of the
  convergence word for gamma k (the iteration in bits 15:8 and the figure in
  bits 7:0). Every other file that the model writes stays byte-identical.
* ``eco/bench.patch`` changes ``tb/wacke_dpd_tb.sv``. Every STATUS response is
  now received with count 3, and the new word is checked.

Bench changes
-------------

Every STATUS reply goes through one check of the new word:

* Bits 31:16 must be zero.
* A figure (any code but 0x7F) must equal the model's figure for the case
  that is running, at the iteration named in bits 15:8.
* That iteration must be the status word's count or one above it. It must
  never go back, and it must never pass the run's iteration count.
* Once a figure has been returned, 0x7F must not come back until the next
  START or core reset.

On top of that check, the bench tests the following cases:

* After every core reset and after the power-on reset, the word must read
  exactly 0x0000007F.
* In the STATUS right behind every accepted START, the figure must be 0x7F.
  Bits 15:8 must be 0 while the run bit is 1. With the run bit low they must
  hold the last run's count, because the engine has not taken the start yet.
  A new step in ``single_step`` starts trib1 with the run bit low after the
  3-iteration train run, so the word must read 0x37F. One step later it must
  read 0x7F.
* After every run, the word must hold the last iteration and its figure.
* ``workload`` and ``cases`` poll often enough to see every gamma, so there
  every iteration 0 to N must have been returned once.
* While the engine is frozen the word must hold (``check_frozen``).
* A STATUS that meets a gamma update. While single-stepping through the end
  of iteration 2, exactly 12 frozen states must name iteration 2 while the
  count is still 1. The batch stepping now stops 140 steps short of the
  iteration length instead of 80. This makes sure that the single steps begin
  before the commit, and the bench checks that they do.
* ``held_responses`` now uses 4-word replies. Four replies fill the response
  buffer and the output register except for one word, so the fifth request
  waits.

The bench reads the case files beside its own source (``__FILE__``). The
reason is that signoff runs the bench from the project root, and the patched
cases exist only in ``build/eco/src/tests/cases``. A missing ``.conv.hex``
fails the run.

Changed lines of the patched bench, from the diff:

.. list-table::
   :header-rows: 1

   * - lines
     - change
   * - 80-81, 89
     - per-case convergence words, case folder, file image
   * - 412, 425-430
     - last convergence word, case of the shadow and active setup, last
       figure's iteration, iterations seen, replies ahead of the count, START
       unresolved
   * - 446-462, 468
     - case folder taken from the bench's source path
   * - 522-542
     - reads ``NAME.conv.hex``, checks line k names k and count N + 1
   * - 681, 685, 688
     - STATUS count 3, third word passed to ``absorb_status``
   * - 693-694, 700-702
     - bits 31:16 zero, word stored, check called unless a START is unresolved
   * - 705-743
     - ``check_convergence``
   * - 745-754
     - ``start_resolved``: 0x7F and bits 15:8 after an accepted START
   * - 756-760
     - ``check_gammas_seen``
   * - 809-812, 844
     - core reset clears the case and figure state, ``load_setup`` notes the
       case
   * - 929, 933-935
     - ``start_run`` judges the STATUS after START
   * - 983
     - word after the run in ``finish_run_check``
   * - 1039, 1041
     - STATUS waiting through a reset: count 3, three words
   * - 1088
     - 0x7F in ``check_reset_status``
   * - 1178-1179
     - workload: every gamma seen, replies ahead of the count printed
   * - 1222-1224
     - ``note_start`` takes the shadow case and clears the figure state
   * - 1233, 1237, 1240, 1244, 1249
     - ``launch_measured`` judges the STATUS after START
   * - 1269, 1282, 1285, 1295-1296, 1306, 1308
     - ``timed_starts`` judges both STATUS replies after START
   * - 1461, 1464, 1469
     - word held while frozen
   * - 1526-1534
     - single steps begin before the commit, exactly 12 states ahead
   * - 1557-1567
     - new step "START pending after a run"
   * - 1580-1581, 1611, 1620
     - held responses: comment for 4-word replies, count 3, three words
   * - 1710
     - packets: 0x7F after reset
   * - 2088
     - cases: every gamma seen
   * - 2175-2177, 2188, 2192
     - initial values, case folder, message names the folder

Runs
----

The direct runs were Verilator 5.046 builds (``--binary --timing``,
timescale 1ns/1ps, top ``wacke_dpd_tb``, ``tb/models/fakeram_256x128.v``),
four runs at a time, each with ``+verilator+seed+1`` and the plusargs of
``design.json``.

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - RTL
     - result
   * - ``make eco-copy``, then ``signoff run signoff/wacke_dpd_eco.toml --only
       design,bench -j 4 --out build/signoff-eco-bench``
     - patched
     - patched
     - design 14 of 14, bench 14 of 14, 10 runs BENCH PASS; runs 41.2 s (35.5 s
       in an earlier run whose two check messages were worded differently)
   * - direct, the 10 runs
     - patched
     - patched
     - 10 BENCH PASS
   * - direct, seeds 21 to 24 of single_step, cases, rotation, packets,
       resets, workload
     - patched
     - patched
     - 24 BENCH PASS
   * - direct, the 10 runs
     - patched
     - release
     - 10 BENCH FAIL
   * - ``signoff run signoff/wacke_dpd.toml --only design,bench -j 4``
     - release
     - release
     - bench 14 of 14, 10 BENCH PASS, runs 36.2 s
   * - direct, the 10 runs
     - release
     - release
     - 10 BENCH PASS

The RTL patch was changed twice after these runs, for the timing of the
figure (runs/eco_functional.rst, Timing of the new paths): the leading one
is found by 8-bit groups and the convergence word is selected last. On the
final patch, ``make eco-copy`` and ``signoff run signoff/wacke_dpd_eco.toml
--only lock,design,bench -j 2 --out build/signoff-eco-function`` (the CI
step, beside the ECO's route) printed ``PASS lock 3 of 3``, ``PASS design
14 of 14`` and ``PASS bench 14 of 14 items passed, 85 s``.

Each release-RTL run fails first on the header count, for example::

    BENCH FAIL workload/capture train at 135.440 ns: STATUS: response header expected 0x83d50003, got 0x83d50002
    BENCH FAIL packets/STATUS after reset at 138.640 ns: convergence word after reset: expected 127 (0x7f), got 0 (0x0)

Each new check was made to fail once on a bad input:

.. list-table::
   :header-rows: 1

   * - bad input
     - test
     - first failing line
   * - ``train.conv.hex`` line 6 set to 05f4
     - workload
     - convergence figure of train iteration 5 expected 0xf4, got 0xf3
   * - ``zero.conv.hex`` line 2 set to 0181
     - cases
     - zero: convergence word after the run: expected 0x181, got 0x180
   * - patched RTL with bits 15:8 held at the count
     - single_step
     - single steps whose convergence word names iteration 2 ahead of the
       count: expected 12, got 0
   * - same
     - workload
     - convergence figure of train iteration 0 expected 0x0d, got 0x04
   * - patched RTL without 0x7F while a START is pending
     - single_step
     - trib1 with the run bit low: convergence word after START: expected
       0x37f, got 0x3f7

The second damaged RTL passes ``workload``, because with the run bit high the
engine takes the start at once. Only the new single-step case catches it.

We ran ``python3 model/dpd_model.py --out DIR`` in ``build/eco/src``. Its
output matches ``build/eco/src/tests/cases`` in every file. Against the
release ``tests/cases`` the only difference is the 17 new ``.conv.hex`` files.
The figures in the cases run from -52 (small) to +25 (fullscale), with 0x80
in both gammas of zero.

Not checked
-----------

* We did not run coverage, mutants or gatesim on the patched copy.
* No case reaches the ends of the figure range (-60, +27), a 42-bit G, or a
  zero gamma after a non-zero one.
* With the engine running, the bench does not aim at the two cycles between
  the status word and the convergence word. It checks them only when a poll
  happens to land there (6 times in workload seed 1).
* The bench does not check the status word's count between an accepted START
  and the engine taking it, because the specification does not give it.
* In ``held_responses`` the pointer offsets of the rounds are now 0, 4 and 8
  words, which are multiples of the reply length. The READ replies still move
  the alignment.
* The bench runs of the ECO took 41.2 s in one signoff run, just over the
  40 s budget, while the machine was also carrying other work. The release
  took 36.2 s.
