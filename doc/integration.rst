Wacke-DPD integration notes
===========================

Wacke-DPD is hardened flat on ASAP7 as one level, ``wacke_dpd``, with its six
``fakeram_256x128`` macros inside. The chip places it as a hard block, joins
its supplies on M9 and times it by its Liberty views. Ports, packets and
registers are specified in the interface document, and clocking, resets and
the floorplan in the block specification. These notes cover what the top
needs beyond them.

Every figure below comes from the release 1.0 build (``runs/release.rst``,
``runs/closure.rst``): a fresh clone of commit ``449b501`` built into an empty
folder by ``make signoff``, whose sign-off run ended SIGNOFF PASS, the views
that its ``make views`` wrote from the signed-off ``6_final.odb``, and
``make view-timing`` run on them in the same build folder.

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
which the check must fail. ``make view-timing`` compares the models with the
extracted block (section Timing views).

Outline and pins
----------------

The LEF outline is 235.44 x 157.68 um, with its origin at the die's
south-west corner. The core lies 1.08 um inside it on every side. Pins are
placed by ``flow/pins.tcl`` in bit order, from south to north on the west and
east edges and from west to east on the north and south edges. West and east
pins are 0.192 x 0.024 um on M4, north and south pins 0.032 x 0.192 um on M7.

The spans below are the extent of the pin shapes along their edge, as the
abstract step read them back from the LEF of the release 1.0 build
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
straps start at x = 2.68 um and the ``VDD`` straps at x = 13.48 um (abstract
step of the release 1.0 build, as for the pins). The supply pins have no
other shapes: ``flow/pdn_pins.tcl`` removes the pin shapes that pdngen gives
the core's M5 straps at the die edge (75 a net in this build). The top joins
the M9 straps where they lie, since M9 is obstructed everywhere else over
the block.

The platform gives M8 and M9 no resistance, which stops the drop analysis.
The top needs ``set_layer_rc`` for both, as ``flow/final.tcl`` does for the
block.

The specification allows a static drop of 3% per rail, with 3 mW per macro,
and the drops of the block and the top add. The sign-off run of the release
1.0 build fed each net at all eleven of its M9 straps from an ideal supply and
found:

.. list-table::
   :header-rows: 1

   * - rail
     - drop inside the block (estimate)
     - worst point
   * - ``VDD``
     - 1.84% (12.8 mV)
     - a hold buffer, (114.29, 88.83) um
   * - ``VSS``
     - 1.21% (8.5 mV)
     - the root buffer of lane 0's gated clock, (154.49, 98.28) um

That leaves the top 1.16% of the supply on ``VDD`` and 1.79% on ``VSS`` for
its own grid and bumps, less whatever the top's bumps add over an ideal feed
at the M9 straps. Power on the workload at TT was 76.6 mW in the same run,
with each macro taken at 3 mW. Both figures are estimates, because the
macros' power is that assumption and not a model of the macro.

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
the SS parasitics. In the release 1.0 build's sign-off run the mean arrival
of ``clk`` was 384.0 ps at SS and 231.6 ps at FF after the edge at the
block's pin, and that of ``mgmt_clk`` 141.2 ps and 82.8 ps.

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

The paths between the two clocks are bounded to one ``clk`` period without a
hold check. Every packet output (``pkt_out_data``, ``pkt_out_valid``,
``pkt_in_ready``) comes from a ``mgmt_clk`` register, so the packet port has
no other exception.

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
the clocks. The lengths in the release 1.0 build were (``scan_stitch.tcl`` in
its global placement log, ``3_3_place_gp.log``):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
   * - 0, 2, 4
     - ``clk``
     - 1,039 each
   * - 1, 3, 5
     - ``clk``
     - 1,040 each
   * - 6
     - ``clk``
     - 1,051
   * - 7
     - ``mgmt_clk``
     - 308

That is 7,596 flops, every flop of the block. The scan flops (``SDFH``) have only an inverting
output, so a bit leaves a chain of n flops inverted when n is odd. The chains
are stitched by placement, so every new build has new lengths, which its
placement log gives (``scan_stitch.tcl: chain N on CLOCK, M flops``).

Timing views
------------

The Liberty models are written from the routed block's extracted parasitics,
one corner a session, because with both corners loaded the fast model gets
the slow clock-to-output and hides hold misses at the top. The constraints
are read as the flow reads them, with ``scan_en`` free, so the models hold the
scan arcs beside the functional ones. The top applies each mode's case
analysis itself. Two settings differ from the sign-off constraints:

* The inputs have no driving cell, because the model would count its delay
  into every arc. The top's own drivers take its place.
* The 5% derates are left out, and the top derates the model's arcs as it
  does any other cell. The macros keep their 10%, which the top cannot apply
  inside the block.

