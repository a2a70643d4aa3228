Wacke-DPD interface
===================

The block has two capture inputs on the core clock ``clk`` and one packet
port on the management clock ``mgmt_clk``. Firmware sets up, starts and reads
the engine only through packets. This document gives every port, packet and
status field, and the outcome wherever two requests can meet on one resource.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 941 ps
   * - ``mgmt_clk``
     - in
     - 1
     -
     - north
     - management clock, 3.2 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``mgmt_rst_n``
     - in
     - 1
     - async
     - north
     - management reset, active low
   * - ``ref_data``
     - in
     - 128
     - clk
     - west
     - eight reference samples, sample i in bits 16i+15 to 16i
   * - ``ref_valid``
     - in
     - 1
     - clk
     - west
     - ``ref_data`` holds a word of the training pattern
   * - ``ref_ready``
     - out
     - 1
     - clk
     - west
     - capture ready: the capture set is armed and not complete
   * - ``mon_data``
     - in
     - 96
     - clk
     - south
     - eight 12-bit monitor codes, code i in bits 12i+11 to 12i
   * - ``mon_valid``
     - in
     - 1
     - clk
     - south
     - monitor word valid
   * - ``mon_ready``
     - out
     - 1
     - clk
     - south
     - high whenever the core is out of reset
   * - ``pkt_in_data``
     - in
     - 32
     - mgmt_clk
     - north
     - request word
   * - ``pkt_in_valid``
     - in
     - 1
     - mgmt_clk
     - north
     - request word valid
   * - ``pkt_in_ready``
     - out
     - 1
     - mgmt_clk
     - north
     - request word accepted when high with ``pkt_in_valid``
   * - ``pkt_out_data``
     - out
     - 32
     - mgmt_clk
     - north
     - response word
   * - ``pkt_out_valid``
     - out
     - 1
     - mgmt_clk
     - north
     - response word valid
   * - ``pkt_out_ready``
     - in
     - 1
     - mgmt_clk
     - north
     - host takes the response word
   * - ``scan_en``
     - in
     - 1
     - shift
     - east
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - chains
     - shift
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - chains
     - shift
     - east
     - scan chain outputs

In functional operation both clocks run at the periods given. Other periods
are outside this specification.

Every transfer on a valid/ready port happens on a rising edge of its clock
with both signals high. ``pkt_out_valid`` stays high and ``pkt_out_data``
stays constant until the word is taken. Inputs are sampled only on rising
edges. ``scan_en`` must be low in functional operation.

``pkt_out_data`` and ``pkt_out_valid`` are driven straight from ``mgmt_clk``
registers. A response word appears at the port after the third or fourth
``mgmt_clk`` edge that follows its write on ``clk``: two edges for the
response buffer's write pointer to cross and one for the output register.
The register is reloaded on the edge that takes its word, so with
``pkt_out_ready`` held high one word leaves in every ``mgmt_clk`` cycle.

The header of a STATUS or READ to an idle decoder, with room in the response
buffer and no response word waiting at the port, appears within 6
``mgmt_clk`` cycles of the edge that takes its request word, after the fifth
edge at the latest. It is written on ``clk`` at most 7 ``clk`` cycles
(6.6 ns) after that edge. Three of these are for the request buffer's write
pointer to cross and four are in the decoder. The response buffer's write
pointer then reaches its synchroniser within 941 ps, so the third
``mgmt_clk`` edge takes it at the latest, the fourth passes it on and the
fifth loads the output register. A READ that waits for the
coefficient-update window is later by the wait.

Capture
-------

The block holds two capture sets. A set is one reference macro and one
monitor macro of 256 words each. At any time one set is the capture set and
the other is the engine set. After a core reset, set 0 is the capture set and
neither set is complete.

While the capture set is not complete it is armed. An armed capture starts in
the first cycle in which ``ref_valid`` and ``mon_valid`` are both high, and
that cycle writes word 0 of both macros. Each following cycle with both valids
high writes the next word. A cycle of a started capture in which either valid
is low is a gap: the capture restarts from word 0 at the next cycle with both
valids high, and the gap counter in STATUS counts it. Consecutive cycles with
a valid low count as one gap. After word 255 the set is complete, and both
inputs are ignored until the next START.

``ref_ready`` is high while the capture set is armed and not complete. It is
driven by a register behind the input register, so it falls in the second
cycle after the cycle that presents word 255, and rises in the cycle after a
START is accepted. Words presented in between are ignored.
``mon_ready`` is high whenever the core is out of reset. Monitor words that
arrive outside a capture are accepted and dropped, so the monitor source never
builds a backlog and the skew between the two captures is the loop delay
alone.

