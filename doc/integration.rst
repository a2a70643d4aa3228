Wacke-DPD integration notes
===========================

Wacke-DPD is hardened flat on ASAP7 as one level, ``wacke_dpd``, with its six
``fakeram_256x128`` macros inside. The chip places it as a hard block, joins
its supplies on M9 and times it by its Liberty views. Ports, packets and
registers are specified in the interface document, and clocking, resets and
the floorplan in the block specification. These notes cover what the top
needs beyond them.

Every figure below comes from the release 1.1 build (a fresh clone of
commit ``36f685d`` built by ``make signoff``, ``runs/release.rst``, Release
1.1) and its runs: the report of its passing release run, the signed-off
``6_final.odb``, the views that ``make views`` wrote from that database and
the summary of ``make view-timing`` on those views. The few figures that
these runs do not measure name the run they come from. ECO 1 is not signed
off, so these views and figures stay those of release 1.1.

Views
-----

``make views`` writes the hand-off views into ``build/views/`` and then
checks them. They come from ``build/flow/results/asap7/wacke_dpd/base/6_final.odb``,
the database that ``make signoff`` hands to the sign-off command, and the
GDS is that database's ``6_final.gds``.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``wacke_dpd.gds``
     - layout, the flow's ``6_final.gds``
   * - ``wacke_dpd.lef``
     - abstract with outline, pins and obstructions
   * - ``wacke_dpd_ss_early.lib``, ``wacke_dpd_ss_late.lib``
     - timing views at SS (0.63 V, 100 C), read with ``read_liberty -min``
       and ``-max``
   * - ``wacke_dpd_ff_early.lib``, ``wacke_dpd_ff_late.lib``
     - timing views at FF (0.77 V, 0 C), read the same way
   * - ``wacke_dpd.v``
     - flat netlist without physical-only cells
   * - ``wacke_dpd_ss.spef``, ``wacke_dpd_ff.spef``
     - parasitics extracted from the routing
   * - ``wacke_dpd_func.sdc``, ``wacke_dpd_shift.sdc``
     - the block's constraints in each mode, as sign-off reads them

``scripts/views.tcl`` runs in five OpenROAD sessions, selected by
``VIEWS_STEP``:

* ``ss`` and ``ff`` extract the parasitics and write the SPEF of that
  corner, each with only its own corner's Liberty loaded.
* ``abstract`` writes the LEF and the netlist. It then reads the LEF back and
  logs the edge, layer and span of every port group and the supply straps
  (``views_abstract.log``), which the next section quotes.
* ``func`` and ``shift`` write the constraints of that mode. A second SDC
  read into one session would add to the first, so each mode has its own.

Between the SPEF and the layout steps, ``make view-liberty`` writes the
four Liberty files (section Timing views). ``VIEWS_ODB`` and ``VIEWS_DIR``
override the database and the output folder.
The SDC steps read the SS parasitics, so ``ss`` must run before them. On a
database without routing, ``ss`` and ``ff`` fall back to placement estimates
and say so in their log. Such views serve for trials only.

``scripts/check_views.tcl`` fails unless every view exists and is not empty,
the LEF has the database's outline and every pin with its direction, use and
bounding box, every Liberty file has exactly the LEF's signal pins with the
same directions and the supplies as ``pg_pin`` groups, and the clock
insertion on ``clk`` is smaller at FF than at SS in both the early and the
late files. ``tests/cases/views_damage.tcl`` makes a damaged copy of the views on
which the check must fail. ``make view-timing`` compares the views with the
extracted block (section Timing views).

Outline and pins
----------------

The LEF outline is 235.44 x 157.68 um, with its origin at the die's
south-west corner. The core lies 1.08 um inside it on every side. Pins are
placed by ``flow/pins.tcl`` in bit order, from south to north on the west and
east edges and from west to east on the north and south edges. West and east
pins are 0.192 x 0.024 um on M4, north and south pins 0.032 x 0.192 um on M7.

