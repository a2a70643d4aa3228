Wacke-DPD block specification
=============================

Wacke-DPD identifies the transmit predistortion coefficients of one tributary
at a time. It captures a 2,048-sample block of the signal sent to the DAC (the
reference) and of the optical monitor, then fits a real-valued memory
polynomial to the two captures by conjugate-gradient least squares (CGLS).
While the engine iterates on one capture set, the next tributary is captured
into the other. The four transmit tributaries (XI, XQ, YI, YQ) share the one
engine in turn.

The block is hardened flat on ASAP7 at 1.0625 GHz (941 ps) with six
``fakeram_256x128`` macros. The top module and the only level is ``wacke_dpd``.
Ports, packets and registers are specified in the interface document
(``doc/interface.rst``); this document covers the function, the number formats,
the pipelines, the memories, clocking and the floorplan.

Algorithm
---------

The basis matrix A has one column per lane. Lane k holds

    phi_k(n) = x(n - d_k) ^ o_k

where x is the monitor sample, the order o_k is 1, 3 or 5 (or the lane is
off) and the delay d_k is 0 to 15 samples. The target b is the reference
capture. The engine minimises |b - A w| over the coefficient vector w by CGLS
and never forms A^T A. All indexing is circular over the 2,048 samples,
because the training pattern is periodic and its period divides the block.

We use the usual CGLS names: w (the coefficients, called x in the registers),
r the residual, s = A^T r, p the search direction, q = A p, gamma = |s|^2.

Initialisation (not counted as an iteration):

1. r0 = b - A w0, one forward pass with w0 in place of p.
2. s0 = A^T r0, one adjoint pass. gamma0 = |s0|^2, p0 = s0.

Each iteration:

1. Forward pass: q = A p, and |q|^2.
2. alpha = gamma / |q|^2.
3. Adjoint pass: r' = r - alpha q, written back, and s' = A^T r'.
4. gamma' = |s'|^2.
5. beta = gamma' / gamma. w = w + alpha p (old p). p = s' + beta p.
   gamma = gamma'.

The number of iterations after initialisation is a setup field (ten by
default).

Number formats
--------------

Every value is an integer mantissa. A value written ``M * 2^E`` has the
mantissa M and the exponent E. Fixed-point values have a constant exponent.
Block floating point follows Gustafsson, Numerical Representations lecture,
section on block floating point. Guard bits and saturation on write-back
follow the same lecture, section on overflow handling.

.. list-table::
   :header-rows: 1

   * - quantity
     - mantissa
     - exponent
   * - reference sample b
     - 16-bit two's complement B
     - -15
   * - monitor code c
     - 12-bit two's complement
     - (ADC code)
   * - monitor value x
     - 16-bit X = (2c + 1) * 8
     - -15
   * - basis term phi
     - 16-bit
     - -15
   * - residual r
     - 16-bit R
     - -15
   * - coefficient w
     - 20-bit W
     - -16
   * - adjoint accumulator
     - 48-bit
     - -30
   * - s, p
     - 20-bit, one shared exponent per vector
     - E_s, E_p (block exponents)
   * - forward product q
     - 16-bit Q
     - E_q
   * - gamma, \|q\|^2
     - 48-bit, exact
     - 2 E_s, 2 E_q
   * - alpha, beta
     - 20-bit, positive
     - E_a, E_b
   * - exponents
     - 10-bit two's complement
     -

The monitor value (2c + 1) * 8 carries the ADC's implicit half LSB exactly and
never reaches full scale (at most 32,760 in magnitude).

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every narrowing rounds half to even (convergent rounding, Menard et al.,
Quantization Mode Opportunities in Fixed-Point System Design, section 3.1.3),
because the recursive updates must stay unbiased. We write
``rne(v, k)`` for v / 2^k rounded to the nearest integer, ties to even, for
k >= 0. Because this rounding is symmetric, rne(-v, k) = -rne(v, k).
``sat16`` and ``sat20`` clamp to the two's complement range of 16 and 20 bits.
Sums and products inside a pass are exact: they carry guard bits and are
saturated only where a value is written back.

Powers
~~~~~~

With X the monitor value:

* P1 = X
* P2 = rne(X * X, 15)
* P3 = rne(P2 * X, 15)
* P4 = rne(P2 * P2, 15)
* P5 = rne(P4 * X, 15)

No power reaches 2^15 in magnitude, so none saturates. The basis term of lane
k for sample n is P_o(n - d_k) with o the lane's order, or 0 for a lane that
is off.

Forward pass
~~~~~~~~~~~~

For every sample the lanes multiply their basis term by the lane operand and
the adder tree sums the twelve products exactly:

    V(n) = sum over k of Phi_k(n) * Op_k

The operand is W_k at initialisation and P_k in an iteration. |V| stays below
2^39.

At initialisation the residual is formed with one rounding after the
full-width subtraction:

    R0(n) = sat16(rne(B(n) * 2^16 - V(n), 16))

In an iteration the product is scaled by a shift fixed before the pass from
the p vector:

    QSH = bitlen(sum over k of |P_k|)

    Q(n) = rne(V(n), QSH),  E_q = E_p - 15 + QSH

where bitlen(v) is the number of bits of v without its sign (bitlen(0) = 0).
Because |Phi| < 2^15, |Q| stays below 2^15 and Q never saturates. Each Q(n) is
written to the product macro and squared on the same rounded value:

    QQ = sum over n of Q(n)^2   (exact, below 2^42)

Adjoint pass
~~~~~~~~~~~~

In an iteration the residual is updated with the scaled alpha (A_m, E_a):

    SR = -(E_a + E_q + 15)
    R'(n) = sat16(R(n) - rne(A_m * Q(n), SR))

R'(n) is written back to the residual macro and broadcast to every lane. At
initialisation the lanes take R0(n) as it is read. Each lane accumulates

    ACC_k = sum over n of Phi_k(n) * R'(n)

