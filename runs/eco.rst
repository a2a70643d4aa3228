Timing ECO
==========

We tried to make the timing ECO a stage of every build (``5_4_eco.odb``
between routing and the final stage): a session of its own that extracts
the routed database in a separate session, reads the SPEF at both corners,
times both modes with each mode's SDC and repairs what misses. Its timing
part works and matches sign-off. No repair survived a whole run, so the
stage was not put into the flow: the committed ``flow/eco.tcl`` is still the
on-request hook of ``make eco``, and the scripts of these trials are not in
the repository.

Trials 1 to 5 used the release build's ``5_route.odb`` and ``6_final.odb``
(RTL ``22470d5``) on 4 threads, the last trial the closure build's
``5_route.odb`` (``runs/closure.rst``).

Correlation with sign-off
-------------------------

The old hook read +96.8 ps of setup and -39.8 ps of hold where sign-off read
-34.6 ps and -8.1 ps. We repeated its reading and changed one thing at a
time:

.. list-table::
   :header-rows: 1

   * - session
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - old hook: flow SDC, ``extract_parasitics`` in the two-corner session
     - +96.8
     - -61.4
     - -39.8
   * - flow SDC, SPEF from its own session read at each corner
     - -34.6
     - -8.1
     - -9.0
   * - func SDC, SPEF at each corner (flow now, ``6_final.odb``)
     - -34.6
     - -5.0
     - -7.2
   * - sign-off, func
     - -34.6
     - -7.0
     - -8.1

Three causes were found:

* ``extract_parasitics`` inside the old hook's two-corner session annotated a
  third to a half of the capacitance that the written SPEF carries (clock
  input 1.20 fF against 2.40 fF, ``wire11513/Y`` 2.36 fF against 7.88 fF at
  SS). The SPEF written by a session of its own equals sign-off's
  ``parasitics/SS.spef`` net for net. Sign-off also sets the via
  resistances first, which changes nothing in the SPEF.
* The flow SDC leaves ``scan_en`` free and keeps the reference pins chosen at
  the clock tree. The trials read the mode SDCs with ``::clock_tree_built`` and
  ``SIGNOFF_MODE``.