The spans below are the extent of the pin shapes along their edge in the LEF
of the release 1.1 build, which the abstract step also logs
(``views_abstract.log``).

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span (um)
   * - ``ref_data[127:0]``, ``ref_ready``, ``ref_valid``
     - 130
     - west
     - M4
     - y 2.64 to 155.02
   * - ``mon_data[95:0]``, ``mon_ready``, ``mon_valid``
     - 98
     - south
     - M7
     - x 2.62 to 117.15
   * - ``rst_n``, ``clk``, ``mgmt_clk``, ``mgmt_rst_n``
     - 4
     - north
     - M7
     - x 68.67 to 81.89
   * - ``pkt_in_data[31:0]``, ``pkt_in_ready``, ``pkt_in_valid``,
       ``pkt_out_data[31:0]``, ``pkt_out_ready``, ``pkt_out_valid``
     - 68
     - north
     - M7
     - x 135.87 to 184.54
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - east
     - M4
     - y 6.86 to 64.82

The LEF obstructs M1 to M9 over the whole outline, so the top routes no
signal across the block.

Power
-----

``VDD`` and ``VSS`` are block pins on M9, eleven vertical straps of each net,
0.8 um wide at a pitch of 21.6 um, from y = 1.071 to 156.609 um. The ``VSS``
straps start at x = 2.68 um and the ``VDD`` straps at x = 13.48 um (LEF of
the release 1.1 build, as for the pins). The supply pins have no other
shapes: ``flow/pdn_pins.tcl`` removes the pin shapes that pdngen gives the
core's M5 straps at the die edge (75 a net in the closure build,
``runs/closure.rst``). The top joins the M9 straps where they lie, since M9
is obstructed everywhere else over the block.

The platform gives M8 and M9 no resistance, which stops the drop analysis.
The top needs ``set_layer_rc`` for both, as ``flow/final.tcl`` does for the
block.

The specification allows a static drop of 3% per rail, with 3 mW per macro,
and the drops of the block and the top add. The sign-off run of
the release 1.1 build fed each net at all eleven of its M9 straps from an
ideal supply, and both rails passed:

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the block (estimate)
     - worst point
   * - ``VDD``
     - 1.25% (8.8 mV)
     - the clock buffer ``clkbuf_2_1_0_sequencer_clk``
       (``BUFx12_ASAP7_75t_L``), (105.35, 71.01) um
   * - ``VSS``
     - 1.20% (8.4 mV)
     - the macro ``u_product_ram/u_macro`` (``fakeram_256x128``),
       (226.00, 114.48) um

That leaves the top 1.75% of the supply on ``VDD`` and 1.80% on ``VSS`` for
its own grid and bumps, less whatever the top's bumps add over an ideal feed
at the M9 straps. Power on the workload (``func``, TT) was 68.0 mW in the
same run, with each macro taken at 3 mW. Both figures are estimates, because
the macros' power is that assumption and not a model of the macro.

Clocks and constraints
----------------------

The two clocks have no phase relation. ``scan_en`` is held at 0 in ``func``
and at 1 in ``shift``, and is also the test enable of the engine's clock
gates.

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 941 ps
     - 10 ns
   * - ``mgmt_clk``
     - 3.2 ns
     - 10 ns

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with
derates of 5% early and late on cells and nets and 10% on the macros.

The budgets below are the delays outside the block, given as maximum input
and output delays with a minimum of 0. They count from the mean clock
arrival at the block's registers, so each names a register near that mean as
its ``-reference_pin``. The written SDC files name the registers chosen with
the SS parasitics. In the sign-off run of the release 1.1 build the mean
arrival of ``clk`` was 377.9 ps at SS and 226.5 ps at FF after the edge at the
block's pin, and that of ``mgmt_clk`` 195.0 ps and 115.9 ps, the same in both
modes. The reference pins of that build are
``u_basis/p5_line[68]$_DFFE_PP_/CLK`` on ``clk`` and
``u_link/u_request/memory_q[4][10]$_DFFE_PP_/CLK`` on ``mgmt_clk`` in
``func``, and ``u_capture/ref_data_q[124]$_DFF_P_/CLK`` and
``u_mgmt_reset/u_sync/q$_DFF_P_/CLK`` in ``shift``.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``ref_data``, ``ref_valid``, ``ref_ready``
     - ``clk``
     - 612 ps
     - 612 ps
   * - ``mon_data``, ``mon_valid``, ``mon_ready``
     - ``clk``
     - 424 ps
     - 424 ps
   * - ``pkt_in_*``, ``pkt_out_*``
     - ``mgmt_clk``
     - 1.28 ns
     - 1.28 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 376.4 ps (40%)
     - 4 ns (40%)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``mgmt_clk``
     - 1.28 ns (40%)
     - 4 ns (40%)

