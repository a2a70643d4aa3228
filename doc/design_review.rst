Design review
=============

The block plan was reviewed before design work by readers who had no part in
it and who were given only the requirements and the plan. Each reader worked
concrete cases through the plan and reported faults with a failing case. A
second reading of the plan added cases S1 to S3. Rows C1 and C2 come from a
reading of the register clock gates (doc/plan.rst, RTL freeze) against the
specification by a reader who had no part in that change. Rows E1 to E12
come from a reading of ECO 1, the convergence word in STATUS (interface,
Status word), against the specification and the RTL patch by a reader who
had no part in it. The plan and this specification were fixed for every
row below. The last column names the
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
   * - E1
     - The figure is a new single-cycle path from ``u_scalar/gamma`` and
       ``exp_s`` (x 116 to 138, y 7 to 29 um in release 1.1) to
       ``u_packet/rsp_word`` (y 124 to 134 um). In the synthesis of the
       patched sources it is 22 cells deep, 18 in the scalar unit (bit
       length, add and code multiplexers) and 4 in the decoder, and arrives
       663.5 ps after the clock with no wire. We placed the 1,428 cells of its cone with
       every launching and capturing flop and clock gate fixed at its
       release 1.1 position and clocked at its release SS arrival (launch
       about 400 ps, capture 363 ps), with 5% derate and the flow's
       parasitic estimate. The path missed by 60.5 ps before repair, and
       repair gave +5.4 ps at margin 0 and +40.4 ps at the flow's 33 ps
       margin. The worst path into the register had +219.9 ps in the release
       sign-off. A STATUS can take the word in the first cycle after a
       commit, so a multicycle path cannot be argued.
     - none
     - None needed if the ECO's own timing closes the path with margin. It
       becomes the worst path into the response register and closes only
       after repair. If the ECO misses it, the figure can be computed from
       ``gamma_new`` and ``exp_s_new`` into an 8-bit register loaded with
       ``gamma``. That keeps the figure aligned with gamma and adds 8 scan
       flops.
     - ECO sign-off timing at SS, with the ``gamma`` to ``rsp_word`` path
       reported
   * - E2
     - The no-value code after core reset, after START and while the START is
       pending. ``exp_s`` resets to 0 on ``core_rst`` or ``run_clear``, and
       a committed ``exp_s`` is never 0. ``start_pending`` gives 0x7F from
       the cycle after acceptance, ``run_clear`` holds the code while the
       frozen engine has taken the START but not its next enabled edge, and
       ``exp_s`` = 0 holds it from then until gamma0 is committed. The three
       terms overlap without a gap. A STATUS cannot meet a READ freeze,
       because it is decoded after the copy, and its words are taken at least
       one and three cycles after the pass enable returns. In a review bench the
       response read 0x0000007F after reset and with a START pending on a
       frozen engine. Gamma0 appeared after the 4,171st step that followed
       the START.
     - none
     - None.
     - test=resets, test=single_step
   * - E3
     - A run of 0 iterations single-stepped with the run bit 0. The step at
       which the status word first shows busy 0 (step 4,170 after the START)
       gives the convergence word 0x0000007F, and gamma0 (figure 13) appears
       only one step later. The initialisation tail ends at tail cycle
       ``TAIL_GAMMA``, and ``gamma_commit`` loads gamma in the next enabled
       cycle. The specification says that the figure keeps the last gamma
       after the run. With the engine running the two words of one STATUS
       are two cycles apart, so only a frozen engine shows the gap, but it
       then lasts until the next step.
     - minor
     - The exception is stated in the interface (Status word), since
       ending the tail later would move busy, a cycle of release 1.1.
     - test=single_step, with a run of 0 iterations
   * - E4
     - The figure against the count. The gamma of iteration k is visible
       from tail cycle 20 and the count from tail cycle 32, which makes 12
       enabled cycles, and ``gamma_ahead`` covers tail cycles 20 to 31. The
       single-stepped bench saw the iteration field rise at step 8,328 and
       the count at step 8,340. In the last iteration the count rises on the
       edge that ends the run, so no reading after the run is one ahead.
       With 255 iterations the sum is at most 254 + 1, because
       ``gamma_ahead`` is low once the count has reached the setting.
     - none
     - None.
     - test=single_step, test=workload
   * - E5
     - A STATUS that meets a gamma update. The status word is taken in cycle
       s and the convergence word in s + 2. The iteration field never falls
       and rises once per iteration, at the commit, so it equals the status
       count or is one above it, which is what the specification says. In a run of 3
       iterations polled without pause, 1 of 249 responses had the field one
       above the count and none differed otherwise.
     - none
     - None.
     - test=workload
   * - E6
     - Room for four words. ``respond_go`` waits for 4 free entries of 16,
       and the last push of a STATUS is written before the next request can
       reach the wait state. With the host holding ``pkt_out_ready`` low, 14
       of 20 requests were taken in the packets run (15 in release 1.1), and
       a READ behind one held STATUS still finds its 13 entries, since one
       word sits in the output register. The READ freeze starts only after
       the space check, so it still does not depend on ``pkt_out_ready``.
     - none
     - None.
     - test=packets
   * - E7
     - The pass enable. The new logic reads only flops and drives only the
       response register. Nothing reaches ``pass_enable_q`` or
       ``vector_access_q``. A STATUS while frozen returns both words of the
       frozen state. The ``exp_s`` reset acts on the scalar gate's clock,
       which ``core_rst`` opens and which ``run_clear`` meets only on an
       enabled edge.
     - none
     - None.
     - test=single_step, ``make pass-enable``
   * - E8
     - The specification says that the figure holds while the pass enable
       is low. A START accepted while the engine is frozen changes it at
       once. In the review bench the figure read 13 before the START and
       0x7F after it, with the run bit 0 throughout.
     - minor
     - The interface (Status word) now says that a START accepted while
       frozen shows 0x7F at once.
     - test=single_step
   * - E9
     - Scan. The ECO synthesis has the 7,643 flops of release 1.1. Eight
       change the register type in their names: ``exp_s[0]`` to
       ``exp_s[6]`` (``$_DFFE_PP_`` to ``$_SDFFE_PP0P_``) and
       ``rsp_word[0]`` (``$_SDFF_PN0_`` to ``$_DFF_P_``). ``exp_s[9:7]``
       stay merged into ``exp_s[6]``, since the reset value and every
       committed value keep them equal. The chain order stays as it is if the
       netlist change keeps these eight instances and changes only their D
       logic. A change matched by full name would remove them and add eight
       unstitched flops.
     - none
     - None, as long as the netlist change keeps the eight instances.
     - scan shift simulation and the CI chain check on the ECO database
   * - E10
     - The range and the codes. G has at most 42 bits (12 squares below
       2^38), and the accumulator bound of the specification keeps E_s
       between -30 and -7, so the figure lies between -60 and +27, inside
       the stated -60 to +39. The low 8 bits of 2 E_s and the sum never wrap.
       0x7F and 0x80 lie outside. From the model's traces, fullscale
       reaches +25 (bit length 42, E_s -8), small -56 and zero gives
       0x80. The RTL read 13, 8 and -3 for gamma0 and iterations 1 and 3 of
       trib1, as the model gives.
     - none
     - The interface gives -60 to +27.
     - test=cases, with expected figures from the model
   * - E11
     - Other packets. The patch changes only the STATUS count, its fourth
       word and one decoder cycle per STATUS. READ, WRITE, SETUP, START and
       CONTROL words, counts and cycles stay as they are. The patched RTL
       passed all ten bench runs with the release bench changed only in the
       STATUS count, and the unit bench passed its 761 vectors.
     - none
     - None.
     - every bench run
   * - E12
     - The ECO bench is the release bench. ``eco/`` holds only
       ``rtl.patch``, and the ECO's design file names the unpatched copy of
       the bench, which expects count 2 in three places (``status_read``,
       ``reset_pins``, ``held_responses``). With the patched RTL,
       ``+test=packets`` fails at 166 ns with "response header expected
       0x83050002, got 0x83050003", and ``workload`` and ``single_step`` fail
       at the first STATUS. No check reads the convergence word.
     - moderate
     - The bench patch in ``eco/`` (written from the interface, not from the
       RTL patch): count 3, checks of the convergence word (bits 31:16,
       codes, the iteration against the count, the figure per iteration
       against the model) and 4-word replies in ``held_responses``. It
       fails on the release 1.1 RTL (``runs/eco_bench.rst``).
     - every bench run in the ECO sign-off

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