* In shift mode, with ``SE`` held at 1, OpenSTA passes no rising edge through
  an ICG cell and the gated flops went untimed (shift hold +19.8 ps at SS
  against sign-off's -7.0 ps). The trial session reads run-time copies of the flop
  libraries without that arc condition. Shift then reads setup +5628.6 ps
  (sign-off +5630.9 ps) and the same hold as func, as sign-off does.

Worst endpoints on ``6_final.odb`` in func, the flow against sign-off::

    setup SS   u_basis/phi[105]/D          -34.57  -34.57
               u_basis/phi[108]/D          -29.88  -29.88
               u_basis/phi[110]/D           +0.81   +0.82
               u_basis/phi[104]/D           +6.93   +6.93
               u_basis/phi[172]/D          +16.64  +16.64
    hold FF    lane 5 product[34]/SI        -7.23   -8.10   from scan_in[3]
               u_scalar/written_total[2]/SI +0.51   -0.36   from scan_in[2]
               u_capture/ref_ready/SI       +0.85   +0.85
               u_capture/gap_pulse/SI       +0.98   +0.98
               u_product_ram wd_in[127]     +1.71   +1.71
    hold SS    lane 5 product[34]/SI        -5.01   -7.04   from scan_in[3]

Internal paths agree to 0.01 ps. Port paths differ by up to 2.0 ps, because
with both corners in one session the SDC picks one reference register for
both, where sign-off picks one for each corner. The repair therefore takes
no setup margin for correlation and 2 ps of hold. The slew check finds the
same 11 pins at SS and 12 at FF over 320 ps, worst 345.3 ps.

Repair with incremental routing
-------------------------------

Trials 1 to 3 repaired on the extracted parasitics (new nets estimated from
placement), locked every unchanged cell around ``detailed_placement``,
destroyed the wires of the nets whose pins changed or moved and routed them
again. The repair itself worked:

.. list-table::
   :header-rows: 1

   * - step (trial 3)
     - result
     - wall time
   * - extraction and timing of both modes
     - setup -34.6 ps SS, hold -6.3 ps SS and -7.6 ps FF, 23 slew pins over
     - 395 s
   * - ``repair_design``, slew margin 10%
     - 9 buffers on 9 nets
     - 233 s (trial 1)
   * - ``repair_timing`` func, then shift hold, then func setup
     - 1 cell swapped to SLVT, 17 hold buffers; estimated setup +11.0 ps,
       hold +20.7 ps SS and +5.1 ps FF, no slew pin over
     - 373 s
   * - ``detailed_placement`` with the other cells locked
     - 26 cells added, 1 resized, largest move 10.7 um
     - 4 s
   * - ``global_route -end_incremental``
     - 54 nets to route again
     - 6 s

The detailed route did not finish in either trial:

* Trial 2 kept the database's guides of every net. The router read 830,151
  guides and routed the whole block again. It was stopped at 20% of its first
  pass with 31.6 GB in use.
* Trial 3 kept guides only for the 54 nets. Track assignment then saw 918
  wires, but the first pass still visited every net's wires, and memory grew
  the same way (27.8 GB at 20% after 8 minutes). It was stopped too, since
  the pass would have needed more than the machine holds.
* Held as special nets, the other nets' wires disappear from the router's
  view (M2 shape query 79,214 shapes), so the new wires would not be checked
  against them. Copying each wire into special wires, as the closing notes
  describe, needs the wire's shapes, and ``dbWire getShape`` crashes in the
  Tcl binding of this OpenROAD build. That run was stopped too.

Trial 1 stopped before routing with STA-0341, because its script file was
changed while it ran.

Repair without routing
----------------------

Swaps between the R, L and SL flavours of a cell keep every pin and wire in
place, since their LEF macros differ only in the implant layers. Two trials
swapped the drivers of nets over the slew limit to SL and ran
``repair_timing -setup -sequence vt_swap``:

* The two swaps (``u_basis/_16836_``, ``u_basis/place10209``) took the pins
  over the limit from 23 to 14 but left the worst at 345.3 ps, and hold fell
  from -7.6 to -9.8 ps at FF and from -6.3 to -7.9 ps at SS.
* Trial 4 then crashed in ``grt::GlobalRouter::addDirtyNet`` on the first
  setup swap, with no global routing session open. Trial 5 opened one and
  estimated the nets from placement, as trials 1 to 3 did, and stopped with
  EST-0104 (inconsistent parasitics state).

On the closure build's ``5_route.odb`` the same timing read setup +23.0 ps
at SS and hold -2.9 ps at FF, as sign-off did, with the nine hold misses on
``pkt_in_data`` paths into the request buffer. A last trial moved the first
cell of each hold-missing path with setup slack to spare to a slower
flavour (``swapMaster`` by odb, no resizer), one round at a time. It
stopped with an assertion in OpenSTA's graph tables (signal 6), once after
the first swap and once before any, at 4 and 8 threads::

    eco.tcl: func hold, place8813 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
    stl_vector.h:1149: ... operator[] ... [with _Tp = sta::TableBlock<sta::Vertex>*; ...
    Signal 6 received

Unchecked and open
------------------

* The hold misses of the closure build (-2.9 ps at FF on 9 endpoints) and
  its slew misses (34 to 36 pins in ``u_basis``) stay open in
  ``signoff/pending``. Both need cells added or moved on the routed block,
  which needs either a detailed route of the changed nets that this machine
  can hold, or a swap repair that OpenSTA survives.
* The timing part of the stage times SS and FF only. Sign-off also times TT.
* In ``5_route.odb`` the port-register delay buffers of the clock tree share
  their names with nets (``clknet_leaf_37_clk_regs_delay0``), so reading the
  SPEF of the routed database warns that such nodes are not found (STA-1652).
  The final stage renames them, so sign-off's parasitics are whole.

Incremental route in ECO 1
--------------------------

ECO 1 (``runs/eco_functional.rst``) ran the incremental route alone on the
machine, on 8 threads, with memory logged every minute and no stop on a
projection. With guides only for the 639 nets at new pins, the first pass
took 23 min 35 s and peaked at 30.2 GB, and the second 19 min 39 s at
30.5 GB, so memory is not what stops it on this machine. The third pass
stopped on DRT-1231 at an untouched register pin
(``u_array/g_lane[8].u_lane/acc[39]``), the trap that the closing notes
describe. Two more incremental routes followed on 14 threads
(attempts 4 and 5 of ECO 1): with every untouched net keeping its guides,
the first two passes took about 12 minutes each at 33.6 GB, and the third
pass stopped again on DRT-1231, first at the same pin and then, with that
net routed again too, at ``u_scalar/gamma_new[0]`` (scan input). The router
gives access points in an incremental run only to the nets that it routes,
and its third pass takes up untouched nets at its markers.

So no incremental route has finished on this block, and ``make eco`` does
not use one. It still runs ``flow/eco.tcl``, which routes the whole block
again. That script is the final stage's ``POST_DENSITY_FILL_TCL`` in the
frozen base, so changing it would redo the base's final stage; it stays as
release 1.1 has it.