exactly in 48 bits (below 2^41.6 for any input).

Normalisation of s
~~~~~~~~~~~~~~~~~~

The shared exponent of s comes from the largest accumulator. With
``m_k = ACC_k`` for ACC_k >= 0 and ``m_k = -ACC_k - 1`` otherwise (the
accumulator with its sign bits inverted):

    L = bitlen(m_0 OR m_1 OR ... OR m_(LANES-1))
    SH_s = max(0, L - 19)
    S_k = sat20(rne(ACC_k, SH_s)),  E_s = SH_s - 30

The OR has the bit length of the largest m_k, so the mantissas lie in the
20-bit range before rounding. sat20 only catches a rounding carry into 2^19.

    G = sum over k of S_k^2   (exact), exponent 2 E_s

Divider
~~~~~~~

alpha = G / QQ and beta = G' / G use one divider. For a dividend N and a
divisor D, both non-negative 48-bit integers with exponents E_N and E_D:

* D = 0: the result is mantissa 0, and the zero-divisor status flag is set.
* N = 0: the result is mantissa 0.
* Otherwise, with ln = bitlen(N) and ld = bitlen(D), both operands are
  normalised to N' = N * 2^(48 - ln) and D' = D * 2^(48 - ld). The divider
  forms 20 quotient bits q = floor(N' * 2^19 / D') (2^18 <= q < 2^20) and the
  remainder. The mantissa is q / 2 rounded half to even with the remainder as
  the sticky bit, and a carry into 2^19 is held at 2^19 - 1. The exponent is
  ln - ld - 18 + E_N - E_D.

The mantissa of a non-zero result lies between 2^17 and 2^19 - 1.

Range check and shift clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each use of alpha or beta applies a right shift computed from the exponents
(SR, SX and SB in this section). The divider computes these shifts once its
exponent is known, before the updates begin. A shift below 0 would need a left
shift, which means the scalar is out of the datapath's range: the shift is
clamped to 0 (the largest step the datapath can apply) and the out-of-range
status flag is set. A shift above 47 is clamped to 47, which gives the same
rounded result, since no product it applies to reaches 2^40. A scalar with
mantissa 0 applies nothing, so its shifts are only clamped and never set the
flag.

Coefficient and direction updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The coefficient update uses alpha and the old p, one lane per cycle on the
shared 20 x 20 multiplier:

    SX = -(E_a + E_p + 16)
    W_k = sat20(W_k + rne(A_m * P_k, SX))

