Power grid
==========

Run ``grid``: the grid of ``flow/pdn.tcl`` judged before placement, for the
two grid misses of the release build's sign-off (``drc`` and ``ir``). It
built the floorplan from this branch's checkout (``make floorplan``,
2 threads), streamed it to GDS and ran sign-off's copy of the platform's
rule deck on it. The drop was computed on the release build's final
database with its grid rebuilt, by OpenROAD's ``analyze_power_grid``.

Cause
-----

The M5 to M8 via stacks sit under 0.8 um M8 straps. The full cut array of
the old connection (seven rows at 114 nm) drew M6 pads 716 and 738 nm tall,
and the deck allows 640 nm (M6.W.2). Sign-off found 145 of them in the 77
windows it drew.

The VSS drop of 21.9 mV (3.13%) lay in the 10 um channel between the
monitor pair's macros. The core's M5 pattern is blocked over each macro and
its halo, and there it left one VSS strap in the middle of the channel, so
every rail ran up to 5.3 um to it and the strap fed a 10 um column. Its
voltage peaked at about 18 mV halfway between the M8 straps, against 3 to
6 mV at the stacks. The channel draws 5.5 uA/um2 there, 2.8 times the
engine band's density, and holds clock buffers of the lanes' gated trees.
VDD had two straps in the same channel and stayed at 1.74%.

Fix
---

* The M5 to M8 connection takes ``-cut_pitch 0.078 -max_rows 8``, in the
  core and the macro grid. The stacks have eight rows of cuts, M6 pads of
  578 and 600 nm, and cut spacing of 46 nm on V5, V6 and V7.
* Every row end beside a macro gets a strap of each net within 2.7 um. In
  this floorplan that adds 11 M5 straps (six VDD, five VSS), six of them
  in the three pair channels.

The derivation of the strap sizes is in the power section of the block
specification.

Rule deck
---------

Sign-off's copy of the platform's rule deck ran with klayout on fourteen
10 um windows clipped from each floorplan GDS, one thread. The
old grid came from the release build's floorplan database, the new one from
this branch's. The windows cover M5 to M8 stacks of both nets in the
engine band (one at sign-off's first marker, 23.68, 46.28), in the three pair
channels and in both wider gaps of the macro row, stacks of the macro grid,
M8 to M9 vias of both nets, the north edge, and the south-west and east
edges of the core:

    (100, 85)-(110, 95)      (110, 63)-(120, 73)      (19, 41)-(29, 51)
    (35, 106)-(45, 116)      (205, 128)-(215, 138)    (180, 148)-(190, 157.68)
    (0, 0)-(10, 10)          (131, 20)-(141, 30)      (117, 95)-(127, 105)
    (225.44, 60)-(235.44, 70) (8, 30)-(18, 40)        (105, 73)-(115, 83)
    (205, 95)-(215, 105)     (60, 138)-(70, 148)

Markers within 50 nm of a window's edge come from the clipping and are left
out. They fall in the same 31 rules for both grids, besides one M6.W.2 of
the old grid. A marker of the old grid::

    M6.W.2 : Max. vertical width of M6 : 640nm
    polygon: (23.653,45.911;23.653,46.649;23.707,46.649;23.707,45.911)

.. list-table::
   :header-rows: 1

   * - rule
     - old grid
     - new grid
   * - M6.W.2
     - 23
     - 0
   * - V2.M3.AUX.2
     - 675
     - 927
   * - V4.M5.AUX.2
     - 75
     - 111
   * - V0.S.1
     - 6
     - 6
   * - NSELECT.PSELECT.AUX.1
     - 1
     - 1

V2.M3.AUX.2 and V4.M5.AUX.2 are among the 16 rules that sign-off finds on
stock blocks too and does not judge. They grow with the rail vias of the extra
straps. Inside the windows the new grid has no marker of V5 to V8 spacing, of
M6, M7 or M8 width, or of any enclosure rule. NSELECT.PSELECT.AUX.1 marks the
corner cell at the core's south-west corner (1.08, 1.08) in both, not the
grid.

A measurement of the whole die's GDS with klayout's region functions (our
own script, not the deck) gives the same picture for every stack:

.. list-table::
   :header-rows: 1

   * - figure
     - old grid
     - new grid
   * - M5 to M8 stacks (M6 pads)
     - 661
     - 743
   * - M6 pads taller than 640 nm
     - 661
     - 0
   * - tallest M6 pad (nm)
     - 738
     - 600
   * - M6 pads whose height is a multiple of 64 nm (M6.W.3)
     - 0
     - 0
   * - M7 pads wider than 640 nm
     - 0
     - 0
   * - V5, V6 and V7 cuts
     - 4,627 each
     - 5,944 each
   * - V5 pairs under 33 nm, V6 and V7 pairs under 45 nm, V8 pairs under 57 nm
     - 0
     - 0

The deck also ran on a strip of 24 windows, 9.81 um wide, across the whole
die from y = 63 to 73 um, where the macro row's halo meets the engine band
and the VSS M8 strap at 67.88 um carries the stacks of every channel and
gap. The old grid has 44 M6.W.2 markers there, the new one none. Every
other count is equal in both, except V2.M3.AUX.2 (1,385 and 1,588) and the
stock V5.M6.AUX.2 and V7.M8.AUX.2 at the windows' edges. The strip shows
many markers on the front-end layers (FIN, ACTIVE, GCUT, WELL and others)
in both. They come from the tap and end cells of a floorplan without its
other cells, and do not involve the grid.

A run of the deck on the whole new GDS in one piece had not finished after
an hour and was stopped, so the whole die was not checked by the deck.

Static drop
-----------

The release build's final database, with the supply wires and pins of both
nets removed and the grid built again from either ``pdn.tcl``, fed over the
M9 straps as sign-off feeds it, with sign-off's instance power (its power
run) plus 3 mW on each macro and the per-layer resistances that sign-off
uses. The release grid rebuilt this way read exactly what sign-off
read, so the new figures compare like for like.