The sign-off configuration holds the same ports to a driver and a load,
which the SDC sets in both modes:

* every input, the clocks, resets and ``scan_en`` included, is driven by
  ``BUFx2_ASAP7_75t_R``
* every output drives 5 fF

The top must drive the block's pins no more weakly and load them no more
heavily, or time the block flat with its netlist and SPEF.

The paths between the two clocks are bounded both ways to one ``clk`` period
(941 ps in ``func``, 10 ns in ``shift``) without a hold check. Every packet
output (``pkt_out_data``, ``pkt_out_valid``, ``pkt_in_ready``) comes from a
``mgmt_clk`` register, so the packet port has no other exception.

Resets
------

``rst_n`` (core) and ``mgmt_rst_n`` (management) are active low and
asynchronous at the pins. Each is synchronised in its own domain and bounded
in the SDC to one period of its own clock, without a hold check. The
specification (section Minimum reset length) derives what the top must
respect:

* Each pin must stay low for at least 40 ns, which is 43 cycles of ``clk``
  and 13 of ``mgmt_clk``. Both clocks must run while either reset is low.
* The specification puts no order on the two resets. Either may be
  asserted alone or both together. Either one resets the packet link, and
  each resets its own domain.
* The outputs are undefined from power-up until a reset has been held for
  three edges of its clock.
* After the later pin rises, ``ref_ready`` and ``mon_ready`` return within
  3.8 ns of ``rst_n``. ``pkt_in_ready`` returns within 31.2 ns of ``rst_n``
  and 28.4 ns of ``mgmt_rst_n``. A host that raises ``pkt_in_valid`` in the
  first cycle after a reset only waits for ``pkt_in_ready``.

Scan
----

The block has eight scan chains with a shared ``scan_en``. In shift mode
both clocks run at 10 ns with ``scan_en`` at 1, and the engine's clock gates
then pass the clock whatever the pass enable. Chains 0 to 6 hold ``clk``
registers and chain 7 the ``mgmt_clk`` registers, so no chain crosses between
the clocks. The chains of the release 1.1 build, traced in its
``6_final.odb``, are:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - bit at ``scan_out``
     - first flop
     - last flop
   * - 0
     - ``clk``
     - 1,039
     - inverted
     - ``u_scalar/u_divider/remainder[35]$_DFF_P_``
     - ``u_vector/direction_shifted[5]$_DFF_P_``
   * - 1
     - ``clk``
     - 1,040
     - true
     - ``u_vector/direction_written[2]$_DFF_P_``
     - ``u_array/g_lane[11].u_lane/sum_1[6]$_DFF_P_``
   * - 2
     - ``clk``
     - 1,039
     - inverted
     - ``u_array/g_lane[11].u_lane/sum_1[2]$_DFF_P_``
     - ``u_vector/x_vector[5][1]$_DFFE_PP_``
   * - 3
     - ``clk``
     - 1,040
     - true
     - ``u_sequencer/qq_clear$_SDFF_PP0_``
     - ``u_basis/phi[123]$_DFF_P_``
   * - 4
     - ``clk``
     - 1,039
     - inverted
     - ``u_basis/p5_line[32]$_DFFE_PP_``
     - ``u_basis/g_tap[9].delay[1]$_SDFFE_PP0P_``
   * - 5
     - ``clk``
     - 1,040
     - true
     - ``u_basis/g_tap[9].delay[2]$_SDFFE_PP0P_``
     - ``u_array/g_lane[0].u_lane/acc[16]$_SDFFE_PP0P_``
   * - 6
     - ``clk``
     - 1,051
     - inverted
     - ``u_array/g_lane[0].u_lane/product[24]$_DFF_P_``
     - ``u_capture/ref_data_q[116]$_DFF_P_``
   * - 7
     - ``mgmt_clk``
     - 308
     - true
     - ``u_link/u_response/u_write_pointer_sync/meta_q[0]$_DFF_P_``
     - ``u_link/u_request/memory_q[4][24]$_DFFE_PP_``

That is 7,596 flops, every flop of the block. The scan flops
(``SDFHx1_ASAP7_75t_L`` to ``SDFHx4_ASAP7_75t_L``) have only an inverting
output, so a bit leaves a chain of n flops inverted when n is odd. The chains
are stitched by placement at global placement, and stitched again at the
clock tree stage, leaf by leaf, so that neighbours in a chain share a clock
leaf buffer. Each build's clock tree log (``4_1_cts.log``) gives the order it
used (``scan_chains.tcl: chain N on CLOCK, M flops``).