The new direction gets its own exponent, chosen from the unrounded sums. In a
first pass over the lanes the sums are formed with 8 guard bits below the
least significant bit of s':

    SB = -(E_b + E_p - E_s' + 8)
    Y_k = S'_k * 2^8 + rne(B_m * P_k, SB)     (below 2^40)

and the exponent follows from all Y_k as for s:

    L = bitlen(OR of the Y_k with their sign bits inverted)
    SH_p = max(0, L - 19)

A second pass forms Y_k again and writes

    P_k = sat20(rne(Y_k, SH_p)),  E_p = E_s' - 8 + SH_p

With the zero-divisor rule (beta = 0) the new p is s' exactly. The first pass
costs LANES + 4 cycles, which the iteration's margin covers.

Status flags
~~~~~~~~~~~~

* saturation: a sat16 or sat20 on R0, R' or W clipped a value;
* out of range: a shift clamp below 0 was taken;
* zero divisor: a divide met D = 0.

The flags are sticky and are cleared by reading STATUS.

Training fixtures and convergence
---------------------------------

The model makes its own training fixtures. Each tributary's reference is a
periodic pattern of 24 tones with whole periods in the 2,048-sample block,
scaled to a peak of 23,000. The monitor is that pattern through a compressing
amplifier with two taps of memory (third- and fifth-order terms), a little
uniform noise, a loop delay of 20 to 23 samples and a 12-bit mid-rise ADC.
The fit uses a monitor offset of 3 words and twelve lanes: x at delays 1 to 5,
x^3 at delays 2 to 5 and x^5 at delays 2 to 4.

The table gives the relative residual |b - A w| / |b| after the last
iteration, for the bit-exact model and for CGLS in double precision from the
same start (``python3 model/dpd_model.py``, which also writes the cases in
``tests/cases/``; each case's ``.info.txt`` keeps the figures).

.. list-table::
   :header-rows: 1

   * - case
     - start
     - iterations
     - fixed point
     - floating point
   * - train (tributary 0)
     - cold
     - 10
     - 0.00541
     - 0.00212
   * - warm (tributary 1)
     - warm, from train
     - 10
     - 0.00414
     - 0.00117
   * - trib0 to trib3
     - cold
     - 3
     - 0.0102 to 0.0534
     - equal to fixed point
   * - twolane (tributary 3)
     - cold
     - 4
     - 0.02047
     - 0.02047

The delayed copies of a band-limited pattern make A badly conditioned, so
CGLS converges slowly after the third iteration. From there the fixed-point
fit follows the floating-point one to within one iteration until iteration 7,
then settles near 0.54%. We expect the floor to come from the 16-bit
residual, whose rounding noise (about 1% of the residual at that level) enters
every later adjoint pass; this has not been isolated by a committed run. A
warm start from another tributary's coefficients reaches
0.41% in the same ten iterations.

Clocks and resets
-----------------

The block has two clocks, ``clk`` (941 ps) and ``mgmt_clk`` (3.2 ns), with no
phase relation. Only the management halves of the two packet buffers and the
link's reset handshake run on ``mgmt_clk``. The capture writer, the packet
decoder, the core halves of the packet buffers, the pass-enable register and
every macro run on the free-running ``clk``, except the capture write port
and the core buffer's storage, which are gated from it for a write. The engine
runs on clocks gated from ``clk`` by the pass enable. Both clocks must run while either reset is
asserted.

Synchronisers
~~~~~~~~~~~~~

Every crossing goes through a two-flop ``dpd_sync`` whose first stage is driven
straight from a flop of the launching clock. Packet words themselves are not
synchronised. A word is read from the buffer's register array only after its
Gray-coded write pointer has crossed, so it has been stable for at least two
edges of the reading clock.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - instance
   * - ``rst_n``
     - pin
     - ``clk``
     - ``u_core_reset``, gives ``core_rst``
   * - ``mgmt_rst_n``
     - pin
     - ``mgmt_clk``
     - ``u_mgmt_reset``, gives ``mgmt_rst``
   * - ``core_rst``
     - ``clk``
     - ``mgmt_clk``
     - ``u_link/u_core_reset_sync``
   * - link reset request
     - ``mgmt_clk``
     - ``clk``
     - ``u_link/u_request_sync``, gives ``link_rst``
   * - ``link_rst`` (acknowledge)
     - ``clk``
     - ``mgmt_clk``
     - ``u_link/u_ack_sync``
   * - request buffer pointers
     - both ways
     -
     - ``u_link/u_request/u_write_pointer_sync``, ``u_read_pointer_sync``
   * - response buffer pointers
     - both ways
     -
     - ``u_link/u_response/u_write_pointer_sync``, ``u_read_pointer_sync``

Every path between the two clocks ends on a synchroniser's first stage or on
a register that takes a buffer word. The constraints must give each of them a
datapath-only maximum delay of 941 ps rather than a false path, because the
bits of a Gray pointer must arrive within one period of each other and a
buffer word must settle before its pointer has crossed.

Internal resets
~~~~~~~~~~~~~~~

Both reset pins are active low and asynchronous. ASAP7 scan flops have no
asynchronous reset, so each pin is synchronised in its own domain by a
``dpd_reset_sync`` into a synchronous, active-high reset (``core_rst``,
``mgmt_rst``) that is asserted within three edges of the domain's clock after
the pin falls. Until then the domain's outputs are undefined, which matters
only at power-up. Control registers (valid bits, state machines, counters)
take the reset. Datapath registers have none.

Every engine clock gate has the enable ``pass_enable_q | core_rst``. The x, p
and s registers each have their own gate, whose enable is
``pass_enable_q | coef_write | core_rst`` ANDed with the register's write
condition (see Register clock gates under RTL freeze). A frozen engine
therefore still gets clock edges while ``core_rst`` is high and is reset like
the rest of the core. This OR, and the AND for the vectors, are the only gates
between the pass-enable register and the clock gates. ``pass_enable_q`` resets
to 1.

The capture writer applies ``core_rst`` to ``ref_ready`` and ``mon_ready`` at
once, but to its own set state two cycles later. The input stage samples the
tap without a qualifier, and the delay lets the writer use a sampled word
exactly when ``mon_ready`` was high at the edge that took it.

Link reset handshake
~~~~~~~~~~~~~~~~~~~~

The packet link is the two buffers and the decoder's parse state. Either
domain's reset must reset all of it, yet the port ``pkt_in`` must close before
any part behind it enters reset. ``dpd_link`` does this with a four-phase
handshake:

* In the management domain, ``mgmt_rst`` or the synchronised ``core_rst``
  raises the request and closes the port in the same edge
  (``pkt_in_ready`` and ``pkt_out_valid`` low).
* The request reaches the core as ``link_rst``. It resets the core halves of
  the buffers and the decoder's parse state, which drops any freeze request.
* ``link_rst`` returns to the management domain as the acknowledge, which
  resets the management halves of the buffers.
* The request falls one ``mgmt_clk`` cycle after the acknowledge is seen and
  both resets are low. ``link_rst`` then falls, and the port opens on the edge
  after the acknowledge is seen low.

The request rises again only after the previous acknowledge has cleared, so a
new reset that arrives during the release still runs the whole handshake. The
core halves leave reset before the management halves, and the one-cycle hold
of the request makes sure that they never see a management pointer from
before the reset. While ``core_rst`` is high and ``link_rst`` is not yet, the
decoder stops where it is and takes no word, and the words still in the
request buffer are flushed when ``link_rst`` follows.

What each reset does
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - ``rst_n`` alone
     - ``mgmt_rst_n`` alone
   * - capture writer
     - reset: set 0 is the capture set, neither set complete
     - runs on
   * - engine and coefficients
     - reset, W = 0
     - runs on
   * - setup, run bit, status, pass enable
     - reset values (run = 1, pass enable = 1, iterations 10)
     - kept
   * - packet buffers
     - flushed
     - flushed
   * - decoder parse state
     - reset, freeze released
     - reset, freeze released
   * - ``ref_ready``, ``mon_ready``
     - low
     - unchanged
   * - ``pkt_in_ready``, ``pkt_out_valid``
     - low
     - low

After either reset the decoder waits for a header. Every word before it is
dropped and sets the dropped-packet flag, so the tail of a packet that a reset
split is never decoded. A response that was leaving through ``pkt_out`` ends
without its remaining words, and the host skips to the next word with bit 31
set. A mid-run reset of the management domain lets the engine finish its run.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low until the whole link is in reset and the handshake
is acknowledged. We count every two-flop synchroniser as up to three edges of
its clock, to allow for the wait for the first edge and one metastable edge.
With Tc = 0.941 ns and Tm = 3.2 ns:

.. list-table::
   :header-rows: 1

   * - step
     - ``rst_n``
     - ``mgmt_rst_n``
   * - pin to synchronous reset
     - 3 Tc
     - 3 Tm
   * - core reset into ``mgmt_clk``
     - 3 Tm
     -
   * - request and port closed
     - 1 Tm
     - 1 Tm
   * - request into ``clk`` (``link_rst``)
     - 3 Tc
     - 3 Tc
   * - core halves and parse state reset
     - 1 Tc
     - 1 Tc
   * - acknowledge into ``mgmt_clk``
     - 3 Tm
     - 3 Tm
   * - management halves reset
     - 1 Tm
     - 1 Tm
   * - total
     - 7 Tc + 8 Tm = 32.2 ns
     - 4 Tc + 8 Tm = 29.4 ns

The other pipelines that a core reset must clear are shorter. The capture
input stage and the two-cycle set-state delay take 3 Tc, and one gated edge
resets the engine.

Both resets must therefore be held low for at least 40 ns (43 cycles of
``clk``, 13 cycles of ``mgmt_clk``). This covers the 32.2 ns above with margin for clock uncertainty and skew between
pin and clock. A shorter pulse that the synchroniser catches still completes
the handshake, but the link can then enter reset after the pin has risen, so
a freeze can outlast the reset and words sent just after it can be flushed.

After the later of the two pins rises, ``mon_ready`` and ``ref_ready`` return
within 4 Tc (3.8 ns) of ``rst_n``. ``pkt_in_ready`` returns within
6 Tc + 8 Tm = 31.2 ns after ``rst_n`` and within 3 Tc + 8 Tm = 28.4 ns after
``mgmt_rst_n``. A host that raises ``pkt_in_valid`` in the first cycle after
a reset only waits for ``pkt_in_ready``.

Pipelines
---------

Every pass reads one monitor word per eight-cycle frame. A pass starts with
the two history words (monitor words 254 and 255 after the offset), which
only fill the delay line, and then reads words 0 to 255. The monitor read of
frame f is in pass cycle 8f + 1, so word j is read in cycle 8j + 17. All
latencies below are in enabled cycles and are fixed, so the sequencer derives
every macro access and unit strobe from its pass and tail counters.

Forward path
~~~~~~~~~~~~

The table follows the last sample of a word, from the monitor read in cycle
X to the write of the product word (or of the residual word at
initialisation) that holds it.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - last sample ready in
   * - monitor macro read
     - 1
     - X + 1
   * - basis generator: word hold, powers, delay line, tap register
     - 6
     - X + 7 (sample 0)
   * - unpack of samples 1 to 7, one per cycle
     - 7
     - X + 14
   * - lane multiply
     - 2
     - X + 16
   * - adder tree
     - 2
     - X + 18
   * - rounding by QSH or 16: shift with sticky bit, then increment
     - 2
     - X + 20
   * - pack register, written in the next cycle
     - 1
     - X + 21

The forward latency is therefore 21 cycles against the limit of 24. The
sequencer measures it on the last word of each forward pass and reports it in
the timing word, and an assertion in the sequencer stops a simulation above
24.

At initialisation the pack stage forms R0 = sat16(B - Q) with Q = rne(V, 16),
except that a tie (V mod 2^16 = 2^15) goes to the neighbour with the parity
of B. B - Q is then even on a tie, as rne(B 2^16 - V, 16) is, and equals it
on every other sample, so R0 carries the single rounding after the full-width
subtraction. The first rounding stage marks a tie in bit 24 of its shifted
value, which only repeats the sign at initialisation because |V| < 2^39. The
second stage breaks the tie with the parity of the reference sample that is
entering the bottom of the hold register. The reference word is read in
X + 11 and shifts through its hold register so that sample i meets the
rounded value of sample i.

The |q|^2 squarer takes the rounded Q from the same register as the pack
stage. It is a two-stage multiplier, and the accumulator adds each square one
cycle later, so QQ is final 3 cycles after the last Q.

Adjoint fill
~~~~~~~~~~~~

The product word is read in the same cycle as the monitor word of the same
samples, and the residual word three cycles later, so that each reaches the
bottom of its hold register when the residual update needs it. The lanes
take R'(n) in the same cycle as phi(n).

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - sample 0 ready in (product read in P)
   * - product macro read
     - 1
     - P + 1
   * - hold register, one sample per cycle from the bottom
     - 1
     - P + 2
   * - A_m Q, carry-save tree
     - 1
     - P + 3
   * - A_m Q, carry-propagate add
     - 1
     - P + 4
   * - shift by SR with round and sticky bits, clamped to 18 bits
     - 1
     - P + 5
   * - R - rounded product, sat16 (residual word read in P + 3)
     - 1
     - P + 6
   * - broadcast register to the lanes
     - 1
     - P + 7

The pack register takes R' from the P + 6 stage, so the residual word is
written back in P + 14, and the lanes hold their final accumulators 2 cycles
after the last sample. At initialisation the step register is zero and the
product macro is not read, so the lanes take R0 unchanged and nothing is
written back.

Macro slots
~~~~~~~~~~~

In steady state each macro sees at most one access per frame in the slots
below, counted as pass cycle mod 8. Reads and writes of the residual macro
fall in different slots in both passes. A frozen port repeats its last read
and leaves these slots as they are, because every access is issued only on an
enabled edge.

.. list-table::
   :header-rows: 1

   * - slot
     - forward pass at initialisation
     - forward pass in an iteration
     - adjoint pass
   * - 1
     - monitor read
     - monitor read
     - monitor read, product read (iteration only)
   * - 4
     - reference read
     -
     - residual read
   * - 6
     - residual write (R0)
     - product write (Q)
     -
   * - 7
     -
     -
     - residual write-back (iteration only)

Lane-serial pipelines
~~~~~~~~~~~~~~~~~~~~~

After the adjoint pass the vector unit works on one lane per cycle. The
rounding of s registers the OR of the inverted accumulators at the end of the
cycle in which they are final (a) and SH_s one cycle later, then runs per lane a
multiplexer stage, a shift stage and an increment with saturation, so S_k is
written in a + 3 + k. The shared 20 x 20 multiplier has an operand register,
the carry-save and carry-propagate halves, a shift stage (SX or SB) and an
add stage. The add stage writes W_k for the coefficient update or forms Y_k
for the direction. In the second direction pass Y_k goes through a shift by
SH_p and an increment with saturation before P_k is written.

Iteration schedule
------------------

An iteration runs from the start of its forward pass (F) to the start of the
next one. The table gives the phases at LANES = 12 in the order the sequencer
starts them.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles
     - notes
   * - forward pass, to the final QQ
     - 2,080
     - 16 history cycles, 2,048 samples, 16 cycles of fill and squarer
   * - alpha divide
     - 23
     - overlaps the adjoint history reads and residual fill from F + 2,084
   * - adjoint pass from F + 2,084, to the final accumulators (a)
     - 2,073
     - 16 history cycles, 2,048 samples, 9 cycles of fill and lane add
   * - s rounding and gamma'
     - 18
     - S_k written at the end of a + 3 + k, gamma' final in a + 18
   * - beta divide
     - 23
     - W_k written at the end of a + 19 + k, inside the divide
   * - direction exponent pass
     - 18
     - Y_k in a + 46 + k, SH_p ready in a + 59
   * - direction write pass
     - 18
     - P_k written at the end of a + 60 + k, QSH ready in a + 75
   * - next forward pass
     -
     - starts in a + 48, so that phi(0) meets the final P in a + 72

The iteration takes 2,084 + 2,073 + 48 = 4,205 cycles, which leaves 95
cycles to the limit of 4,300. The cycles after a + 48 run under the next
forward pass, which is still reading history words and filling its
pipeline. The pass length does not depend on LANES, and only the tail, with
its three lane-serial passes, grows with it.

Scalars and exponents are ready before they are used:

* alpha leaves the divider in F + 2,103, the cycle the first residual product
  is formed, and SR and SX are ready from F + 2,083;
* SB is ready in a + 21, before the first direction product is shifted;
* QSH and E_q of the next iteration are ready in a + 75, one cycle before the
  first forward sum of the next pass arrives (a + 76).

The initialisation runs the forward pass with W (copied into the p registers
when the run starts), then the adjoint pass without a step, then the rounding
of s, which also writes P = S and sets E_p = E_s. Its first iteration starts
in the cycle the accumulators are final. In the last iteration the run ends
once W is written (a + 31), after the beta divide has set its flags, and the
direction update is skipped.

The timing word reports the longest iteration as the number of enabled cycles
between two coefficient updates, and for the first iteration from the start
of its forward pass. The first iteration counts 4,188 cycles, so a run of one
iteration reports 4,188. Every later iteration counts the 4,205 cycles above,
which a run of two or more iterations reports. The iteration grows by 3
cycles and the first iteration by 2 for each lane above 12.

Memories
--------

All six macros are ``fakeram_256x128`` (16.72 x 84 um, one read-write port,
every pin on the west edge on M4, typical Liberty only). Figures that rest on
them are estimates.

.. list-table::
   :header-rows: 1

   * - instance
     - contents
   * - ``u_ref_ram0``, ``u_ref_ram1``
     - reference capture of set 0 and 1, eight 16-bit samples a word
   * - ``u_mon_ram0``, ``u_mon_ram1``
     - monitor capture of set 0 and 1, eight 12-bit codes in bits 95:0, bits
       127:96 written as zero
   * - ``u_residual_ram``
     - residual R, eight 16-bit samples a word
   * - ``u_product_ram``
     - forward product Q, eight 16-bit samples a word

The capture writer owns the port of the capture set's two macros and the
engine owns the other four. The selection changes only at an accepted START,
while the engine is idle. Every macro runs on the free-running ``clk``. While
the engine is frozen, each engine-side port repeats its last read (chip
enable high, write enable low, last read address), so the read data stays
valid until the gated hold register takes it on the next enabled edge. The
kit's behavioural model ORs a write into the old word, so simulation uses the
project's own model (``tb/models/fakeram_256x128.v``), which overwrites.

Pass enable and clock gating
----------------------------

``pass_enable_q`` in ``dpd_packet`` is a single register, reset to 1. Its
next value is (run AND NOT vector access) OR step. It drives the enable of
every engine clock gate through one OR with the core reset, so that frozen
units still take their reset (the vector gates add one AND with their write
condition):

* one gate per lane and one for the adder tree (13 at 12 lanes);
* one each for the basis generator, the scalar unit with the divider, the
  sequencer and the vector pipeline;
* one each for the x, p and s registers, whose enable is the pass enable,
  or the decoder's coefficient write strobe, or the core reset, ANDed with
  the condition under which that vector can be written in the cycle.
  Writes are accepted only while the engine is idle, so the strobe never
  meets an update in flight.

The gates are ``ICGx1`` cells behind ``dpd_clock_gate``, with ``scan_en`` as
the test enable. The capture writer, the packet decoder and the link run on
ungated clocks, except the storage of each packet buffer and the capture
write port, which have gates of their own that open only for a write (see
Register clock gates under RTL freeze). The enable path is one register to
the gates and to the engine-side macro port multiplexers, with no pipeline,
so it must close in one cycle in both modes. Its slack is measured by
``make pass-enable`` on each routed build.

Size
----

The requirements estimate about 52,000 standard cells at 12 lanes and accept
10 to 16 lanes after trial synthesis. No lane count in that range comes near
the estimate: the first synthesis gave 75,038 cells at 10 lanes, 83,576 at 12
and 102,680 at 16, and the part that does not scale with the lanes (delay
lines, powers, scalar unit, divider, packet link and capture) is about 31,000
cells by itself (``runs/lanes.rst``). We therefore keep the 12 lanes that the
function needs, one per basis term, and take the first synthesis at 12 lanes,
about 84,000 cells, as the planned size. Cell counts in the records are held
against that figure.

Floorplan
---------

The first synthesis gave 10,243 um2 of cells, against the 8,000 um2 the
outline was first sized for. With the scan flops (547 um2 more than plain
flops), taps (about 160 um2) and macros (8,427 um2), 54% utilisation needs
35,600 um2. At 3:2 this is 231.1 x 154.1 um, rounded up to whole rows so the
macro row sits on the M4 pitch:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 233.28 x 155.52 um (36,280 um2), 576 rows
   * - die
     - 235.44 x 157.68 um, a 1.08 um margin for the edge rails' via stacks
   * - utilisation at floorplan
     - 53.5% (cells, taps and macros)

The macros stand upright in one row flush with the north edge, in
back-to-back pairs. The west macro of each pair is mirrored (MY), so both pin
edges face a 14 um channel that holds the hold and write-data registers of
both macros. Each macro has a 2 um halo.

.. list-table::
   :header-rows: 1

   * - x (um)
     - content
   * - 0 to 14
     - reference input column
   * - 16 to 63.44
     - reference pair
   * - 65.44 to 83
     - gap for ``clk``, ``mgmt_clk`` and the resets
   * - 85 to 132.44
     - monitor pair
   * - 134.44 to 183.84
     - gap for the packet port
   * - 185.84 to 233.28
     - residual and product pair, flush with the north-east corner

Pins: reference tap and ``ref_ready`` on the west edge, monitor on the west
half of the south edge, packet port, clocks and resets on the north edge in
the gaps, scan on the east edge below the macros. Signals route on M2 to M7.

The standard cells take the 71.5 um band below the macros and the gaps
between the pairs. The band alone is too small: at the placement density of
62%, the 10,755 um2 of cells and taps placed in the release build need about
17,300 um2, and the band has 16,700.

No unit has a region or a fence, so the placer sets every unit by its
connections and its timing. In the release build the units came out as
below. The figures are cell centres from the core's south-west corner on the
final database, as printed by ``make layout-picture``, which also draws
``runs/layout.png``. Repair buffers and the clock tree are left out.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - median x, y (um)
     - middle 90% in x (um)
     - middle 90% in y (um)
   * - capture writer
     - 1,006
     - 35, 99
     - 3 to 104
     - 2 to 149
   * - basis generator
     - 13,140
     - 39, 44
     - 6 to 78
     - 21 to 71
   * - adder tree
     - 2,096
     - 178, 73
     - 143 to 195
     - 62 to 83
   * - lanes 1, 7, 8, 11
     - 2,476 each
     - 171, 123 / 147, 121 / 149, 98 / 172, 99
     - 136 to 182
     - 86 to 133
   * - lanes 5, 6, 9, 10
     - 2,476 each
     - 164, 45 / 139, 56 / 190, 48 / 217, 54
     - 122 to 230
     - 36 to 64
   * - lanes 0, 2, 3, 4
     - 2,476 each
     - 79, 82 / 92, 67 / 79, 101 / 109, 58
     - 67 to 156
     - 51 to 116
   * - scalar unit
     - 8,270
     - 155, 14
     - 100 to 209
     - 3 to 70
   * - vector unit
     - 13,596
     - 167, 35
     - 91 to 216
     - 18 to 94
   * - sequencer
     - 1,247
     - 107, 113
     - 79 to 141
     - 32 to 147
   * - packet decoder and link
     - 5,606
     - 142, 140
     - 58 to 178
     - 43 to 152

The release 1.0 build's picture (``runs/layout.png``) shows the same
arrangement: the basis generator in the south-west under the reference
pair, the lanes around the adder tree, the vector and scalar units along the
south. The table's figures were not measured again on that build.

We had meant to put the basis generator under the monitor pair and the
lanes in two rows of six. Placement met timing without that (run place 3,
+22.8 ps), so we kept the placer's arrangement and added no fences. What the
placer did, and why:

* Each lane exchanges 120 bits with the adder tree, the scalar unit and the
  vector unit (product, accumulator, operand and residual), 16 bits with the
  basis generator, and nothing with the other lanes. The lanes therefore
  cluster around the tree rather than in rows, most of them in about
  22 x 22 um: four in the packet gap above the tree, four south and east of
  it, and four to the west, of which lanes 0 and 3 reach into the clock gap.
* The basis generator reads one 96-bit monitor word a frame and sends a
  16-bit term to each lane. The placer kept the lanes with the tree, scalar
  and vector units and moved the basis generator to the south-west, under
  the reference pair, where no other unit needs the band. The monitor word
  runs from the monitor pair's channel down to it.
* The vector unit reads and writes the residual and product pair and lies
  below it and along the south. The scalar unit runs along the south edge.
* The capture writer keeps its registers in the west column and in the pair
  channels, next to the pins and macros it serves. The packet decoder and
  link lie in the packet gap under their pins.
* ``pass_enable_q`` is placed in the monitor pair's channel (106, 101 um),
  about 75 um from the tree, not at the middle of the lanes. Its paths to the
  clock gates kept 70 ps of setup slack at SS in the release sign-off run
  (``runs/signoff.rst``).

RTL freeze
----------

The RTL is frozen at commit ``22470d5`` with 12 lanes, and the outline below
is fixed with it. It was derived from the first synthesis at 54% starting
utilisation, as above. The last change before the freeze gave the link's
reset request a value under the management reset, because the four-state
simulation of the netlist found ``pkt_in_ready`` and ``pkt_out_valid``
unknown after reset.

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - die
     - 235.44
     - 157.68
     - 37,124
   * - core
     - 233.28
     - 155.52
     - 36,280

A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The sign-off run of the frozen RTL's
release build called for three, made together before the next synthesis:

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - ``pkt_out_data`` and ``pkt_out_valid`` come from a ``mgmt_clk`` output
       register in the link, not straight from the response buffer's storage
     - port skew at the packet port and the max-delay bound it needed
   * - the active tap order and delay are held in the basis generator beside
       its tap multiplexers, loaded from the setup shadow after START
     - the worst setup path, from the decoder's active setup to the basis
       terms
   * - one Kogge-Stone adder and one carry-save reduction serve every unit
     - three copies of each; the netlist was shown equivalent before the
       other two changes (``runs/rtl_changes.rst``)

The outline stays as fixed above.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The workload power breakdown (register groups, and its clock-gating
candidates) showed register groups that are clocked in every cycle but
written in a few percent of them. Each now has a clock gate on the free clock
of its write domain, enabled by the condition under which the group can be
written in that cycle. Every enable is formed from registers, with one port
as noted below. An enable is timed at the gate's own clock pin, which the
tree reaches before the flops behind it, so its budget is the cycle less that
difference in insertion, the gate's setup time and the uncertainty. The
vector enables also pass a compare, an OR and an AND where the former shared
gate had one OR. The registers keep their own load conditions, so a gate only
removes clock edges.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - gate
     - enable
     - breakdown (mW)
   * - ``u_vector/x_vector``
     - 240
     - ``u_vector/u_x_gate`` on ``clk``
     - ``vector_enable & (core_rst | coef_write | x_write)``
     - 0.545
   * - ``u_vector/p_vector``
     - 240
     - ``u_vector/u_p_gate`` on ``clk``
     - ``vector_enable & (run_start | p_from_round | p_write)``
     - 0.534
   * - ``u_vector/s_vector``
     - 240
     - ``u_vector/u_s_gate`` on ``clk``
     - ``vector_enable & square_load``
     - 0.528
   * - ``u_link/u_response/memory_q``
     - 512
     - ``u_link/u_response/u_memory_gate`` on ``clk``
     - ``write_take``
     - 1.185
   * - ``u_link/u_request/memory_q``
     - 232
     - ``u_link/u_request/u_memory_gate`` on ``mgmt_clk``
     - ``write_take``
     - 0.163
   * - ``u_capture/cap_ref_wdata``, ``cap_mon_wdata``, ``cap_addr``
     - 232
     - ``u_capture/u_write_gate`` on ``clk``
     - ``write`` (the condition that sets ``cap_we``)
     - 1.853

The figures come from the breakdown of the release 1.0.1 sign-off power run.
They are the internal power plus clock share of each group, except for the
capture writer, where the candidate row takes the three registers together
and adds the buffer trees on their outputs. The breakdown puts the saving of
the six gates at 4.64 mW, before the cost of the gates themselves.

The vector gates replace the former shared gate of the three vectors.
``vector_enable`` is ``pass_enable_q | coef_write | core_rst`` as before, so
a frozen engine still cannot write a vector, while a coefficient write from
the packet port and the reset of x still get their edge. The vector gates
clock flops of the engine units and fall under the pass-enable rules. The
buffer and capture gates do not, because their registers are outside the
engine and keep running while it is frozen.

The buffer storage and the capture write registers have no reset. The
buffers' ``write_take`` is low while the write side is in reset, and
``write`` is low while the capture set state is in reset. The request
buffer's ``write_take`` contains ``pkt_in_valid``, so that gate's enable
starts at a port, and the port's 1,280 ps input delay counts from the mean
``mgmt_clk`` arrival at the registers, not from the gate. In scan shift
``scan_en`` opens every gate.

Power
-----

The grid has M1 and M2 followpin rails, 0.12 um M5 straps in the core at
5.4 um for each net with extra ones at the row ends beside the macros, M5
straps over the macros to their M4 supply pins, and an M8 and M9 mesh of
0.8 um straps at 21.6 um for each net. The block's supply
pins are the M9 straps. The static drop limit is 3% of the 0.7 V typical
supply on each net, with 3 mW added to each macro, and we aim at 2.3% or less
on the placed database, so that the routed build's moved cells keep margin.

Current density
~~~~~~~~~~~~~~~

The figures below come from the release build's sign-off power run (75.6 mW
on the workload) and the cell positions of its final database, read in the
``grid`` run (``runs/grid.rst``).

.. list-table::
   :header-rows: 1

   * - region
     - power (mW)
     - area (um2)
     - current density (uA/um2)
   * - six macros, with 3 mW added to each
     - 36.0
     - n/a
     - n/a
   * - engine band, rows below the macro row
     - 22.5
     - 16,213
     - 1.98
   * - three 10 um channels between the macros of a pair
     - 5.1
     - 2,520
     - 2.9, and 5.5 in the monitor pair's channel from 68 to 90 um
   * - wider gaps of the macro row
     - 12.1
     - n/a
     - n/a

Strap width and pitch
~~~~~~~~~~~~~~~~~~~~~

A strap that collects the current of a column of width w and is fed at both
ends, L apart, drops J w L^2 r / 8 at its middle, with J the current density
and r its resistance per um. With the kit's sheet resistances (M5 0.463, M8
and M9 0.401 ohm per square) and cuts (V2 and V3 17.2, V4 and V5 11.8, V6 and
V7 8.2 ohm), one net of the engine band at 1.98 uA/um2 drops:

* 2.4 mV on the M5 straps (3.86 ohm/um, w = 5.4 um, L = 21.6 um)
* 1.25 mV on the M8 straps (0.50 ohm/um, w = L = 21.6 um)
* 0.81 mV in the M5 to M8 stack, 0.23 mA through eight cuts on each of V5,
  V6 and V7
* 0.27 mV from a rail to M5 through single V2, V3 and V4 cuts, and 0.1 mV
  along the rails

The sum, 4.8 mV or 0.7%, leaves the band well inside the limit. Its peak in
the ``grid`` run was 7.4 mV on VSS, at a lane 5 clock buffer where the cells
draw more than the average. The band therefore keeps its pitch and width. A
narrower M5 pitch would take M5 and M3 tracks from the engine, whose routing
is crowded on M2 to M5, and wider M8 straps would trim only the 1.25 mV term.

The M5 term grows with the width of the column that one strap feeds. The
core pattern is blocked over each macro and its 2 um halo, so a row end
beside a macro could lie up to 5 um from the nearest strap of a net. In the
monitor pair's channel a single VSS strap fed the whole 10 um at 5.5 uA/um2,
which gives 12.4 mV on M5 alone. The release build's VSS drop of 21.9 mV
(3.13%) lay there, at a lane 3 clock buffer. Every row end beside a macro
therefore gets an extra strap of each net within 2.7 um (half the pitch for
one net), 11 straps in this floorplan. The widest column in that channel is
then 4.4 um, and its M5 term 5.5 mV.