Reference sample n of a capture is sample n mod 8 of word n / 8. The monitor
sample that the engine uses as x(n) is monitor sample (n + 8 * offset) mod
2,048 of the capture, where offset is the monitor offset in words from the
setup.

Packets
-------

Requests and responses are sequences of 32-bit words. Bit 31 is 1 in the first
word of every packet (the header) and 0 in every other word. The header
holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 (first word)
   * - 30:28
     - reserved, ignored on requests, 0 on responses
   * - 27:24
     - opcode
   * - 23:16
     - address
   * - 15:0
     - data on requests, count of words that follow on responses

Requests are decoded in order, one at a time. A request that has a response
(STATUS or READ) waits until the response buffer has room for the whole
response, so a host that holds ``pkt_out_ready`` low stalls the request
stream but never the engine.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - words
     - action
   * - 1
     - SETUP
     - 1
     - writes the shadow setup register at the address with the data
   * - 2
     - START
     - 1
     - swaps the capture sets and starts a run, or is refused
   * - 3
     - STATUS
     - 1
     - returns a header with count 3, the status word, the timing word and
       the convergence word, then clears the sticky flags
   * - 4
     - READ
     - 1
     - returns a header with count LANES and the coefficients W_0 to
       W_(LANES-1), sign extended in bits 19:0, bits 31:20 zero
   * - 5
     - WRITE
     - 1 + LANES
     - writes W_0 to W_(LANES-1) from bits 19:0 of the data words
   * - 6
     - CONTROL
     - 1
     - data bit 0 is the run bit; data bit 1 requests one step

A response header echoes the request's opcode in bits 27:24 and its address
in bits 23:16. An unknown opcode, or a data word where no data word is
expected, is dropped and sets the dropped-packet flag. Bits that a field does
not use are ignored.

Setup registers
~~~~~~~~~~~~~~~

SETUP writes shadow registers. START copies them into the active setup, so the
next tributary can be prepared while the engine iterates on the current one.

.. list-table::
   :header-rows: 1

   * - address
     - bits
     - field
     - reset
   * - 0x00 + k
     - 3:0
     - delay d_k of lane k, 0 to 15 samples
     - 0
   * - 0x00 + k
     - 5:4
     - order of lane k: 0 off, 1 x, 2 x^3, 3 x^5
     - 0
   * - 0x10
     - 7:0
     - monitor offset in words
     - 0
   * - 0x11
     - 7:0
     - iteration count after initialisation
     - 10
   * - 0x12
     - 1:0
     - tributary tag, reported in STATUS
     - 0

Lanes k >= LANES and other addresses are ignored.

START
~~~~~

START is accepted when the engine is idle and the capture set is complete, as
both stood before the cycle in which START is decoded. Otherwise it is refused
and the start-refused flag is set. An accepted START:

* swaps the sets: the complete capture set becomes the engine set and stays
  complete, and the old engine set becomes the capture set, not complete and
  armed;
* copies the shadow setup into the active setup;
* marks the engine busy at once, and holds the start request until the engine
  takes it on its first enabled clock edge. A START accepted while the run bit
  is 0 therefore starts the run at the first step.

A run is the initialisation followed by the configured number of iterations.
The coefficients W that the run starts from are those held when it starts:
the result of the last run, or of a WRITE, or zero after a core reset.

CONTROL and the pass enable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pass enable gates the clocks of the whole engine. It is a register whose
next value is

    (run AND NOT vector_access) OR step

where run is the run bit (1 after a core reset), vector_access is high while
the decoder reads the coefficients for a READ during a run, and step is high
for exactly one cycle after a CONTROL with data bit 1. A CONTROL with run = 0
and step = 1 therefore advances a frozen engine by exactly one clock cycle.
While the pass enable is low, every engine register holds its value.

READ and WRITE
~~~~~~~~~~~~~~

A READ during a run (run bit 1, engine busy) waits until the engine is outside
the coefficient-update window, then freezes the engine while it copies the
LANES coefficients into the response buffer, for LANES + 1 cycles. The
response buffer holds a whole READ response, so the freeze does not depend on
``pkt_out_ready``. The response never mixes two iterations.

A READ while the run bit is 0 is served at once, wherever the engine stands,
and returns the coefficients as they are frozen. A READ while the engine is
idle returns the coefficients of the last run.

