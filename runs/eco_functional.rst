ECO 1: convergence word in STATUS
=================================

ECO 1 adds a third word to the STATUS response, the convergence word
(interface, Status word), to the signed-off release 1.1 layout. From attempt
8 on it also carries the mend of the initial residual's rounding
(``eco_initial_residual.rst``). The frozen
design's RTL, flow and scripts are unchanged, so ``make`` still builds the
release 1.1 database. The RTL, model and bench changes are patches in
``eco/`` that ``make eco-copy`` applies to a copy under ``build/eco/src``.
The layout change is ``eco/functional.tcl`` on the base's ``6_final.odb``,
and the ECO's final stage is the flow's own in the ``eco`` variant of the
build. ``signoff/wacke_dpd_eco.toml`` judges it with the same limits.

The change
----------

* ``dpd_scalar``: ``exp_s`` is cleared on a core reset and on START
  (``run_clear``). A committed ``exp_s`` lies between -30 and -1, so 0 marks
  "no gamma yet". The figure floor(log2 gamma) comes from a leading-one
  search in 8-bit groups and one add of 2 E_s.
* ``dpd_sequencer``: ``gamma_ahead`` is high from the commit of an
  iteration's gamma to the rise of its count (tail cycles 20 to 31).
* ``dpd_packet``: the STATUS count is 3 and the decoder waits for 4 free
  words. ``PARSE_TIMING`` lasts two cycles, counted by ``lane_q``, and the
  second writes the convergence word. No flop, port or state was added: the
  one-hot parse state of the synthesis has no room for an eighth state, so
  the extra cycle is counted by the word position register.
* ``dpd_scalar``, ``dpd_vector`` and the new ``dpd_round_select`` (from
  attempt 8): at initialisation a tie of V / 2^16 is marked in bit 24 of the
  first rounding stage and goes to the neighbour with the parity of B in the
  second, so that R0 = sat16(rne(B 2^16 - V, 16)). No flop or stage is
  added.

Netlist change
--------------

No tool computes a functional patch, and a structural comparison of the two
syntheses fails: ABC maps every module afresh when any module changes, so
even the lanes differ in structure between the base and the patched
synthesis (46,033 of 61,632 gates matched by structure). ``eco/derive_change.py``
therefore matches nets by function:

1. Both syntheses (``1_synth.odb``) are simulated with the Liberty functions
   of their cells on 8,000 patterns. Registers, macro outputs and input
   ports keep their names and get the same values in both. The patterns come
   in 40 blocks in which a bit is 1 with a chance of 1/2, 1/16, 15/16, 1/256
   or 255/256, so that wide ANDs and ORs take both values. Eight blocks are
   uniform and four take one of the other chances for every bit; in the
   other 28 each register or port picks its own chance for all its bits, so
   that a full count meets a state in its middle.
2. A register whose input differs from the base register's is changed:
   ``rsp_word`` (28 bits), ``state_q`` (4 bits, one-hot), ``lane_q`` (4),
   ``exp_s`` (7) and ``rsp_push``.
3. Going back from each changed input, a net of the patched synthesis that
   equals a base net (or its complement) on every pattern, takes each value
   on at least 8 patterns, and depends on no register or port that the base
   net does not, is taken from the base. A net is a constant only where a
   tie cell drives it. The gates in front of the rest are copied. A first
   version without the dependency test took a divider net that is 0 on
   almost every uniform pattern for the zero test of gamma; the version of
   attempts 1 to 6 (2,048 patterns in five blocks) took the high carries of
   ``iterations_done + gamma_ahead``, 0 on every pattern, for constants
   (attempt 6, below). The sign-off command's equivalence check proves the
   result against the patched synthesis.
4. Each base net is found in the routed database by the gate that drives
   it; synthesis buffers that the flow removed are looked through.

The change is ``build/eco/change.tsv``: 402 cells and 44 register inputs
(381 cells in attempts 1 to 6, 184 in the packet decoder, 151 in the
scalar unit, 3 in the sequencer and 43 inverters for complemented base
nets, with one tie cell). The first RTL patch needed 573 cells and missed by 387 ps before
repair (below).

The script
----------

``eco/functional.tcl``, run by ``make eco-layout`` as a stage of the ``eco``
variant:

1. Read the base ``6_final.odb``, note its 119,372 fill cells (fill and
   decap, 21 masters) and take them out.