Via stacks
~~~~~~~~~~

The M5 to M8 stack lands under a 0.8 um M8 strap, and the full array drew M6
pads 716 and 738 nm tall, over the deck's 640 nm limit for M6 width
(M6.W.2). The stack is held to eight rows of cuts at a 78 nm pitch, which
gives M6 pads of 578 and 600 nm and one cut more than the seven at the old
114 nm pitch. The 78 nm pitch keeps V5, V6 and V7 at 46 nm spacing (V6 and
V7 need 45 nm). The M8 to M9 vias keep the 114 nm pitch.

Static drop
~~~~~~~~~~~

Drop on the release build's final database with its grid rebuilt, at the
sign-off workload and sources (``grid`` run):

.. list-table::
   :header-rows: 1

   * - grid
     - VSS worst (mV)
     - VSS (%)
     - VDD worst (mV)
     - VDD (%)
   * - release grid
     - 21.9
     - 3.13
     - 12.2
     - 1.74
   * - extra straps and eight-row stacks
     - 8.4
     - 1.20
     - 11.8
     - 1.69

Timing constraints
------------------

One SDC (``flow/wacke_dpd.sdc``) serves both modes; the sign-off run names
the mode. In ``func`` the clocks are 941 ps and 3.2 ns, in ``shift`` both are
10 ns with ``scan_en`` at 1. Setup uncertainty is 28 ps and hold 8 ps, with
5% derates on cells and nets and 10% on the macros. Port budgets count from
the mean clock arrival at the registers: 612 ps on the reference tap, 424 ps
on the monitor, 1.28 ns on the packet port. The only exceptions are the
bounds on the two asynchronous reset pins and on the paths between the two
clocks, each ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``. There is no multicycle or false path inside ``clk``.

