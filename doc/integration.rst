Wacke-DPD integration notes
===========================

Wacke-DPD is hardened flat on ASAP7 as one level, ``wacke_dpd``, with its six
``fakeram_256x128`` macros inside. The chip places it as a hard block, joins
its supply on M9 and times it by its Liberty views. Ports, packets and
registers are specified in the interface document, and clocking, resets and
the floorplan in the block specification. These notes cover what the top
needs beyond them.

Views
-----

``make views`` writes the hand-off views of the routed database
(``build/flow/results/asap7/wacke_dpd/base/6_final.odb``) into
``build/views/`` and then checks them.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``wacke_dpd.gds``
     - layout, the flow's ``6_final.gds``
   * - ``wacke_dpd.lef``
     - abstract with outline, pins and obstructions
   * - ``wacke_dpd_ss.lib``
     - timing model at SS (0.63 V, 100 C)
   * - ``wacke_dpd_ff.lib``
     - timing model at FF (0.77 V, 0 C)
   * - ``wacke_dpd.v``
     - flat netlist without physical-only cells
   * - ``wacke_dpd_ss.spef``, ``wacke_dpd_ff.spef``
     - parasitics extracted from the routing
   * - ``wacke_dpd_func.sdc``, ``wacke_dpd_shift.sdc``
     - the block's constraints in each mode, as sign-off reads them

``scripts/views.tcl`` runs in five OpenROAD sessions, selected by
``VIEWS_STEP``:

* ``ss`` and ``ff`` extract the parasitics and write the SPEF and the timing
  model of that corner, each with only its own corner's Liberty loaded;
* ``abstract`` writes the LEF and the netlist;
* ``func`` and ``shift`` write the constraints of that mode. A second SDC
  read into one session would add to the first, so each mode has its own.

``VIEWS_ODB`` and ``VIEWS_DIR`` override the database and the output folder.
The SDC steps read the SS parasitics, so ``ss`` must run before them. On a
database without routing, ``ss`` and ``ff`` fall back to placement estimates
and say so in their log. Such views serve for trials only.

``scripts/check_views.tcl`` fails unless every view exists and is not empty,
the LEF has the database's outline and every pin with its direction, use and
bounding box, both Liberty files have exactly the LEF's pins with the same
signal directions, and the clock insertion on ``clk`` is smaller at FF than at
SS. ``tests/cases/views_damage.tcl`` makes a damaged copy of the views on
which the check must fail.

Outline and pins
----------------

The LEF outline is the die of the flow configuration, 235.44 x 157.68 um,
with its origin at the die's south-west corner. The core lies 1.08 um inside
it on every side. Pins are placed at the floorplan by ``flow/pins.tcl`` in bit
order, from south to north on the west and east edges and from west to east
on the north and south edges. West and east pins are 0.192 x 0.024 um on M4,
north and south pins 0.032 x 0.192 um on M7.

The spans below were measured on the LEF of the release build
(``runs/signoff.rst``), and are the same as on the earlier clock-tree run
``cts 1``.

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

Power
-----

``VDD`` and ``VSS`` are block pins on M9, eleven vertical straps of each net,
0.8 um wide at a pitch of 21.6 um, running from y = 1.07 to 156.61 um. The
``VSS`` straps start at x = 2.68 um and the ``VDD`` straps at x = 13.48 um.
The core's narrow M5 straps reach the north and south edges, so they also
appear as small M5 shapes in both supply pins. The top connects on M9.

The LEF obstructs M1 to M9 over the whole outline, so the top routes no
signal across the block.

The platform gives M8 and M9 no resistance, which stops the drop analysis.
The top needs ``set_layer_rc`` for both, as ``flow/final.tcl`` does for the
block. The specification allows a static drop of 3% per rail, with 3 mW per
macro. The drops of the block and the top add, so the top must leave room
within that limit for the block's own drop, as the block's sign-off run
reports it.

Clocks and constraints
----------------------

The two clocks have no phase relation. ``scan_en`` is held at 0 in ``func``
and at 1 in ``shift``.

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

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. The SDC
drives every input with ``BUFx2_ASAP7_75t_R`` and loads every output with
5 fF.

The budgets below are the delays outside the block, as maximum input and
output delays with a minimum of 0. They count from the mean clock arrival at
the block's registers, so each names a register near that mean as its
``-reference_pin``. The written SDC files name the registers chosen with the
SS parasitics.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``ref_data``, ``ref_valid``, ``ref_ready``
     - ``clk``
     - 612 ps
   * - ``mon_data``, ``mon_valid``, ``mon_ready``
     - ``clk``
     - 424 ps
   * - ``pkt_in_*``, ``pkt_out_*``
     - ``mgmt_clk``
     - 1.28 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 40% of the period
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``mgmt_clk``
     - 40% of the period

``rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each is
synchronised inside the block and bounded to one period of its own clock,
without a hold check. Their minimum length is given in the specification's
section on resets. The paths between the two clocks carry the same kind of
bound, and ``pkt_out_data`` is bounded to one ``mgmt_clk`` period from
``clk``.

Timing models
-------------

The Liberty models are written from the routed block's extracted parasitics,
one corner a session, because with both corners loaded the fast model gets
the slow clock-to-output and hides hold misses at the top. The constraints
are read as the flow reads them, with ``scan_en`` free, so the models hold the
scan arcs beside the functional ones. The top applies each mode's case
analysis itself.

Two settings differ from the sign-off constraints, so that nothing is counted
twice at the top:

* The inputs have no driving cell, because the model would count its delay
  into every arc. The top's own drivers take its place.
* The 5% derates are left out, because the top derates the model's arcs as it
  does any other cell. The macros keep their 10%, which the top cannot apply
  inside the block.

The models contain the insertion delay of both clock trees (minimum and
maximum clock tree path), and every arc counts from the clock pin. The top's
tree must allow for this latency. The reference and monitor inputs go
straight into flops behind the block's clock tree, so their hold requirement
at the pin is close to the insertion delay. That data must stay valid this
long after the clock edge at the block's ``clk`` pin, which the top reaches by
clocking the launching flops late enough or by delay on the data.

Setup and hold requirements are single values that do not depend on the
input slew. The area in the models is that of the cells and macros, not the
outline, which the LEF gives. ``VDD`` and ``VSS`` appear in the models as
plain input pins without arcs.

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
of the block's instance (``read_spef -path``).

Scan
----

The block has eight scan chains with a shared ``scan_en``. Chains 0 to 6 hold
``clk`` registers and chain 7 the ``mgmt_clk`` registers, so no chain crosses
between the clocks. In shift mode both clocks run at 10 ns with ``scan_en``
at 1. ``scan_en`` is also the test enable of the engine's clock gates, which
then pass the clock whatever the pass enable.

The scan flops (``SDFH``) have only an inverting output, so a bit leaves a
chain of n flops inverted when n is odd. The flow's placement log gives each
chain's length (``scan_stitch.tcl: chain N on CLOCK, M flops``).

Estimates
---------

Every figure whose path passes through a macro rests on ``fakeram_256x128``,
an abstract with a typical-only Liberty that the constraints derate by 10%
(0.90 early, 1.10 late) at every corner. Such figures are estimates. This
covers the model arcs and slack on macro paths at SS and FF, the maximum
clock insertion in the models where it ends at a macro's clock pin, and power
and drop, which take 3 mW per macro.