2. Start an incremental global route, so that every edit marks its nets.
3. Add the cells, connect them and move the 44 register inputs. A base net
   that gets 5 new loads or more, or already drives 12 loads, drives its
   new loads through one new buffer (``eco1_isolate_N``), so that its held
   driver sees one load more (31 nets). The gates that then drive nothing
   are taken out of their nets: 144 cells of the old response-word and
   parse-state cones, with their hold and repair buffers (129 in attempts 1
   to 6).
4. Place each new cell at the mean of the cells it connects to (four
   rounds), except that a cell driving a register pin starts at that
   register, since that wire ends the path.
5. Reuse freed gates. A dead gate with the master of a new cell, within
   25 um of that cell's place (``ECO_REUSE_DISTANCE``), takes over the new
   cell's connections and stays where it stands; the nearest pairs go
   first. 81 of the 144 dead gates are reused and 63 removed (57 and 72
   within 10 um in attempts 4 to 6).
6. Place again with every base cell locked and legalise
   (``detailed_placement``). No base cell moves.
7. Repair with every base cell held (``set_dont_touch``) and only the new
   cells and the nets with no base load free: slew 20% and load 10% as in
   the flow, long wires buffered above 100 um (70 um in attempts 1 to 6),
   and setup to a margin of
   92 ps (``ECO_SETUP_MARGIN``), the 19 ps target plus the 73 ps by which
   the estimate of attempt 3 was optimistic on the figure path (below).
   The resizer's buffer moves in ``repair_timing`` connect to held nets
   (ODB-0373) and its pin swaps disconnect from them (ODB-0372), so long
   new wires are buffered by ``repair_design`` and ``repair_timing`` only
   sizes and swaps flavours.
8. Route (below), put back every fill cell that no new cell overlaps and
   fill the remaining gaps (``ECO1_FILL_*``), connect supplies and write
   ``6_1_fill.odb``. ``make eco-final`` runs the flow's final report
   (SPEF, netlist) and GDS merge on it.

Timing of the new paths
-----------------------

The figure is a new one-cycle path from ``gamma`` and ``exp_s`` (y 7 to
37 um) to the response word (y 124 to 133 um). A multicycle path cannot be
argued, since a STATUS can take the word in the cycle after a commit
(design review E1). On placement estimates at SS:

.. list-table::
   :header-rows: 1

   * - RTL patch
     - cells
     - before repair
     - after repair, through new cells
   * - bit length by shifts (``bit_length``), convergence word in the case
     - 573
     - -386.9 ps
     - -4.4 ps (buffering and sizing)
   * - leading one by 8-bit groups, convergence word selected last
     - 381
     - -378.6 ps
     - +30.0 ps (``lane_q[1]``), +34.7 ps (``rsp_word[7]``)

The worst path before repair ran 17 cells from ``u_scalar/gamma[14]``
through the bit length to ``rsp_word[7]``; ABC had mapped the shift loop
into a chain. Hold through new cells is +43.6 ps or more on the estimate.