A WRITE is accepted only while the engine is idle (not busy and no start
pending). Otherwise the header and its data words are consumed, nothing is
written, and the write-refused flag is set. An accepted WRITE writes each lane
as its data word arrives; a header that arrives before all LANES data words
ends the write, leaves the remaining lanes unchanged and is decoded as a new
packet.

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - busy: a run is pending or in progress
   * - 1
     - set 0 complete
   * - 2
     - set 1 complete
   * - 3
     - index of the capture set
   * - 4
     - run bit
   * - 5
     - start refused (sticky)
   * - 6
     - write refused (sticky)
   * - 7
     - packet dropped (sticky)
   * - 8
     - saturation (sticky)
   * - 9
     - scalar out of range (sticky)
   * - 10
     - zero divisor (sticky)
   * - 11
     - reserved, 0
   * - 13:12
     - tributary tag of the active setup
   * - 15:14
     - reserved, 0
   * - 23:16
     - iterations completed in the current or last run
   * - 27:24
     - capture gaps since the last STATUS, saturating at 15
   * - 31:28
     - 0

The sticky flags and the gap count are cleared when the status word is
returned.

The timing word follows the status word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - longest iteration of the current or last run, in enabled engine cycles,
       saturating at 65,535
   * - 23:16
     - forward latency of the last forward pass: enabled cycles from the read
       of the first sample word to the write of the product or residual word
       that holds its last sample
   * - 31:24
     - 0

Both are cleared by a core reset and the iteration figure also when the
engine takes a START.

The convergence word follows the timing word. It reports gamma = |s|^2,
which CGLS keeps for beta, so that firmware can divide the latest gamma by
the gamma0 of the initialisation and stop calling runs once the ratio is
small enough. Release 1.1 returned no convergence word (count 2).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - figure: floor(log2 gamma) as a two's complement number, or a code
   * - 15:8
     - iteration of the figure: 0 for the initialisation's gamma0, k for the
       gamma computed in iteration k
   * - 31:16
     - 0

Gamma is held as a 48-bit mantissa G with exponent 2 E_s (specification,
Normalisation of s). For G > 0 the figure is bitlen(G) - 1 + 2 E_s, which
lies between -60 and +27 because G has at most 42 bits and the accumulator
bound keeps E_s between -30 and -7. Two codes lie outside that range:

.. list-table::
   :header-rows: 1

   * - figure
     - meaning
   * - 0x80 (-128)
     - gamma is 0 (G = 0)
   * - 0x7F (+127)
     - no value: no gamma has been committed since the last core reset or
       the last accepted START

The figure reads 0x7F after a core reset, and from the cycle after a START is
accepted until the initialisation commits gamma0. From then on it follows the
gamma that the engine holds for beta: gamma0, then the gamma of each
iteration. After the run it keeps the last gamma until the next START or
core reset. While the pass enable is low it holds, as the engine does, but
a START accepted in that time shows 0x7F at once. A run of 0 iterations
commits gamma0 one enabled cycle after busy falls, so a STATUS in that cycle
(seen only with the engine frozen there) reads 0x7F.

An iteration commits its gamma LANES enabled cycles (12 at 12 lanes) before
its count in the status word rises. In those cycles bits 15:8 read the count
plus 1, and otherwise the count itself. The figure and bits 15:8 are always
taken in the same cycle, so they belong to the same gamma. With the no-value
code, bits 15:8 hold the iterations completed of the last run until the
engine takes the pending START, and 0 from then on.

Resets
------

``rst_n`` resets the core domain: the capture writer, the engine, the setup
and the coefficients. ``mgmt_rst_n`` resets the management domain. The packet
link (both packet buffers and the decoder's parse state) is held in reset
while either reset is active. After a reset of either domain the decoder drops
request words up to the next header, releases any freeze it had requested,
and sets the dropped-packet flag if it dropped a word.

No port accepts a transfer while the logic behind it is in reset, and every
valid or ready output is low while its logic is in reset. Each reset pin must
be held low for at least 40 ns. The outputs are undefined from power-up until
a reset has been held for three edges of its clock, since every internal
reset is synchronous. A reset of either domain cuts off a response that is
being sent; the host must discard a partial response and send its request
again. The derivation of the minimum length is in the specification, section
Clocks and resets.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - START in the cycle the capture completes
     - refused: the complete flag is taken from before the cycle
   * - START while the engine runs or a start is pending
     - refused, the sets stay as they are
   * - READ during the coefficient-update window
     - waits for the window to end when run is 1, served at once when run is 0
   * - WRITE during a run
     - refused, data words consumed
   * - CONTROL step against a READ freeze
     - cannot meet, since requests are decoded in order
   * - STATUS after a CONTROL step
     - shows the engine after the step
   * - SETUP during a run
     - written to the shadow registers, used from the next START
   * - core or management reset in mid-packet
     - the rest of the packet is dropped up to the next header, flag set
   * - STATUS while an iteration commits its gamma
     - the convergence word is taken two cycles after the status word and
       may name the next iteration: its bits 15:8 are then one above the
       status word's count
   * - STATUS in the cycles after START is accepted
     - the convergence word reads 0x7F until gamma0 is committed