Flops, clock gates and clock buffers are LVT. Logic may use LVT, RVT and
SLVT, with SLVT at most 32% of the cells (28.3% at detailed placement).

Parasitic estimate and repair margins
-------------------------------------

The flow repairs hold and setup on its own parasitic estimate, the
placement estimate in the clock tree stage and the router's estimate after
global route. Sign-off then times the extracted block, so each repair margin
must cover the part of the estimate that is optimistic for its check.

The estimate values are in ``flow/wire_rc.tcl``, which every stage reads.
The layer values of M2 to M7 are fitted by least squares to the extracted
signal nets of the release 1.0.1 database against their routed length on
each layer. M1 and the vias keep the platform's values. The placement wire
capacitance is the platform's scaled to the median extracted value
(0.159 fF/um), and its resistance stays at 32.3 ohm/um, because a higher
value over-estimates the delay of long nets, which hides hold. Clock wires
take the M5 values.

The margins come from the extracted 1.1 candidate block (commit
``686d17a``), built with these values and with the chains ordered by leaf.
The gap is the estimated slack less the extracted slack, on the endpoints
within 50 ps of their limit on the global route estimate
(``runs/estimate_correlation.rst``):

.. list-table::
   :header-rows: 1

   * - check and endpoints
     - worst gap (ps)
     - margin (ps)
   * - hold at FF, scan links from one flop straight to the next
     - 12.7
     - 13
   * - hold at FF, every other endpoint (flop D pins the worst)
     - 16.4
     - 17
   * - setup at SS (reference tap input registers the worst)
     - 13.6
     - 33, the 19 ps that release 1.1 targets at sign-off plus 14