Attempt 3 missed by 39.3 ps on this path after the route against +34.5 ps
on the estimate, so we compared the two timings of ``rsp_word[7]`` stage by
stage (``6_eco_repaired.odb`` with the flow's layer values against the
sign-off command's SS extraction). Every one of the 17 stages was slower
once extracted, by 61 ps in all, the clock arrivals moved the skew by 9 ps
and the setup time by 3 ps. The clock arrivals at ``gamma[13]`` and
``rsp_word[7]`` were within 4 ps of release 1.1's, so the route itself
changed little. The new cells were legalised onto free sites up to 60 um
apart, so the chain zigzagged through the scalar unit, and the final
select gate stood 92 um (x plus y) from its register, a load of 18.7 fF.

The script now starts each register's driver at the register and repairs
to 92 ps. On the estimate (``ECO_STOP = repaired``, commit ``b8801a6``):

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS through new cells
     - note
   * - before repair
     - -100.4 ps (``rsp_word[7]``)
     - the figure path
   * - after repair
     - +68.3 ps (``state_q[0]``)
     - 55 buffers on 50 long wires, 58 cells sized (52 flavour swaps);
       ``rsp_word[7]`` +119.1 ps

The worst path after repair starts at the core reset synchroniser and runs
through two base gates and a reused RVT gate (``_2487_``, held) into
``state_q[0]``. Hold through new cells is +13.4 ps or more on the estimate
at SS.

Routing
-------

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - result
   * - 1: incremental; wires of the 639 nets at new pins destroyed, every
       other net without guides, 8 threads
     - 639
     - stopped by DRT-1231 in the third pass (``Pin
       u_array/g_lane\[8\].u_lane/acc\[39\]$_SDFFE_PP0P_/D does not have
       access point``) after 50 min: pass 0 took 23 min 35 s and left 3,337
       violations, pass 1 19 min 39 s and 721; peak 30.5 GB
   * - 2: every net from a fresh global route, 14 threads
     - 85,650
     - routed in 1 h 3 min 20 s with 0 violations after six passes (25,623,
       7,079, 6,467, 326, 16, 0), peak 33.9 GB, wire 559,153 um, 990,770
       vias, no antenna violation; the database was then lost at the fill
       step (below)
   * - 3: as 2, with the fill and locking fixes
     - 85,650
     - routed in 1 h 11 min 13 s with 0 violations, peak 33.9 GB (34.6 GB
       in use on the machine); fill put back (118,892 cells, 480 under new
       cells, 794 new in the gaps), ``check_placement`` clean, final stage
       and GDS written
   * - 4: incremental; wires of the 729 nets at new, reused and moved pins
       and of the nets that lost a load destroyed, every net keeps its
       guides (843,245), 14 threads, alone
     - 729
     - stopped by DRT-1231 on the same pin as attempt 1, at 20% of the third
       pass, about 29 min into the route: pass 0 took 12 min 21 s and left 2,553
       violations, pass 1 12 min 17 s and 602 (214 of them M1 spacing, as
       after pass 0); router peak 33.6 GB, 34.4 GB in use on the machine
   * - 5: as 4, with the net at that pin (``u_array/g_lane[8].u_lane/_0161_``)
       routed again too (``eco/reroute_nets.txt``)
     - 730
     - passed the first stop, then stopped by DRT-1231 at 90% of the third
       pass on another untouched pin (``Pin
       u_scalar/gamma_new\[0\]$_SDFFE_PP0P_/SI does not have access
       point``, net ``u_scalar/_0250_``), about 35 min into the route;
       passes 0 and 1 as in attempt 4 (2,553 and 598 violations)
   * - 6: every net routed again from the ECO's guides (the base's for
       untouched nets), no fresh global route; the release build
     - see Figures
     - see Figures

Attempts 1, 4 and 5 are the three incremental routes. In each, the router
took up an untouched net at a marker in its third pass and found one of
its pins without an access point. Every pin has a preferred access point
in the base database (an odb query of all 302,584 signal pins found none
without), and the pin access of attempts 4 and 5 reported no pin without
an access point, so the router gives access points in an incremental run
only to the nets that it routes. Keeping the guides (attempt 4) did not
change that. Listing the net and routing it again (attempt 5), the fix
that the closing notes give, moved the stop to the next untouched pin, about
6 minutes later. Since the third pass takes up nets wherever a marker
stands, and 214 M1 spacing markers stayed from pass 0 on, we expect more
such stops, each costing a further 25 to 33 minutes. After three attempts
the ECO's plan calls for routing every net again, so ``nets_rerouted``
misses its goal of 1,000 and stands in ``signoff/pending``. Attempt 6 keeps
the ECO's guides rather than a fresh global route, so that untouched nets
follow their old paths.

Memory was logged every minute (``logs/.../eco/eco_memory.log``): 31.1 GB
used at most in attempt 1 and 33.6 GB in attempt 2 (the router's own peak
30.5 and 33.9 GB), against 47 GB.

Attempt 2 ended in ``check_placement`` (DPL-0033) after its route, and no
database had been written after the route, so the routed result was lost.
Two faults caused it. The placer's ``filler_placement`` does not see fill
cells that were put back, so it filled the whole block again (119,319 new
cells on top of the old ones). And the second legalisation, after the
repair, ran with the base cells no longer locked and moved six of them
onto fill. The script now locks the base cells for both legalisations,
fills the gaps itself row by row with the widest fill cells that fit, and
writes ``6_eco_routed.odb`` right after the route. A trial without the
route (``ECO_ROUTE = none``) then put 118,892 fill cells back, placed 794
new ones in the gaps and passed ``check_placement``. The supplies had been
held with every other net during the repair, which kept ``global_connect``
from the new cells (ODB-0379); they are released before it.

