Design review
=============

The block plan was reviewed before design work by readers who had no part in
it and who were given only the requirements and the plan. Each reader worked
concrete cases through the plan and reported faults with a failing case. A
second reading of the plan added cases S1 to S3. Rows C1 and C2 come from a
reading of the register clock gates (doc/plan.rst, RTL freeze) against the
specification by a reader who had no part in that change. The plan and this
specification were fixed for every row below. The last column names the
bench run (``test=NAME``) or the flow run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 34 10

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A freeze one cycle after a macro read leaves the gated hold register
       to load the X that the macro drives after a clock with its enable low.
     - serious
     - While frozen, each engine-side macro port repeats its last read.
     - test=single_step
   * - R2
     - A coefficient write while frozen advances the residual pipeline
       without the lanes, and an x update in flight can overwrite the value.
     - serious
     - x, p and s on their own gate; the vector pipeline on the pass-enable
       gate; writes only while idle.
     - test=packets
   * - R3
     - ``rst_n`` falls while the host streams packets and words are accepted
       while the logic behind the port is in reset.
     - serious
     - Reset entry handshake across the link; minimum reset length covers the
       round trip.
     - test=resets
   * - R4
     - A reset of one domain splits a packet, and its tail is parsed as a
       header.
     - serious
     - Bit 31 marks the first word; the decoder drops words to the next
       header after either reset and sets a sticky flag.
     - test=resets
   * - R5
     - One shared multiplier cannot serve the residual update, the x update
       and the squares of q in the same cycles.
     - serious
     - Own 16 x 20 residual multiplier and 16 x 16 squarer; the shared
       20 x 20 multiplier serves s squares, x and p updates.
     - test=workload
   * - R6
     - The kit's macro model ORs writes into the old word, so no simulation
       is bit-exact.
     - moderate
     - Own plain-overwrite model, named in the sign-off configuration.
     - test=workload, gate simulation
   * - R7
     - Two-stage power multipliers make the forward path exactly 24 cycles.
     - moderate
     - One-stage squarers for x^2 and x^4; the bench reads the measured
       forward latency and fails above 24.
     - test=workload, placed timing
   * - R8
     - START in mid-capture or mid-pass makes the engine use stale or
       overwritten words.
     - moderate
     - Complete flag per set; START refused unless the capture set is
       complete and the engine idle.
     - test=rotation
   * - R9
     - A reset while frozen leaves gated state unreset; after scan shift the
       pass enable is random.
     - moderate
     - Core reset ORed into every engine gate enable; pass enable resets to 1.
     - test=resets, four-state simulation
   * - R10
     - The floorplan table let the reference pair overlap the input column.
     - moderate
     - Table redone with halos.
     - floorplan check in CI
   * - R11
     - The two captures start at unrelated times, so the fit sees a skew.
     - serious
     - Both captures start together and restart on a gap; ``mon_ready`` is
       always high.
     - test=rotation
   * - R12
     - Fixed binary points stall the fit and approach a zero divisor.
     - serious
     - Block floating point for s and p, exponents carried by alpha and beta.
     - test=workload, test=cases (warm start)
   * - R13
     - A quotient out of range wraps.
     - moderate
     - Range check on every shift, clamp and flag.
     - test=cases (zero divisor, range and range_direction cases); see
       note 1
   * - R14
     - Setup or coefficients written during a run change the basis or x
       mid-pass.
     - moderate
     - Shadow setup copied at START; x resets to zero; writes only while idle.
     - test=packets
   * - R15
     - The decoder restores the pass enable after a readback and sets a
       single-stepping engine running.
     - moderate
     - Next value is run AND NOT vector access, OR step.
     - test=single_step
   * - R16
     - A readback in the x-update window mixes two iterations, and
       back-pressure makes the freeze unbounded.
     - moderate
     - Readback outside the window, response buffer holds a whole readback.
     - test=packets
   * - S1
     - With one exponent for p and s, p saturates when beta exceeds 1
       (two lanes, beta = 16).
     - serious
     - p gets its own exponent from the unrounded sums s + beta p, found in a
       first pass over the lanes.
     - test=cases (two-lane case, beta 11.7 in iteration 2)
   * - S2
     - A READ during single step waits for the end of the x-update window,
       which only later step packets could reach, so the port hangs.
     - serious
     - With the run bit 0 a READ is served at once and returns the frozen
       vector.
     - test=single_step
   * - S3
     - START while the idle engine is frozen is a one-cycle pulse that the
       gated sequencer never sees.
     - serious
     - The start request is held in an ungated register until the sequencer
       takes it on an enabled edge, and busy is reported from acceptance.
     - test=single_step
   * - C1
     - Pass enable and clock gating still lists one gate for the x, p and s
       registers, says that every engine gate takes ``pass_enable_q``
       through one OR with the core reset, and says that the capture writer
       and the link run on ungated clocks. Internal resets and Register clock
       gates describe the RTL instead: ``u_vector/u_x_gate`` is enabled by
       ``(pass_enable_q | coef_write | core_rst) & (core_rst | coef_write |
       x_write)``, and ``u_capture/u_write_gate`` and both
       ``u_memory_gate`` cells gate the capture write port and the buffer
       storage. A check written from the first section fails on all six
       gates, and its 252 ps enable slack belongs to the removed
       ``u_coef_gate``.
     - moderate
     - The section lists the three vector gates with their write conditions
       and the three gates outside the engine, which are opened by a write
       and not by the pass enable. The slack figure is dropped until a run of
       this RTL gives one, and Clocks and resets says which capture and buffer
       registers sit behind a gate.
     - plan text (fixed); ``make pass-enable`` in the 1.1 build
   * - C2
     - Register clock gates says that each enable's setup at its gate is
       like a flop's, and that the request buffer gate keeps the 1,920 ps
       that the storage flops' data had. An ICG enable is timed at the gate's
       own clock pin. The first clock-tree run put the gates on a short tree
       of their own (about 161 ps against 393 ps for the flops), which took
       about 250 ps from the enables, while the ``pkt_in_valid`` input delay
       counts from a register near the mean ``mgmt_clk`` arrival. The vector
       gate enables now start at pipeline registers behind ``u_vector_gate``
       (``stage_valid``, ``stage_kind``, ``round_valid``, ``round_init_q``)
       and at ``run_start`` behind ``u_sequencer_gate``, and pass a kind
       compare, an OR and an AND where there was one OR. ``u_coef_gate``
       was fed from ungated decoder registers and had 288.1 ps at func SS in
       the release build's pass-enable report, so that figure does not carry
       over. No slack has been measured for the six new enables.
     - moderate
     - The budget is stated at the gate's clock pin: the cycle, less the
       difference in insertion between the gate and its launching registers,
       the ICG setup time and the uncertainty. The enable slack of the six
       gates is recorded from a placed build.
     - sign-off timing and ``make pass-enable`` in the 1.1 build