The gap comes from load more than from wire delay. Nets driven by flops
read more capacitance on the estimate than extracted, so clock to Q is
slower and the data arrives late, which is optimistic for hold. On the
reference tap the estimate reads the long input nets light, which is
optimistic for setup.

The release 1.0.1 block, with the chains ordered by placement, had gaps of
up to 25.6 ps on hold, and 8.8 ps on the links between flops of one leaf,
which set the candidate build's margins of 26 and 9 ps. Its long scan links
across the block no longer exist. The placement estimate is optimistic by
more on some SRAM inputs, but the repair after global route covers that.

Slew is repaired with a 20% margin, which covers an extracted slew up to
1.25 times the estimate. The estimate leaves out the via resistance at
each pin, so its slew error grows with the number of sinks: on the
extracted 1.1 candidate block at FF the mean ratio was 1.19 at 28 to 31
sinks, 1.21 at 32 to 35, 1.30 at 36 to 39 and 2.31 at 80 and more, where
its one slew miss sat (``runs/estimate_correlation.rst``, Slew against
fanout). Repair therefore keeps every net at 32 sinks or fewer, at
placement and after global route (``flow/fanout_limit.tcl``). The limit is
the flow's own; the sign-off constraints carry no fanout limit.

ORFS has one hold margin, so ``flow/hold_classes.tcl`` repairs in two
passes. The scan links are first held out of the repair by a hold exception
of the flow session alone, while everything else is repaired to 17 ps. The
exception is then removed and a second repair takes every endpoint, the
links included, to 13 ps. No constraint file that a stage
writes carries the exception, and sign-off times every link.

The scan chains are ordered leaf by leaf once the clock tree is built
(``flow/cts.tcl``), so that most links join flops of one leaf. On the release
database before repair, that order took the chains' changes of leaf from
3,951 to 902.