Figures
-------

Attempt 3's database was judged by the sign-off command in part, at
commit ``c4d84f1`` with its ``eco/functional.tcl``, on the ECO's
``6_final.odb`` (``signoff run signoff/wacke_dpd_eco.toml --only
frozen,goals,placement,slack -j 12``; output in
``runs/eco1_signoff_partial.txt``)::

    PASS  placement    4 of 4 items passed, 51 s
    FAIL  frozen       5 of 6 items passed, 246 s
            fail listed: 2 frozen.except names that match no change: FILLER_*, ECO1_FILL_*
    FAIL  slack        35 of 36 items passed, 282 s
            fail setup/func/SS: -0.039268 ns (at least 0), u_scalar/gamma[13]$_DFFE_PP_/QN to u_packet/rsp_word[7]$_SDFF_PN0_/D; 3 of 15976 endpoints miss, by 0.06204 ns in all
    ERROR goals        4 of 7 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 goal or target
     - release 1.1
     - ECO 1 (attempt 3)
   * - cells added (logic; fill is not counted)
     - at most 400
     - n/a
     - 391
   * - cells removed
     - at most 100
     - n/a
     - 129 (missed)
   * - cells moved, cells resized
     - 0
     - n/a
     - 0, 0
   * - nets rerouted
     - at most 1,000
     - n/a
     - 44,016 (missed: every net routed again)
   * - setup WNS, func SS
     - at least +19 ps
     - +32.9 ps
     - -39.3 ps (missed; 3 endpoints, ``gamma`` to ``rsp_word``)
   * - setup WNS, func FF
     - at least 0
     - n/a
     - +151.1 ps
   * - hold WNS, both modes
     - at least 0 at SS and FF
     - +7.4 ps FF, +8.8 ps SS
     - +3.1 ps FF, +11.4 ps SS
   * - cells placed, cell area, utilisation
     - 
     - 84,676, 11,111 um2, 54.3%
     - 84,938, 11,135 um2, 54.4%

The frozen check passes ports, pins, pin order, outline and clock tree.
It counts no fill cell as a change, so the ``except`` entries for fill
match nothing and fail; they were removed from the configuration after
this run. The goal on ``bench_iteration_cycles`` needs the bench, which
this partial run left out.

The new path misses by 39.3 ps against +34.7 ps on the placement estimate
before the route, a gap of 74 ps where the flow's worst gap had been
14 ps. Every net was routed afresh, and the new cells' long wires (about
110 um from the scalar unit to the response register) were estimated from
placement only. Not judged yet: equivalence, the RTL check, structure,
crossings, DRC, LVS, power, IR drop, clocks, electrical and the rest of a
whole run, the views and the project's checks.

Attempt 6: the whole sign-off
-----------------------------

