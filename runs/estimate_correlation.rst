Parasitic estimate against extraction
=====================================

The flow repairs hold on its own parasitic estimate, first on the placement
estimate in the clock tree stage and again on the global route estimate,
with a margin of 25 ps. Sign-off times the block on the extracted SPEF. We
compared the two on one netlist and placement, the release 1.0.1 database
(built from commit ``7a222a9``), to see where the estimate is optimistic on
hold and how large the margin must be.

Every figure below comes from sign-off's flat copy of that database's
``6_final.odb`` (``layout/final.odb`` of its run) and its extracted SPEF
(``parasitics/SS.spef``, ``FF.spef``). The two SPEF files are the same
extraction, so capacitance and resistance are given once and only the delays
differ by corner. The estimates were made on the same database:
``estimate_parasitics -placement``, then ``global_route`` in memory and
``estimate_parasitics -global_routing``. Timing is func mode, with the
project SDC, the flow's NLDM libraries (LVT, RVT, SLVT and the SRAM model),
OCV with the SDC's 5% derates, 8 ps hold uncertainty and propagated clocks,
as sign-off sets them. On the extracted SPEF, the hold slack of all 15,992
endpoints at SS and at FF is the slack in sign-off's own ``sta.tsv``, to
the last digit.

Three sets of values were timed:

.. list-table::
   :header-rows: 1

   * - set
     - layers and vias
     - placement wire
   * - old
     - platform ``setRC.tcl``
     - ``setRC.tcl`` for signals, ``set_wire_rc -clock -layer M5`` as in
       ``flow/cts_sram.tcl``
   * - trial
     - fitted (below)
     - signal and clock scaled to the median ratio of every quantity
   * - proposed (``flow/wire_rc.tcl``)
     - fitted (below)
     - signal capacitance scaled, signal resistance kept, clock from M5

Nets are sorted by the sinks they drive: clock trunk (buffers and clock
gates), clock leaf (flop and SRAM clock pins), and signal nets under and over
20 um of detailed route. The main layer is the layer that carries most of
the net's detailed route (from ``layout/final.def``).

Correlation
-----------

Ratio estimate over extracted for wire capacitance and resistance (per net),
and estimate minus extracted for the early wire delay from driver to each
sink at FF (mean of the rising and falling edge). At SS the percentiles
shown move by under 2 ps.

.. list-table:: Old values, median (1st to 99th percentile)
   :header-rows: 1

   * - class
     - nets
     - C, placement
     - C, global route
     - R, placement
     - R, global route
     - delay, placement (ps)
     - delay, global route (ps)
   * - clock trunk
     - 214
     - 1.30 (0.81 to 3.05)
     - 1.48 (0.92 to 5.24)
     - 0.98 (0.83 to 1.84)
     - 1.16 (1.01 to 2.63)
     - +0.03 (-4.7 to +3.5)
     - +0.74 (-0.70 to +3.8)
   * - clock leaf
     - 890
     - 1.05 (0.81 to 1.74)
     - 1.38 (1.03 to 2.49)
     - 0.56 (0.46 to 0.99)
     - 1.26 (1.08 to 1.65)
     - -0.19 (-1.0 to +0.05)
     - +0.20 (-0.43 to +0.93)
   * - signal, short
     - 85,447
     - 1.11 (0.57 to 2.81)
     - 1.93 (0.83 to 11.9)
     - 0.55 (0.35 to 1.18)
     - 1.48 (0.86 to 3.43)
     - -0.05 (-2.1 to +0.03)
     - +0.02 (-0.85 to +0.51)
   * - signal, long
     - 7,559
     - 0.92 (0.62 to 1.73)
     - 1.03 (0.75 to 2.01)
     - 0.76 (0.46 to 2.21)
     - 1.06 (0.86 to 1.67)
     - -3.1 (-25.5 to +5.7)
     - -0.60 (-10.9 to +5.1)

By main layer, the global route estimate reads the short nets on M2 and M3
high (C 1.90 and 1.91, R 1.45 and 1.51 at the median, C up to 13 at the
99th percentile) and the nets on M4 to M7 closer (C 1.07 to 1.26, R 1.06
to 1.14). The worst over-estimate of a single wire delay at global route is
+19.6 ps (a long net on M3).