Notes
-----

Gate simulation, the four-state simulation after reset and timing after the
clock tree are named where they cover a row. All three ran on the release
build (``runs/signoff.rst``). The four-state simulation and the final
netlist's gate simulation pass; timing and the synthesised netlist's gate
simulation still have misses, which stand in ``signoff/pending``.

1. With block floating point the shifts that apply alpha and beta stayed
   in range in a random search over 1,000 captures, lane settings and
   starting coefficients (``model/dpd_model.py --range-search 1000``).
   Quantisation breaks the bound when the direction nearly cancels in the
   forward product. The ``range`` and ``range_direction`` cases build
   that with an x^3 and an x^5 lane on delay 0, so that every product
   sample but one rounds to 0 and qq is 1. In ``range`` the residual and
   coefficient shifts come out at -6 and -2 in iteration 1, and in
   ``range_direction`` the direction shift at -9. Both cases end with the
   range and saturation flags set, bit-exact with the model. A clamp that
   wraps instead, or a range flag lost on the beta divide, fails the
   ``cases`` run (``runs/bench.rst``).

2. The reading of the register clock gates found no fault in the RTL. It
   worked through the source of each gate's enable, each register group's
   value while frozen, in a single step and across a coefficient write, the
   reset of each group and the first cycle after it, packet buffer writes at
   full and during the link reset handshake, the first capture word after a
   swap and after a reset, and ``scan_en`` at every new gate. It did not
   time, place or simulate the change. A bench that drops the pass enable
   from a vector gate's enable still passes, because a frozen write-back
   stores the same value again; the structure is held by ``make
   pass-enable``, which requires ``pass_enable_q`` in the enable cone of
   every gate that clocks an engine flop.