Every arc counts from the clock edge at the block's pin, and the models
contain the insertion delay of both clock trees (minimum and maximum clock
tree path). Setup and hold requirements are single values that do not
depend on the input slew. Each output has a single clock-to-output arc for
each clock, a table over the load. The area in the models is that of the
cells and macros, not the outline, which the LEF gives. ``VDD`` and ``VSS``
appear as plain input pins without arcs.

``make view-timing`` (``scripts/view_timing.tcl``) times the extracted block
in OpenSTA with each corner's SPEF, propagated clocks and the SDC read twice,
each time in a session of its own: once with the models' settings, and once
as sign-off reads the ``func`` mode. For every port group it takes the worst
setup and hold requirement at the pin, or the longest and shortest
clock-to-output at 5 fF, and sets them beside the model's arcs. Its table is
``build/view_timing/view_timing.txt``.

.. list-table::
   :header-rows: 1

   * - ports
     - figure (ps)
     - SS model
     - SS block
     - FF model
     - FF block
   * - ``ref_data``
     - setup
     - -174.3
     - -163.2
     - -138.3
     - -129.4
   * -
     - hold
     - 281.5
     - 307.8
     - 180.3
     - 198.7
   * - ``ref_valid``
     - setup
     - -200.6
     - -190.6
     - -149.8
     - -141.2
   * -
     - hold
     - 241.5
     - 285.1
     - 174.5
     - 197.3
   * - ``ref_ready``
     - clock to output, longest
     - 519.9
     - 586.9
     - 313.2
     - 346.1
   * -
     - clock to output, shortest
     - 514.5
     - 505.2
     - 312.6
     - 304.3
   * - ``mon_data``
     - setup
     - -168.7
     - -153.8
     - -138.0
     - -127.1
   * -
     - hold
     - 277.1
     - 314.9
     - 181.4
     - 200.8
   * - ``mon_valid``
     - setup
     - -191.1
     - -177.2
     - -147.9
     - -137.5
   * -
     - hold
     - 237.4
     - 284.1
     - 170.1
     - 194.6
   * - ``mon_ready``
     - clock to output, longest
     - 538.4
     - 575.2
     - 315.7
     - 335.2
   * -
     - clock to output, shortest
     - 532.7
     - 501.2
     - 315.2
     - 294.7
   * - ``pkt_in_data``
     - setup
     - 80.5
     - 80.1
     - 27.0
     - 28.1
   * -
     - hold
     - 66.9
     - 71.6
     - 44.4
     - 48.7
   * - ``pkt_in_valid``
     - setup
     - 357.1
     - 369.0
     - 194.7
     - 204.4
   * -
     - hold
     - 8.7
     - 42.0
     - 18.0
     - 33.2
   * - ``pkt_out_ready``
     - setup
     - 194.6
     - 213.9
     - 92.5
     - 102.0
   * -
     - hold
     - 30.3
     - 47.0
     - 28.1
     - 36.9
   * - ``pkt_out_data``
     - clock to output, longest
     - 253.0
     - 279.2
     - 139.7
     - 151.9
   * -
     - clock to output, shortest
     - 238.8
     - 227.6
     - 134.8
     - 126.5
   * - ``pkt_out_valid``
     - clock to output, longest
     - 275.0
     - 312.1
     - 150.9
     - 168.0
   * -
     - clock to output, shortest
     - 274.0
     - 268.4
     - 150.3
     - 145.1
   * - ``pkt_in_ready``
     - clock to output, longest
     - 410.4
     - 445.1
     - 226.2
     - 242.0
   * -
     - clock to output, shortest
     - 410.1
     - 255.5
     - 221.2
     - 139.8
   * - ``scan_in[6:0]``
     - setup
     - -146.6
     - -133.9
     - -91.0
     - -80.2
   * -
     - hold
     - 274.0
     - 317.4
     - 179.7
     - 201.4
   * - ``scan_in[7]``
     - setup
     - 49.7
     - 47.5
     - 29.6
     - 31.5
   * -
     - hold
     - -11.9
     - 22.8
     - -5.0
     - 11.7
   * - ``scan_out[6:0]``
     - clock to output, longest
     - 704.9
     - 748.9
     - 420.0
     - 443.5
   * -
     - clock to output, shortest
     - 551.7
     - 514.7
     - 317.3
     - 295.1
   * - ``scan_out[7]``
     - clock to output, longest
     - 348.8
     - 377.4
     - 196.4
     - 209.8
   * -
     - clock to output, shortest
     - 342.6
     - 319.7
     - 194.0
     - 180.5
   * - ``clk``
     - insertion, earliest
     - 325.9
     - 330.7
     - 199.8
     - 198.7
   * -
     - insertion, latest
     - 408.9
     - 453.7
     - 258.6
     - 281.7
   * - ``mgmt_clk``
     - insertion, earliest
     - 106.4
     - 124.3
     - 65.8
     - 72.2
   * -
     - insertion, latest
     - 135.0
     - 168.4
     - 86.9
     - 102.3