Where the gaps come from
~~~~~~~~~~~~~~~~~~~~~~~~

The wire delays alone are small. The hold gaps come from the load. Two
of the worst endpoints at FF, timed with ``report_checks`` on each set of
parasitics:

* ``u_capture/mon_data_q[23]$_DFF_P_/SI``, a scan input fed straight from
  ``u_scalar/u_squarer/sum_q[26]`` across the block. Extracted, the QN net is
  9.6 fF and the path reaches SI at 59 ps slew. The placement estimate reads
  15.4 fF, so clock to Q is 9.5 ps slower, the wire 9.1 ps slower and the
  slew 95 ps. Slack is 7.3 ps extracted, 27.6 ps on the placement estimate
  and 29.0 ps on the global route estimate.
* ``u_mon_ram1/u_macro/wd_in[51]``, SRAM write data through two long
  placement-buffer nets (15.0 and 16.1 fF extracted, 21.1 and 18.6 fF
  estimated). The inverter between them is 15 ps slower on the placement
  estimate. Slack is 11.3 ps extracted, 43.7 ps (placement) and 29.3 ps
  (global route).

The clock side moves both ends by about the same amount (12.2 ps on the
launch and 14.1 ps on the capture path of the first). The SRAM clock wires
read 0.7 to 2.4 ps long at global route, which makes SRAM hold pessimistic
and does not explain the SRAM gaps.

Estimate values
---------------

The per-micron layer values were fitted by least squares to the extracted
signal nets (about 93,000): C = sum of c(layer) x length(layer), and
R = sum of r(layer) x length(layer) + r(via) x vias, with the lengths and
vias of the detailed route.

.. list-table::
   :header-rows: 1

   * - layer
     - routed length (um)
     - C fitted (fF/um)
     - C platform
     - R fitted (ohm/um)
     - R platform
   * - M2
     - 127,111
     - 0.192
     - 0.185
     - 30.8
     - 46.2
   * - M3
     - 177,100
     - 0.155
     - 0.154
     - 31.6
     - 36.3
   * - M4
     - 122,054
     - 0.207
     - 0.189
     - 17.5
     - 20.3
   * - M5
     - 44,940
     - 0.177
     - 0.172
     - 17.8
     - 19.3
   * - M6
     - 54,812
     - 0.175
     - 0.176
     - 11.0
     - 11.9
   * - M7
     - 8,420
     - 0.184
     - 0.147
     - 11.3
     - 12.5
   * - via
     - 980,442 vias
     -
     -
     - 17.3 ohm
     - 17.2 ohm (V1 to V3)

The proposed values in ``flow/wire_rc.tcl``:

* M2 to M7: the fitted values. M1 carries no routing and keeps the
  platform's values. The vias keep the platform's values, which the fit
  confirms.
* Signal wire capacitance: 0.173 / 1.091 = 0.159 fF/um, where 1.091 is the
  median C ratio of the placement estimate over all signal nets.