Timing views
------------

The top times the block by two Liberty files a corner, an early and a late
one, read into its timer as the corner's minimum and maximum library::

    read_liberty -corner ss -min wacke_dpd_ss_early.lib
    read_liberty -corner ss -max wacke_dpd_ss_late.lib

The late file holds the longest clock-to-output and the largest output slew,
the early file the shortest clock-to-output and the smallest output slew.
Both hold the same setup and hold requirements, each the largest the block
has, so either file may serve a check. Each view bounds the block under
these conditions at its pins:

.. list-table::
   :header-rows: 1

   * - condition
     - range
     - carried in the views as
   * - slew at ``clk`` and ``mgmt_clk``
     - 5 to 60 ps
     - ``max_transition``
   * - slew at every other input, ``scan_en`` included
     - 5 to 80 ps
     - ``max_transition``
   * - load on every output
     - 0.5 to 10 fF
     - ``max_capacitance``
   * - derate of the top on the block's arcs
     - none, or the top's 5% on cell and net delays
     - (stated here only)

The top's timer flags a pin outside its range, and the top then times the
block flat. The views already hold the block's own 5% derates and the
macros' 10%, so the top needs none on them. Its usual 5% on cell and net
delays (``set_timing_derate -early 0.95 -late 1.05``) may reach the block's
arcs as it reaches any cell, which only adds pessimism. A derate of the
check arcs (``-cell_check``) must not reach them, because 1.05 on a negative
setup requirement makes it more negative, which is optimistic. The views contain no clock
uncertainty, which the top adds itself.

Every arc counts from the clock edge at the block's pin. Setup and hold
requirements are tables over the slew at the clock pin and at the data pin,
and clock-to-output and output slew are tables over the clock pin's slew and
the load. The resets have no arcs: they are asynchronous at the pins, and
the block bounds the path from each pin to its synchroniser itself.
``scan_en`` has setup and hold arcs on both clocks, measured with the case
analysis off, for a scan test that switches it. In both modes the top holds
it constant and its arcs time nothing. The same views serve ``func`` and
``shift``: each table holds the worse figure of the two modes, and the clock
periods do not enter any arc. The clock insertion (``min_clock_tree_path``
and ``max_clock_tree_path``) is the earliest and latest register or macro
clock pin over the whole clock slew range. The input capacitance is that of
the net at the pin, wire included, the larger of rise and fall in the late
file and the smaller in the early file.

``make view-liberty`` writes the views. ``scripts/view_measure.tcl`` times
the extracted block in four OpenROAD sessions side by side (SS and FF,
``func`` and ``shift``), with the sign-off constraints and derates but no
driving cell, and with input and output delays of 0 against each port's own
clock and no uncertainty, so that every figure follows from the worst slack
at the port. It sweeps the grid of ``scripts/view_conditions.txt``: nine
clock slews, and nine pairs of input slew and output load. At the nominal
point (20 ps, 20 ps, 5 fF) the worst port of each group is timed again by a
path search, which must give the same figure within 0.01 ps and names the
register. In ``shift`` the case analysis of ``scan_en`` is moved from the
port to the scan flops' enables, because ``scan_en`` at 1 on the test enable
of a clock gate stops OpenSTA from passing the clock, and every register
behind a gate would go untimed. ``scripts/view_liberty.py`` then writes the
tables. Each table point takes the worst figure of the grid points around
it, so that linear interpolation inside any cell of the grid stays at or
beyond the block at all four corners of the cell. Where a figure is
monotone in slew and load inside a cell, which the kit's tables make it,
that bounds the block over the whole range, at the cost of about one grid
step of pessimism. The outputs are not monotone everywhere. The first
``make view-timing`` on the release 1.0.1 database found, at the middle of
one cell (7.5 ps at ``clk``, 9 fF), a shortest clock-to-output of
``pkt_out_valid`` 1.5 ps (0.6%) and its output slew 5.5 ps (9%) below all
four corners at SS. The output tables therefore take a further 1% on delay
and 15% on slew, late up and early down, and the whole check passed with
them.
Setup and hold requirements showed no such dip and take no margin. Points
inside a cell other than its middle were not timed.