.. list-table::
   :header-rows: 1

   * - grid
     - net
     - worst (mV)
     - worst (%)
     - average (mV)
     - worst at
   * - release, sign-off's reading
     - VSS
     - 21.9
     - 3.13
     - 3.75
     - clkbuf_0 of lane 3's gated tree (114.21, 95.04)
   * - release, sign-off's reading
     - VDD
     - 12.2
     - 1.74
     - n/a
     - a lane 4 clock buffer (120.58, 70.47)
   * - release, rebuilt
     - VSS
     - 21.9
     - 3.13
     - 3.75
     - the same cell
   * - release, rebuilt
     - VDD
     - 12.2
     - 1.74
     - 4.25
     - the same cell
   * - eight-row stacks, extra straps in the pair channels only
     - VSS
     - 9.95
     - 1.42
     - 3.44
     - a row end beside the residual macro (182.63, 120.42)
   * - eight-row stacks, extra straps in the pair channels only
     - VDD
     - 12.3
     - 1.76
     - 4.19
     - n/a
   * - new (this branch)
     - VSS
     - 8.4
     - 1.20
     - 3.38
     - the product macro's VSS pin (226.0, 114.48)
   * - new (this branch)
     - VDD
     - 11.8
     - 1.69
     - 3.83
     - a lane 3 clock buffer in the monitor pair's channel (114.21, 93.69)

The channel straps alone moved the VSS peak to a row end beside the
residual macro in a wide gap, so the rule was widened to every row end
beside a macro. The VDD peak now sits in the monitor pair's channel, where
one VDD strap feeds a 4.7 um column.

Cost
----

Each extra 0.12 um M5 strap closes about five M5 tracks (48 nm pitch) and,
through the pads of its rail vias, about three M3 tracks along the rows it
crosses. The 11 straps take 55 of the 4,860 M5 tracks, and in the engine
band the core's M5 straps now close 10% of M5 where they closed 9%. Global
routing in the ``route trial`` run used 11.35% of M5. Each stack closes
about ten M6 tracks over its 54 nm width and one M7 track over 0.6 um. The
stacks are now shorter, and there are 82 more of them. M8 and M9 are
unchanged.

Not checked
-----------

* The deck ran on the floorplan only. Routing, fill and the placed cells
  were not there, and the macros had no layout, so markers between the
  grid and signal wires can only show in a routed build's sign-off.
* The deck did not cover the whole die. It ran on 38 windows, and the
  geometry measurement above covered every stack.
* The drop was computed on the release build's placement. The next build
  places and routes again, and its clock buffers can land elsewhere, which
  the margin to 2.3% is meant to cover.
* Current density limits were not checked. ASAP7 gives none.
* The ``drc`` and ``ir`` rows stay on the pending list until a sign-off run
  on a routed build passes them.
