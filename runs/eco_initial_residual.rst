Initial residual rounding
=========================

The specification forms the initial residual with one rounding after the
full-width subtraction, R0(n) = sat16(rne(B(n) 2^16 - V(n), 16)), and the
model does the same. The RTL of release 1.1 rounded V alone in the scalar
unit's forward rounding and subtracted in the vector unit's pack stage,
R0 = sat16(B - rne(V, 16)). The two differ by one on every tie
(V mod 2^16 = 2^15) where B is odd, because rounding half to even is
symmetric under negation but not under adding an odd integer. Random
captures rarely meet such ties, but every run that starts from non-zero
coefficients can.

Mend
----

The change joins ECO 1 (eco/rtl.patch, one copy of the RTL with both
changes). The first forward rounding stage marks a tie in bit 24 of its
shifted value, which at initialisation only repeats the sign because
|V| < 2^39; the tie is a zero test of the low 15 bits of the sum with bit 15
set, on the fixed shift of initialisation. The second stage sign-extends
from bit 23 at initialisation and sends a tie to the neighbour with the
parity of B, taken from the input of the reference hold register's bottom
sample (the sample that meets the rounded value in the pack stage). That
parity arrives late from the reference macro, so it only selects between
the nearest and the odd result, in a module of its own
(``dpd_round_select``) that the hierarchical synthesis keeps; fed into the
adder's carry it missed setup by 241 ps on the unrouted ECO placement
(``eco_functional.rst``, Attempt 8). No flop, port or pipeline stage is added,
so the forward latency stays 21 cycles and the iteration 4,205 cycles
(`make eco-function`, figures below).

Other narrowings were read against the specification's formulas in
doc/plan.rst (Algorithm): the powers P2 to P5, Q in an iteration, R'
(product rounded before the subtraction, as specified), S, the divider's
mantissa, W (product rounded before the addition, as specified), and Y and P
(Y formed at full width, then rounded once). Each RTL narrowing sits where
the specification puts its rounding, so the initial residual was the only
place of this kind. The claim in the basis generator that no monitor code
gives a tie in P3 or P5 was recomputed over all 4,096 codes with the
specification's formulas (0 ties each).

New test
--------

The model writes a case `tie` (eco/model.patch): one x lane on delay 0 from
W_0 = 4,096, one iteration, references random in -8,192 to 8,191, monitor
codes random in -256 to 255, even where positive and odd where negative, so
that every sample of R0 is a tie and the one-off errors add up in the
gradient. The bench runs it in its `cases` run (eco/bench.patch, with the
generated files) and checks the coefficients and the convergence word
bit-exact against the model.

On ECO 1 without the mend (scratch Verilator build with the sign-off
command's compile line):

    BENCH FAIL cases/tie at 210468.240 ns: convergence figure of tie iteration 1 expected 0xe2, got 0xe7 (word 0x000001e7)
    BENCH FAIL cases/tie at 210468.240 ns: tie: convergence word after the run: expected 482 (0x1e2), got 487 (0x1e7)
    BENCH FAIL cases/tie at 210529.040 ns: tie: tie block 1 lane 0 expected 0xfffb4, got 0xfffc0
    BENCH FAIL: 3 check(s) failed

Every other case and run passed on that RTL, so the bench missed the fault
before. With the mend, `make eco-function`:

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        14 of 14 items passed, 77 s

with `bench_iteration_cycles` 4,205, forward latency 21 cycles and
`rtl_simulation_s` 35.9 s (limit 40 s, measured beside an 8-thread layout
run). A scratch build at LANES = 16 with the case regenerated at 16 lanes
failed in the same three checks without the mend and passed with it; it
needs a bench parameter that the locked bench does not have, so it is not
part of the bench.

Not covered: ties in the rounding of the forward product inside an
iteration are not aimed at by this case (that rounding has no subtraction
behind it).

Layout
------

The mend is routed with ECO 1 on the release 1.1 base (``eco_functional.rst``,
Attempts 8 and 9). On attempt 8 gatesim failed the ``tie`` case on the
final netlist (``expected 0xe2, got 0xe7``) through a false match in the
netlist derivation, which is mended. Attempt 9's sign-off printed
``SIGNOFF OPEN wacke_dpd_eco (not signed off): 28 passed; open: goals``:
equivalence with the patched RTL and gatesim (20 of 20, the ``tie`` case in
the ``cases`` runs) pass, with 4,205 cycles an iteration; only the listed
``cells_added`` and ``nets_rerouted`` goals are open.