``make view-timing`` is the check. It times the block afresh at every grid
point and at the middle of every grid cell, at SS and FF in both modes,
reads the views as the top does (``-min`` and ``-max``, in a netlist that
holds only the block, once without derate and once with the top's 5%), and
fails on any figure where a view is optimistic against the block, or where
the block has a path and the view no arc. Its table is
``build/view_timing/view_timing.txt``. ``make view-timing-bad`` shortens
the late clock-to-output of ``ref_ready`` by 20 ps in a copy of the SS views
and passes only when the check fails on that row.

The table below comes from ``make view-timing`` on the views of
the release 1.1 build (``runs/view_timing.txt``), written into this file by
``scripts/integration_table.py`` from its nominal-point summary. It gives,
for the worst port of each group at the nominal point (20 ps at the clock
pin, 20 ps at the data pin, 5 fF), the view as the timer reads it without
derate and the block in ``func``;
the block in ``shift`` is the third column of ``runs/view_timing.txt``.
Late figures come from the late file, early ones from the early file,
and the requirements from either. The view minus the block is the
pessimism that the views cost at that point:

.. list-table::
   :header-rows: 1

   * - figure
     - SS (ps)
     - FF (ps)
   * - setup and hold requirements
     - 2.2 to 3.4
     - 1.2 to 2.8
   * - clock insertion
     - 3.2 to 10.6
     - 2.1 to 5.9
   * - latest clock-to-output
     - 6.4 to 10.1
     - 3.2 to 5.6
   * - earliest clock-to-output
     - 4.2 to 6.5
     - 2.4 to 3.9

Over the 416 rows of the check's table (every corner, mode and derate, each
the smallest margin over the grid points and cell middles) no view figure
falls short of the block. The smallest margin is 0.0 ps, where a table point
holds the block's own figure.

.. view table begin

.. list-table::
   :header-rows: 1

   * - ports
     - figure (ps)
     - SS view
     - SS block
     - FF view
     - FF block
   * - ``ref_data``
     - setup
     - -116.7
     - -119.7
     - -86.4
     - -89.1
   * -
     - hold
     - 291.4
     - 288.1
     - 182.3
     - 180.1
   * - ``ref_valid``
     - setup
     - -197.0
     - -200.4
     - -129.5
     - -131.5
   * -
     - hold
     - 279.3
     - 275.9
     - 179.9
     - 177.5
   * - ``ref_ready``
     - clock to output, late
     - 586.7
     - 577.2
     - 340.9
     - 335.8
   * -
     - clock to output, early
     - 498.2
     - 504.7
     - 291.1
     - 295.0
   * - ``mon_data``
     - setup
     - -48.3
     - -51.4
     - -68.9
     - -71.6
   * -
     - hold
     - 266.1
     - 262.8
     - 174.7
     - 172.5
   * - ``mon_valid``
     - setup
     - -151.5
     - -154.5
     - -112.7
     - -115.5
   * -
     - hold
     - 251.3
     - 248.0
     - 165.1
     - 162.9
   * - ``mon_ready``
     - clock to output, late
     - 524.7
     - 516.2
     - 301.7
     - 297.2
   * -
     - clock to output, early
     - 441.6
     - 447.5
     - 258.2
     - 261.8
   * - ``pkt_in_data``
     - setup
     - 100.8
     - 98.3
     - 32.3
     - 29.9
   * -
     - hold
     - 71.1
     - 68.6
     - 54.7
     - 52.8
   * - ``pkt_in_valid``
     - setup
     - 314.5
     - 311.9
     - 173.3
     - 172.1
   * -
     - hold
     - 75.7
     - 73.5
     - 53.9
     - 52.2
   * - ``pkt_out_ready``
     - setup
     - 289.6
     - 287.1
     - 143.9
     - 141.6
   * -
     - hold
     - 50.1
     - 47.7
     - 49.8
     - 47.9
   * - ``pkt_out_data``
     - clock to output, late
     - 384.3
     - 377.6
     - 213.9
     - 210.5
   * -
     - clock to output, early
     - 278.7
     - 283.4
     - 161.5
     - 164.6
   * - ``pkt_out_valid``
     - clock to output, late
     - 397.7
     - 391.3
     - 220.6
     - 217.4
   * -
     - clock to output, early
     - 329.3
     - 333.6
     - 187.0
     - 189.5
   * - ``pkt_in_ready``
     - clock to output, late
     - 508.1
     - 500.6
     - 284.3
     - 280.2
   * -
     - clock to output, early
     - 316.1
     - 320.3
     - 179.9
     - 182.3
   * - ``scan_in[6:0]``
     - setup
     - -94.5
     - -97.7
     - -53.4
     - -55.7
   * -
     - hold
     - 309.1
     - 306.6
     - 182.0
     - 180.1
   * - ``scan_in[7]``
     - setup
     - 9.6
     - 6.8
     - 6.3
     - 4.3
   * -
     - hold
     - 67.8
     - 65.2
     - 40.1
     - 38.1
   * - ``scan_out[6:0]``
     - clock to output, late
     - 667.1
     - 657.0
     - 396.4
     - 390.8
   * -
     - clock to output, early
     - 534.1
     - 540.2
     - 309.3
     - 312.8
   * - ``scan_out[7]``
     - clock to output, late
     - 453.1
     - 445.8
     - 264.2
     - 260.2
   * -
     - clock to output, early
     - 372.4
     - 377.2
     - 220.5
     - 223.3
   * - ``scan_en`` on ``clk``
     - setup
     - 431.7
     - 429.0
     - 272.5
     - 270.5
   * -
     - hold
     - 253.7
     - 251.2
     - 138.2
     - 136.3
   * - ``scan_en`` on ``mgmt_clk``
     - setup
     - 850.2
     - 847.2
     - 496.2
     - 494.0
   * -
     - hold
     - -200.3
     - -202.9
     - -131.2
     - -133.1
   * - ``clk``
     - insertion, earliest
     - 282.1
     - 286.4
     - 170.1
     - 173.4
   * -
     - insertion, latest
     - 449.9
     - 439.3
     - 275.8
     - 269.9
   * - ``mgmt_clk``
     - insertion, earliest
     - 167.2
     - 170.4
     - 100.1
     - 102.2
   * -
     - insertion, latest
     - 216.7
     - 211.3
     - 132.2
     - 129.1