``make -k signoff`` ran in a fresh clone of ``59d21ee`` (pulled to
``8e154c3`` before its ECO sign-off, ``signoff/pending`` and records only),
with the build folder seeded from the release 1.1 build: its base stages,
logs, reports and content dates were copied in, so ``make`` redid none of
the base flow (``make -n final`` showed only the copy of the merged GDS).
The base sign-off then printed ``SIGNOFF PASS wacke_dpd: 28 passed`` in 23
minutes. The ECO's synthesis and netlist change were made afresh (the
change file equal to the development build's), and the script routed every
net from the ECO's guides in 1 h 6 min on 14 threads with 0 violations
after eight passes (34,374, 7,193, 6,410, 316, 31, 2, 2, 0), 34.2 GB in
use on the machine at most. The ECO's sign-off printed (whole output in
``runs/eco1_signoff_attempt6.txt``)::

    SIGNOFF FAIL wacke_dpd_eco (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, electrical; open: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 goal or target
     - release 1.1
     - ECO 1 (attempt 6)
   * - cells added, removed (logic; fill is not counted)
     - at most 400, at most 100
     - n/a
     - 380, 72
   * - cells moved, cells resized
     - 0
     - n/a
     - 0, 0
   * - nets rerouted
     - at most 1,000
     - n/a
     - 39,442 (missed: every net routed again)
   * - setup WNS, func SS
     - at least +19 ps
     - +32.9 ps
     - -16.3 ps (missed; 11 endpoints, ``u_link/u_request_sync`` to
       ``u_link/u_response/memory_q``)
   * - setup WNS, func FF
     - at least 0
     - n/a
     - +157.1 ps
   * - hold WNS, both modes
     - at least 0 at SS and FF
     - +7.4 ps FF, +8.8 ps SS
     - +4.6 ps FF, +11.6 ps SS
   * - ``clk`` port-register skew, SS
     - at most 36.5 ps
     - 34.0 ps
     - 35.5 ps
   * - slew
     - at most 320 ps
     - 290.9 ps
     - 430.9 ps on ``u_packet/eco1_rsp_word_13_select/A2`` (missed, 40 pins)
   * - equivalence with the patched synthesis
     - proved
     - n/a
     - 8 of 7,596 registers differ (``rsp_word[7]``, ``rsp_word[9:15]``)
   * - cells placed, cell area, utilisation
     - 
     - 84,676, 11,111 um2, 54.3%
     - 84,984, 11,139 um2, 54.4%
   * - wire, vias, DRC
     - 
     - 548,937 um, 983,630, 0
     - 558,936 um, 990,111, 0

Placement, frozen (ports, pins, pin order, outline, clock tree), DRC, LVS,
routing, crossings, structure, clocks, bench, coverage and mutants passed.
Power and IR drop were not measured: their workload run on the final
netlist failed as gatesim did. The views and the project's checks were not
run on this database; the run was stopped after the ECO's sign-off.

Three faults show in it:

* Function. The equivalence and RTL checks find ``rsp_word[7]`` and
  ``rsp_word[9:15]`` different, and the netlist bench fails
  (``convergence word 0x000004fa names iteration 4 with 5 iterations
  completed``). The same 8 registers differ on attempt 3's database and on
  an unrouted database of the script, so the fault is in the netlist change,
  not in the layout. ``eco/derive_change.py`` took a net that is 0 on every
  pattern for a constant 0: the high carries of ``iterations_done +
  gamma_ahead`` need a full count and a gamma commit window at once, which
  no pattern had. The derivation now takes a constant only where a tie cell
  drives the net, matches a net only on at least 8 patterns of each value,
  and uses 8,000 patterns in 40 blocks, 28 of them with a chance of 1 picked
  per register, so that a full count meets a mid-range state.
* Setup. The miss is a base path: ``u_link/u_request_sync/q`` drives an
  inverter whose net got 7 new loads on top of its 12, and that net was held
  with the base, so repair could not buffer it (+4.8 ps on the estimate,
  -16.3 ps extracted). The slew misses are the same kind: two base nets took
  19 and 12 new select loads each across the response register.
* Goals. ``nets_rerouted`` misses as every net was routed again: 39,442
  from the ECO's guides, against 44,016 from a fresh global route in
  attempt 3.

The script now drives the new loads of a base net through one new buffer
(``eco1_isolate_N``) where the net gets 5 new loads or more or already has
12 loads (``ECO_ISOLATE_LOADS``, ``ECO_ISOLATE_FANOUT``), reuses dead gates
within 25 um and buffers new wires above 100 um. On the estimate, before any
route (``ECO_STOP = repaired``, the derivation of 4,000 patterns):

.. list-table::
   :header-rows: 1

   * - trial
     - isolated nets
     - reused, removed
     - cells added
     - setup WNS through new cells
     - setup WNS of the block
   * - attempt 6's script (reuse 10 um, wires 70 um)
     - 0
     - 57, 72
     - 380
     - +68.3 ps
     - +4.8 ps (``u_link/u_response/memory_q``)
   * - 5 new loads, reuse 25 um, wires 100 um
     - 22
     - 80, 64
     - 355
     - +96.8 ps
     - +17.7 ps (``u_vector/x_vector``, from the core reset)
   * - as above, or 12 loads already
     - 31
     - 80, 64
     - 362
     - +66.2 ps
     - +17.6 ps (the same)
   * - 3 new loads, or 12 loads already
     - 75
     - 81, 63
     - 408 (over the goal)
     - +92.3 ps
     - +33.9 ps

The worst path left in the second and third trials runs from the core
reset synchroniser, whose output net takes 3 new loads and is isolated by
neither rule of those trials. The flavour-swap
repair on extracted wires that we also tried on attempt 6's database read
+68.8 ps of setup and -41.4 ps of hold at FF with the flow's extraction,
against sign-off's -16.3 ps and +4.6 ps, so it could not steer the repair
and was dropped.

With the corrected derivation (402 cells) and the isolation, the script
without a route (``ECO_ROUTE = none``) gave 433 new cells before reuse, 81
reused and 63 removed gates, 13 repair buffers (365 cells added), and
+17.7 ps of setup on the estimate. On that unrouted database the sign-off
command's equivalence check passed (``signoff run
signoff/wacke_dpd_eco.toml --only equiv,rtl,frozen,placement``, commit
``8241608``: equiv 6 of 7 items, the seventh being the stale pending row
for equivalence), and frozen and placement passed.