* Signal wire resistance: the platform's 32.3 ohm/um. The trial raised it to
  42.8 ohm/um (32.3 / 0.755, the median ratio of the long nets). That moved
  the 99th percentile of the long-net wire delay at placement from +5.7 to
  +10.4 ps (FF), so it was dropped. With it, and a clock wire of 33.2 ohm/um
  (19.3 / 0.582, the clock nets' median), the worst placement hold gap at FF
  grew from 40.1 to 53.4 ps. On short nets, three quarters of the extracted resistance
  (median) is in the vias, which a per-micron value cannot follow.
* Clock wire: ``-layer M5``, the fitted M5 values, as ``flow/cts_sram.tcl``
  sets them in the clock tree stage. In the placement estimate only the
  trunk nets took the clock values. The leaf nets took the signal values
  (their C ratio moved with the signal capacitance, not the clock).

With the proposed values, the short-net wire delay at global route is
+0.001 ps at the median and +0.25 ps at the 99th percentile (was +0.02 and
+0.51), the leaf +0.09 and +0.62 ps (was +0.20 and +0.93), and the long
nets -1.8 and +2.3 ps (was -0.60 and +5.1). The placement figures change by
about 1 ps or less. The long nets now read 1.8 ps fast at the median at global
route, which is optimistic for setup.

Hold gap
--------

Hold slack per endpoint, estimate minus extracted, so a positive gap is an
optimistic estimate. "Near" is the worst gap over the endpoints whose
estimated slack is at most 50 ps, twice the flow's margin, where the repair
target decides.

.. list-table:: FF, worst gap per class (ps)
   :header-rows: 1

   * - class
     - endpoints
     - placement, old
     - placement, proposed
     - global route, old
     - global route, proposed
   * - scan input SI
     - 7,596
     - 31.4
     - 26.6
     - 26.0
     - 24.5
   * - flop D
     - 7,570
     - 31.7
     - 26.4
     - 23.0
     - 23.2
   * - SRAM input
     - 764
     - 40.1
     - 34.9
     - 25.4
     - 25.6
   * - output port
     - 44
     - 26.3
     - 22.5
     - 22.1
     - 18.6
   * - all, worst
     - 15,992
     - 40.1
     - 34.9
     - 26.0
     - 25.6
   * - all, 99.9th percentile
     - 15,992
     - 32.4
     - 26.8
     - 21.7
     - 21.2
   * - all, median
     - 15,992
     - 0.10
     - -0.14
     - 1.37
     - 1.58
   * - all, near
     -
     - 32.4
     - 34.9
     - 24.2
     - 24.4

.. list-table:: SS, worst gap per class (ps)
   :header-rows: 1

   * - class
     - placement, old
     - placement, proposed
     - global route, old
     - global route, proposed
   * - scan input SI
     - 45.1
     - 38.1
     - 40.4
     - 39.5
   * - flop D
     - 44.7
     - 36.3
     - 45.2
     - 44.7
   * - SRAM input
     - 57.8
     - 47.3
     - 52.4
     - 53.4
   * - output port
     - 41.3
     - 32.3
     - 38.3
     - 42.9
   * - all, 99.9th percentile
     - 45.0
     - 35.9
     - 37.9
     - 39.5
   * - all, near
     - 8.8
     - 5.5
     - 9.8
     - 8.9

The worst extracted hold slack is 7.22 ps at FF and 27.39 ps at SS. At SS
the large gaps are on endpoints with well over 50 ps of estimated slack. The
scan input ``u_capture/mon_data_q[23]$_DFF_P_/SI``, for one, has a gap of
39.5 ps at 66.9 ps estimated and 27.4 ps extracted. The 45 SS endpoints at
or under 50 ps estimated (global route) have gaps under 10 ps.

The proposed values take 5 to 10 ps off the worst placement gap of each
class, though the near gap at FF grows from 32.4 to 34.9 ps. They leave the
global route gaps within 1.6 ps of the old ones, apart from the output ports
(-3.5 ps at FF, +4.6 ps at SS). At global route the gap
comes from the load that the router's estimate puts on long nets and on short
M2 and M3 nets, not from the per-micron values.

Hold margin
~~~~~~~~~~~

The global route estimate is the last one the flow repairs hold on before
detailed route, so it sets the margin. FF is the binding corner:

* worst gap at FF on the proposed values: SRAM input, 25.61 ps
  (``u_mon_ram0/u_macro/wd_in[18]``, 45.3 ps extracted slack)
* worst near gap at FF: scan input, 24.38 ps
  (``u_capture/mon_data_q[23]$_DFF_P_/SI``, 7.35 ps extracted, 29.03 ps
  estimated)
* worst near gap at SS: flop D, 8.91 ps

The margin is the worst of these rounded up, **26 ps**, one more than the
25 ps of the release 1.0.1 flow. With 25 ps, an SRAM input repaired to exactly
the margin and carrying the gap of ``wd_in[18]`` would end at -0.6 ps
extracted. If the SS tails at endpoints far from the margin were counted too,
the margin would be 54 ps, which would add hold buffers at SS without need.

Scan links on one leaf
----------------------

Most hold buffers of the release build sat on scan inputs, and half of those
scan inputs were fed from a flop on the same clock leaf. Such a link has no
clock skew to speak of, so its gap is small. With the scan inputs listed by
``scripts/hold_cells.tcl`` on the release ``6_final.odb`` (3,635 of the
7,596 have the same leaf on both sides), ``estimate_correlation.py --links``
gives them a class of their own (FF, estimate minus extracted hold slack):

.. list-table::
   :header-rows: 1

   * - estimate
     - links
     - median (ps)
     - 99.9th percentile (ps)
     - worst (ps)
   * - placement, proposed values
     - 3,635
     - 0.0
     - 4.6
     - 6.5
   * - global route, proposed values
     - 3,635
     - 1.3
     - 7.7
     - 8.8 (``u_vector/product_hold[13]`` SI)

At SS these links have at least 54.8 ps of extracted slack. The other
classes keep the worst gaps above. So the flow repairs hold to 26 ps on
every endpoint but these links, and to 9 ps on them
(``flow/hold_classes.tcl``).

On the 1.1 candidate build
--------------------------

The same sessions ran on the 1.1 candidate build (commit ``686d17a``, chains
ordered by leaf, HB hold cells), with the proposed values only, and now also
dump setup slack. Scan links are every scan input fed straight from a flop;
those between flops of one leaf are a class of their own, the others sit at
a change of leaf (mostly to a neighbouring leaf). Worst gap on the global
route estimate, over all endpoints and over those within 50 ps of their
limit on the estimate:

.. list-table::
   :header-rows: 1

   * - check, corner and endpoints
     - endpoints
     - worst gap (ps)
     - near endpoints
     - worst near gap (ps)
   * - hold FF, scan links within one leaf
     - 6,670
     - 13.2
     - 6,645
     - 12.3
   * - hold FF, other scan inputs
     - 926
     - 22.5
     - 199
     - 12.7 (``u_basis/p3_line[162]`` SI)
   * - hold FF, flop D pins
     - 7,570
     - 22.4
     - 2,943
     - 16.4 (``u_capture/ref_data_q[12]`` D)
   * - hold FF, SRAM inputs
     - 764
     - 21.5
     - 536
     - 11.3
   * - setup SS, flop D pins
     - 7,593
     - 54.5
     - 378
     - 13.6 (``u_capture/ref_data_q[28]`` D)

The setup miss of that build, ``ref_data_q[43]``, read +11.0 ps on this
estimate and -1.5 ps extracted. Far from their limits the gaps grow (hold
up to 22.5 ps, setup up to 54.5 ps on endpoints with over 80 ps of extracted
slack), but a repair margin only matters where the repair stops, so the
margins for the next build are the near gaps rounded up: 13 ps on every
scan link from a flop, 17 ps elsewhere, and 14 ps for setup. The release
1.0.1 links had a worst gap of 8.8 ps; on the candidate they reach 12.3 ps,
so the candidate's 9 ps link margin was not enough in principle, although
no link there had under 14.9 ps of slack at global route and none was
repaired.

Slew against fanout
-------------------

The 1.1 candidate failed sign-off on slew: 24 pins at up to 327.9 ps at FF
(limit 320), the loads of one 100-load buffer net in the basis generator
(``u_basis/net8816``). Repair sizes slew on the placement estimate with a
20% margin, which covers an extracted slew up to 1.25 times the estimate.
The table compares, for every signal driver of 16 sinks or more, the worst
slew at its sinks, extracted against estimated at FF, on the same
candidate database (``estimate_correlation.tcl`` dumps, ``--slews``):

.. list-table::
   :header-rows: 1

   * - sinks
     - drivers
     - placement: mean / p90 ratio
     - global route: mean / p90 ratio
     - worst extracted slew (ps)
   * - 16-19
     - 699
     - 1.19 / 1.37
     - 1.07 / 1.26
     - 208.8
   * - 20-23
     - 410
     - 1.14 / 1.26
     - 1.03 / 1.12
     - 196.9
   * - 24-27
     - 244
     - 1.17 / 1.31
     - 1.04 / 1.14
     - 143.1
   * - 28-31
     - 138
     - 1.19 / 1.34
     - 1.03 / 1.14
     - 201.2
   * - 32-35
     - 113
     - 1.21 / 1.40
     - 1.05 / 1.17
     - 175.1
   * - 36-39
     - 103
     - 1.30 / 1.51
     - 1.10 / 1.24
     - 250.8
   * - 40-47
     - 149
     - 1.33-1.38 / 1.54-1.65
     - 1.10-1.13 / 1.26-1.31
     - 284.1
   * - 48-63
     - 126
     - 1.43-1.63 / 1.62-1.84
     - 1.17-1.23 / 1.30-1.44
     - 297.6
   * - 64-79
     - 28
     - 1.55-1.84 / 1.84-2.22
     - 1.19-1.38 / 1.33-1.45
     - 248.3
   * - 80 and more
     - 8
     - 2.31 / 3.21
     - 1.52 / 1.90
     - 327.9 (``u_basis/place8817``, estimated 141.9 at placement, 215.3
       at global route)

The ratio grows with the fanout on both estimates. The estimate leaves out
the via resistance at each pin, which extraction counts, and a net of many
pins has many such vias in series on the way to its far sinks. The mean
placement ratio stays under the margin's 1.25 up to 35 sinks, and passes it
from 36. The flow therefore limits every net to 32 sinks in repair
(``REPAIR_MAX_FANOUT``, ``flow/fanout_limit.tcl``, commit ``10670c1``). On
the candidate's global placement the limit put 775 buffers into 523 nets
at placement, where 53 went into 24 nets without it (+0.4% area).

Commands
--------

::

    # one session per corner and set (openroad -threads 4), SS and FF
    CORNER=FF LAYOUT_ODB=<sign-off>/layout/final.odb \
      EXTRACTED_SPEF=<sign-off>/parasitics/FF.spef \
      PROJECT_SDC=flow/wacke_dpd.sdc OUT_DIR=<scratch>/run_prop \
      RC_FILES="proposed flow/wire_rc.tcl" \
      openroad -no_splash -no_init -threads 4 -exit scripts/estimate_correlation.tcl

    python3 scripts/estimate_correlation.py --def <sign-off>/layout/final.def \
      --extracted <sign-off>/parasitics/SS.spef --dir <scratch>/all \
      --estimates placement_old route_old placement_proposed route_proposed \
      --corners SS FF --fit fit.tsv --hold hold.tsv > table.tsv

    # scan inputs and their leaves, then the gaps with the link class
    ODB=<build>/6_final.odb OUT=links.tsv openroad -no_splash -no_init -exit scripts/hold_cells.tcl
    python3 scripts/estimate_correlation.py ... --hold hold_classes.tsv --links links.tsv

    # 1.1 candidate: RC_FILES="proposed flow/wire_rc.tcl", then
    python3 scripts/estimate_correlation.py --def <sign-off>/layout/final.def \
      --extracted <sign-off>/parasitics/SS.spef --dir <scratch> \
      --estimates placement_proposed route_proposed --corners SS FF \
      --hold hold_gaps.tsv --setup setup_gaps.tsv --links links.tsv

    # slew against fanout, FF session only (one thread, 9 minutes)
    python3 scripts/estimate_correlation.py --def <sign-off>/layout/final.def \
      --extracted <sign-off>/parasitics/FF.spef --dir <scratch> \
      --estimates placement_proposed route_proposed --corners FF --slews slews.tsv

The old set was a file that sources the platform's ``setRC.tcl`` and then
sets ``set_wire_rc -clock -layer M5``. Each session took 4 to 6 minutes.
The path reports above came from a separate ``report_checks -path_delay min
-format full_clock_expanded`` session on the same inputs.

Not done
--------

* The gaps above are for the proposed values on the release database, not
  for a database repaired on them. ``flow/wire_rc.tcl`` is read by the flow
  through ``LAYER_PARASITICS_FILE`` from the build that follows.
* ``global_route`` ran on the final database without ``pin_access`` (the
  sign-off copy holds no access points) and without the flow's incremental
  repair, so its routes are close to, not the same as, the flow's. Its
  congestion was not read.
* The 5_1_grt.odb nets were not used. The estimate and extraction here see
  the same final nets, hold buffers included.
* Shift mode and TT were not compared; setup only on the 1.1 candidate.
* Wire delays are read from the timer's wire arcs, the same way on both
  sides. Whether the derates are in them was not checked. Coupling
  capacitance was grounded, as sign-off reads it.