.. view table end

The block's figures change with the slew at its pins, so they differ from a
timing of the block with a ``BUFx2_ASAP7_75t_R`` on every input, which also
counts that driver's delay into the clock insertion. With the pin
capacitance of ``clk`` (5.5 to 6.6 fF) that driver gives a slew inside the
range above.

What the views cannot carry, and the top must allow for itself:

* its own clock uncertainty, and the skew of its tree up to the block's
  clock pins
* slews or loads outside the stated ranges, which need flat timing of the
  chip with the block's netlist and SPEF
* the asynchronous resets, for which the minimum length and the order in
  the section Resets stand
* the estimates on macro paths in the section Estimates

The budgets of the block (section Clocks and constraints) and its views
agree: the budgets count from the mean clock arrival at the block's
registers, the views from the edge at the pin, and a top that meets the
views meets the block's own sign-off only where its launching and capturing
registers keep the budgets' minimum delay of 0.

Netlist and parasitics
----------------------

The netlist is the routed block, flat, with its clock tree, repair buffers and
stitched scan chains. Physical-only cells (taps and fill) are removed, and
there are no supply pins. A simulation of it needs the kit's cell models and
a model of ``fakeram_256x128``. The kit's behavioural model ORs each write into
the old word, so the project's plain-overwrite model
(``tb/models/fakeram_256x128.v``) must be used.

The platform's extraction rules have one corner, so the SS and FF SPEF files
hold the same values. Flat timing of the chip reads the netlist and the SPEF
of the block's instance (``read_spef -path``). It serves where a pin's slew
or load lies outside the range of the timing views.

Estimates
---------

``fakeram_256x128`` is an abstract with a typical-only Liberty, which the
constraints derate by 10% (0.90 early, 1.10 late) at every corner. Every
figure that rests on it is an estimate:

* slack on every path that starts or ends at a macro, at SS and FF, with the
  macro's 218 ps clock-to-output and 50 ps setup and hold, and any view arc
  or insertion whose worst path is such a path
* the power of 68.0 mW and the static drop of both rails, which take 3 mW per
  macro

In the release 1.1 build no port's worst path at the nominal point starts
or ends at a macro. The latest ``clk`` insertion ends at the
clock pin of ``u_residual_ram``, so it rests on that pin's load in the
abstract model and is an estimate. ``build/view_timing/view_timing.txt`` names
the register of each group's worst port, so this is checked again on each
build.