Attempt 7: the corrected change, whole sign-off
-----------------------------------------------

In the same clone, pulled to ``15ca072``, ``make eco-final`` derived the
change again (402 cells, equal to the development build's), ran the script
and its final stage: every net routed from the ECO's guides in 1 h 5 min 42 s
on 14 threads, 0 violations after eight passes (34,357, 7,404, 6,466, 345,
23, 1, 1, 0), 34.8 GB in use on the machine at most. Its sign-off
(``signoff run signoff/wacke_dpd_eco.toml -j 12 --record --out
build/signoff-eco``, 26 min; output in ``runs/eco1_signoff_attempt7.txt``)
printed::

    SIGNOFF FAIL wacke_dpd_eco (not signed off): 26 passed; failed: slack, electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

``slack`` and ``electrical`` failed only on their pending rows from attempt
6, since every one of their items passed; those rows were then removed. So
the ECO fails on the listed ``nets_rerouted`` goal alone. Equivalence, the
RTL check, gatesim (20 of 20, 4,205 cycles an iteration), power, IR drop,
frozen, DRC and LVS passed.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 goal or target
     - release 1.1
     - ECO 1 (attempt 7)
   * - cells added, removed (logic; fill is not counted)
     - at most 400, at most 100
     - n/a
     - 365, 63
   * - cells moved, cells resized
     - 0
     - n/a
     - 0, 0
   * - nets rerouted
     - at most 1,000
     - n/a
     - 39,324 (missed: every net routed again)
   * - setup WNS, func SS
     - at least +19 ps
     - +32.9 ps
     - +2.2 ps (target missed; the sign-off limit of 0 is met)
   * - setup WNS, func FF
     - at least 0
     - n/a
     - +157.7 ps
   * - hold WNS, both modes
     - at least 0 at SS and FF
     - +7.4 ps FF, +8.8 ps SS
     - +5.4 ps FF, +9.1 ps SS
   * - ``clk`` port-register skew, SS
     - at most 36.5 ps
     - 34.0 ps
     - 34.7 ps
   * - clock skew at the flops, clock-pin slew at TT
     - 
     - 102.0 ps, 33.2 ps
     - 108.0 ps, 33.7 ps
   * - workload power at TT (estimate)
     - recorded
     - 67.99 mW
     - 68.05 mW
   * - static IR drop, worse rail (estimate)
     - recorded (3% limit)
     - 1.25%
     - 1.25%
   * - cells placed, cell area, utilisation
     - recorded
     - 84,676, 11,111 um2, 54.3%
     - 84,978, 11,138 um2, 54.4%
   * - wire, vias, DRC
     - 
     - 548,937 um, 983,630, 0
     - 560,006 um, 991,780, 0

The SLVT share was not measured: the project's layout-figure check was not
run on this database.

Attempt 8: the initial residual mend joined, on a rebuilt base
-------------------------------------------------------------

The build folders of attempt 7 were lost with the machine. The base was
built again in a fresh clone of ``b0b4385`` with ``make signoff-command``
on 8 threads: GDS in 1 h 46 min, detailed route 1 h 1 min at 29.1 GB with 0
violations. Its sign-off printed ``SIGNOFF PASS wacke_dpd: 28 passed`` and
wrote ``runs/signoff.csv`` with all 14 figures unchanged, so the rebuilt
base carries release 1.1's figures.

The mend of the initial residual (``eco_initial_residual.rst``) joins the
change. Derived on the rebuilt base, the change grows from 402 cells and 44
register inputs to 448 cells and 70 register inputs (the 25 bits of
``rounded`` and bit 24 of ``forward_shifted``). In its first form the
parity of B entered the carry of the rounding adder, and before any route
(``ECO_STOP = repaired``) the path from the capture set select through the
reference hold's input mux and eight gates of the carry chain into
``u_scalar/rounded[24]`` missed by 241.0 ps. The parity now only selects
between the nearest and the odd result, in a module of its own
(``dpd_round_select``) that the hierarchical synthesis keeps, so the change
ends in one select cell for each bit of ``rounded``. The tie itself is
detected on the fixed shift of initialisation, since the variable-shift
half and sticky bits had to be copied whole (491 cells in the very first
derivation).

.. list-table::
   :header-rows: 1

   * - trial (estimate, no route)
     - isolated nets
     - reused, removed
     - cells added
     - setup WNS
   * - parity into the carry, 5 new loads
     - 28
     - 115, 80
     - 375
     - -241.0 ps (``rounded[24]``)
   * - select module, 5 new loads
     - 33
     - 82, 63
     - 421
     - +17.7 ps (the core reset path of attempt 7)
   * - select module, 3 new loads
     - 78
     - 82, 63
     - 470
     - +33.9 ps (``u_vector/round_up`` from ``shift_s``)

The second trial keeps attempt 7's worst path, which gave +2.2 ps in
sign-off. The third reaches the margin of the base (the base's own estimate
is +42.7 ps at ``u_capture/ref_data_q``), so the isolation threshold is now
3 new loads, and ``cells_added`` misses its goal in either case; the miss
is listed in ``signoff/pending``.

Attempt 8 was routed with these settings in the clone of the base build
(``make eco-final`` at ``a93483e``): every net from the ECO's guides, 0
violations after eight passes (25,570, 7,130, 6,258, 331, 22, 3, 3, 0), the
script done in 49 min 49 s on 14 threads, 34.3 GB in use at most. Its
sign-off (``signoff run signoff/wacke_dpd_eco.toml -j 10 --record``) was
stopped by hand after 17 minutes, once two checks had failed for causes
that a new route had to mend; equiv, drc, rtl and mutants had not reported.
Its output up to the stop is in ``runs/eco1_signoff_attempt8.txt``. Passed:
lock, placement, size, structure, design, grid, bench, macros, parasitics,
slack, corners, crossings, coverage, frozen, lvs, exceptions, constrained,
clocks, sdc, power, routing and IR. Failed:

* ``gatesim``, 19 of 20: the ``tie`` case on the final netlist gave the
  unmended figure (``expected 0xe2, got 0xe7``). The derivation had matched
  the tie test of the forward rounding, a 16-bit zero test that is 1 only in
  the biased pattern blocks, to an unrelated sequencer net, through the
  select form of a register input, which asked no evidence of its source.
  ``eco/derive_change.py`` now asks both values on 8 patterns of the
  uniform blocks of every match and of every select form; the change is 469
  cells and copies the tie test from the patched synthesis.
* ``electrical``, slew at SS: ``u_sequencer/forward_init`` reached 445.4 ps
  (limit 320 ps) at its three base loads and the new load 150 um away. Its
  one new load set off neither isolation rule, and the held base net carried
  the long wire. ``eco/functional.tcl`` now moves the new loads of such a
  net to a buffer at its driver (10 nets on this base).

Setup at SS in ``func`` was +5.2 ps, on a base path from ``u_scalar/shift_s[0]``
to ``u_vector/round_up`` (+33.9 ps on the estimate), so the 19 ps target is
missed again. Hold was +5.2 ps at FF and +8.4 ps at SS.

Attempt 9: both causes mended
-----------------------------

Before routing, the change of ``0039337`` was applied without a route
(``make eco-final ECO_ROUTE = none`` in a second clone of the base build)
and judged by ``signoff run signoff/wacke_dpd_eco.toml --only
equiv,frozen,placement``: equiv 6 of 6, frozen and placement passed, so
the derivation holds without the false match. Then ``make eco-final`` at
``0039337`` in a clone of the base build: 469 cells and 70 register inputs
derived, 79 base nets isolated from 3 new loads and 9 more by the far-load
rule, 84 dead gates reused and 61 removed, 474 new cells and 27 repair
buffers (501 cells added by the script's count), +33.9 ps of setup on the
estimate. Every net was routed from the ECO's guides with 0 violations
after eight passes (25,028, 6,879, 6,203, 264, 13, 2, 2, 0); the script
took 59 min on 14 threads with 34.0 GB in use at most.

Its sign-off (``signoff run signoff/wacke_dpd_eco.toml -j 11 --record
--out build/signoff-eco``, 26 min, at ``3d0b2c0``; output in
``runs/eco1_signoff_attempt9.txt``) printed::

    SIGNOFF OPEN wacke_dpd_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but the two listed goals, ``cells_added`` (501, goal
400) and ``nets_rerouted`` (40,389, goal 1,000). Equivalence, the RTL
check, gatesim (20 of 20, the ``tie`` case among them), electrical (worst
slew 290.1 ps at SS), frozen, DRC and LVS pass. The project's checks on the
same database passed, and each damaged twin failed as it must
(``make -k pass-enable layout-figures check-floorplan-final scan-shift
four-state`` and their ``-bad`` twins): ``pass_enable_report: pass``
(5,960 frozen flops behind 20 clock gates), SLVT 29.2% (24,891 of 85,116
cells), ``check_floorplan: pass``, ``PASS scan shift: 8 chains, 7596
flops``, ``PASS four-state reset``. ``make -k views view-timing
check-views-bad view-timing-bad`` on the same database wrote the hand-off
views (``check_views: pass``, ``clk`` insertion 448.4 ps SS and 275.5 ps
FF) and found ``view_compare: every view bounds the block``; both damaged
twins failed as they must. The release run on it (``signoff run
signoff/wacke_dpd_eco.toml --release``, output in
``runs/eco1_release_attempt9.txt``) printed ``SIGNOFF FAIL wacke_dpd_eco
(not signed off): 29 passed; failed: goals``, failing on the two listed
goals alone, with ``record`` 16 of 16 against the committed figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1 goal or target
     - release 1.1
     - ECO 1 (attempt 9)
   * - cells added, removed, moved (logic; fill is not counted)
     - at most 400, at most 100, 0
     - n/a
     - 501 (missed), 61, 0
   * - nets rerouted
     - at most 1,000
     - n/a
     - 40,389 (missed: every net routed again)
   * - setup WNS, func SS
     - at least +19 ps
     - +32.9 ps
     - +7.8 ps (target missed; the sign-off limit of 0 is met)
   * - setup WNS, func FF
     - at least 0
     - n/a
     - +156.6 ps
   * - hold WNS, both modes
     - at least 0 at SS and FF
     - +7.4 ps FF, +8.8 ps SS
     - +5.6 ps FF, +9.8 ps SS
   * - ``clk`` port-register skew, SS
     - at most 36.5 ps
     - 34.0 ps
     - 35.5 ps
   * - clock skew at the flops (SS), clock-pin slew at TT
     - 
     - 102.0 ps, 33.2 ps
     - 116.9 ps, 33.0 ps
   * - workload power at TT, static IR drop (estimates)
     - recorded (3% limit)
     - 67.99 mW, 1.25%
     - 68.07 mW, 1.26%
   * - cells placed, cell area, SLVT share
     - recorded (SLVT at most 32%)
     - 84,676, 11,111 um2, 29.2%
     - 85,116, 11,150 um2, 29.2%
   * - wire, vias, DRC
     - 
     - 548,937 um, 983,630, 0
     - 561,865 um, 993,626, 0

The worst setup path, ``u_scalar/shift_s[0]`` to ``u_vector/round_up``
(+7.8 ps), has no new cell and none of its nets gained a load (the first
buffer's net lost one, a removed dead gate). It is not among the worst
paths of the base (+32.9 ps at ``round_lane`` to ``round_acc``). The clock
skew at the flops rose from 102.0 to 116.9 ps with every net, the clock
nets among them, routed again; that the path lost its slack through the
clock arrivals is likely but was not measured.

Not done
--------

* ECO 1 is not signed off: ``cells_added`` and ``nets_rerouted`` miss
  their goals and are listed, and setup is +7.8 ps against the 19 ps
  target. ``make signoff`` was not run in one piece (attempt 9 ran
  ``make eco-final``, the sign-off command, the views and the project's
  checks in a clone seeded with the base build of this session), and the
  integration notes still give release 1.1's figures.
* Three incremental routes stopped on DRT-1231, so ``nets_rerouted`` misses
  its goal; ``make eco`` (the timing ECO hook, ``flow/eco.tcl``, part of the
  frozen base) still routes the whole block (runs/eco.rst).
* The derivation rests on simulation; only the sign-off command's
  equivalence check proves it. Attempt 8 showed that a match on biased
  patterns can be false.