Inputs give the worst setup and hold requirement over their ports,
outputs the longest and shortest clock-to-output at 5 fF, and the clocks the
earliest and latest register or macro clock pin. The block columns are
timed as sign-off reads the ``func`` mode.

Under the models' own settings the block gives every input requirement and
both clock insertions of the models within 0.1 ps, at SS and at FF. Each
model therefore holds its own corner alone, and no driver is counted into its
arcs. In every row the model has an arc on exactly as many ports as the block
has paths (29 of the 32 ``pkt_in_data`` bits, since bits 30 to 28 are
reserved and unread). What differs falls into three parts:

* Each output has one clock-to-output arc per clock, so the model has no
  separate shortest path. Under the models' settings
  the block's longest path lies within 15.9 ps (SS) and 7.4 ps (FF) of the
  model's arc. Its shortest path is up to 32.0 ps (SS) and 16.1 ps (FF)
  shorter than the model on most outputs, and much shorter on
  ``pkt_in_ready``, which also changes from ``u_link/closed_q``: 165.6 ps
  (SS) and 84.2 ps (FF) less than the model.
* The sign-off settings add the 5% derates and the ``BUFx2_ASAP7_75t_R``
  drive on every input, the clock pins included. Against the models they
  raise the input hold requirements by up to 46.7 ps at SS and 24.5 ps at FF
  on ``clk`` and by up to 34.7 ps and 16.7 ps on ``mgmt_clk``. The latest
  insertion grows by 44.8 ps (SS) and 23.1 ps (FF) on ``clk``, and by
  33.4 ps and 15.4 ps on ``mgmt_clk``.
* The models' requirements are single values that ignore the slew at the pin.

The top must therefore allow for the following:

* Hold at the registers that take the block's outputs is checked against
  the block column's shortest clock-to-output, not the model, above all on
  ``pkt_in_ready`` (244.5 ps at SS and 137.0 ps at FF under the models'
  settings, 255.5 ps and 139.8 ps under sign-off's). The block's own
  sign-off only keeps each output stable until its clock reaches the
  reference register near the mean arrival, plus the 8 ps hold uncertainty
  (minimum output delay 0).
* Where the top's drive at a pin is weaker than ``BUFx2_ASAP7_75t_R``, or
  its derate of the block is less than 5% on each internal path, the input
  requirements and insertions of the block column apply, not the model's.
* The reference and monitor inputs need their data held up to 281.5 ps
  (SS) and 181.4 ps (FF) after the clock edge at the block's pin by the
  model, and 314.9 ps and 200.8 ps by the block column. The budgets' minimum
  of 0 asks that the launching register be clocked no earlier than the
  block's mean arrival (384.0 ps at SS, 231.6 ps at FF), which leaves about
  69 ps and 31 ps for the top's own skew and uncertainty.
* The model gives ``scan_in[7]`` a hold requirement below zero (-11.9 ps at
  SS), the block column +22.8 ps.

Flat timing of the chip with the block's netlist and SPEF sees all of these
paths directly. The scan ports are timed with the ``func`` constraints. With
the ``shift`` constraints ``scan_en`` holds the test enable of the clock gates
at 1, and OpenSTA then passes no clock edge through the gates, so every
register behind them goes untimed. A trial of the script with them on the
earlier release build of RTL ``22470d5`` gave a worst ``scan_in`` hold
requirement of 165.5 ps at SS, against 330.8 ps with ``func``; that trial was
not repeated on the release 1.0 build.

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
of the block's instance (``read_spef -path``). It is the only way to see the
shortest clock-to-output paths and the sign-off derates inside the block at
the top.

Estimates
---------

``fakeram_256x128`` is an abstract with a typical-only Liberty, which the
constraints derate by 10% (0.90 early, 1.10 late) at every corner. Every
figure that rests on it is an estimate:

* slack on every path that starts or ends at a macro, at SS and FF, with the
  macro's 218 ps clock-to-output and 50 ps setup and hold, and any model arc
  or insertion whose worst path is such a path
* the power of 76.6 mW and the static drop of both rails, which take 3 mW per
  macro

In the release 1.0 build no worst path of a port row in the timing views
table starts or ends at a macro. The latest ``clk`` insertion ends at the
clock pin of ``u_residual_ram``, so it rests on that pin's load in the
abstract model and is an estimate. ``build/view_timing/view_timing.txt`` names
the register of every row, so this is checked again on each build.
