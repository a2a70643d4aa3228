Clock skew of release 1.1
=========================

The ``clk`` tree of release 1.1 clocks 7,288 flops, 584 of them on the
ungated tree and the rest behind 22 clock gates. The tree builder balances
the gated subtrees against the ungated one with delay buffers, and the
flow's clock-tree hook (``flow/cts.tcl``) then buffers long wires, gives
flops on branch nets a buffer, splits and moves leaves, sizes the leaf
buffers and delays the leaves of port registers. The sign-off run of the
release 1.1 build reported 102.0 ps of skew over all ``clk`` flops at SS,
against 64.6 ps in release 1.0.1. No limit judges this figure, and the
port-register skew, which has one, passed at 34.0 ps. Area and power
recovery (1.1), section Clock skew at the flops, took the leaf sizing to be
the likely cause without measuring it. This record measures it.

Measurement
-----------

Every figure comes from ``scripts/clock_arrivals.tcl``, read-only on
``6_final.odb`` of the release 1.1 build (fresh clone of ``36f685d``) and of
the release 1.0.1 build (rebuild of release 1.0), each with the parasitics
that its sign-off run extracted (``parasitics/SS.spef`` and ``FF.spef``).
The session reads the kit's Liberty of one corner at the dates sign-off
reads, the database, the SPEF and ``flow/wacke_dpd.sdc`` in the functional
mode with propagated clocks. An arrival is the mean of the early and the
late rising edge at a flop's clock pin, as sign-off takes it, and the
spread is the last arrival less the first. On the release 1.1 build this
gives sign-off's own figures: 102.0 ps of skew and a mean of 377.9 ps at SS
(``clock_skew_ns`` 0.101953, ``clock_arrival_clk_func_SS_ns`` 0.377895),
and a mean of 226.5 ps at FF. Each session takes 70 to 90 s::

    env CLOCK_ARRIVALS_CORNER=SS ODB=$BUILD/flow/results/asap7/wacke_dpd/base/6_final.odb \
        SPEF=$BUILD/signoff/wacke_dpd/parasitics/SS.spef OUT=$OUT \
        openroad -no_init -no_splash -exit -threads 4 scripts/clock_arrivals.tcl

The same command with ``FF`` gives the fast corner. The script writes
``$OUT/SS.txt`` (the tables below) and ``$OUT/SS.tsv`` (one row a flop, with
its leaf, leaf buffer, gate, unit and the buffers on its clock path). The
percentiles, the counts against the mean, the three ungated rows of the
group table and the estimate under Fix were summed from ``SS.tsv`` and
``FF.tsv``.

.. list-table:: Arrival of ``clk`` at the flops (ps)
   :header-rows: 1

   * - figure
     - release 1.0.1, SS
     - release 1.1, SS
     - release 1.0.1, FF
     - release 1.1, FF
   * - first, mean, last
     - 355.9, 384.0, 420.6
     - 331.8, 377.9, 433.7
     - 213.0, 231.6, 255.4
     - 193.1, 226.5, 261.6
   * - spread
     - 64.6
     - 102.0
     - 42.4
     - 68.4
   * - 1st to 99th percentile
     - 357.4 to 415.8
     - 341.7 to 412.2
     - 215.1 to 251.9
     - 200.0 to 247.6
   * - flops within 20 ps of the mean
     - 81.1%
     - 87.4%
     - 99.0%
     - 96.0%
   * - flops more than 30 ps early, late
     - 0, 156
     - 202, 162
     - 0, 0
     - 4, 18

The bulk of the 1.1 tree is tighter than that of 1.0.1. The spread comes
from two tails, and the early one is new.

Cause
-----

It is not the leaf sizing. A BUFx4 leaf adds about 10 ps to its own stage
(leaf stage at SS: 37.5 ps on BUFx4, 29.2 ps on BUFx6f, 26.8 ps on BUFx12),
but it also loads its parent less. We put every one of the 820 sized leaf
buffers back on BUFx12 in the session (``CLOCK_ARRIVALS_LEAF_MASTER`` set
to ``BUFx12_ASAP7_75t_L``, same wires and SPEF, database not written), and
the spread then reads 101.5 ps at SS and 68.3 ps at FF. The spread lies
above the leaves. The arrival at the leaf buffers' inputs alone ranges from
297.2 to 395.4 ps, while a leaf stage takes 24.4 to 48.0 ps.

The early tail is the ungated tree. Its 202 flops that got no port delay
buffer and hang behind no long-wire buffer (``u_packet/setup_delay``,
``setup_order``, ``coef_data``, the tap settings ``u_basis/g_tap``,
``u_capture`` control) arrive at 331.8 to 346.2 ps at SS, 36 ps before the
mean (193.1 to 204.2 ps at FF, 26 ps before it). The port step lifted the
ungated leaves of port registers to the mean and left these as they were.
The cause sits at the root. The tree builder puts the same chain of five
delay buffers in front of the ungated tree in both releases, balanced against
the gated trunk, and the hook's ``repair_clock_nets -max_wire_length 60``
then buffers the long wire from the ``clk`` pin after that balance. In
1.0.1 the chain stood about 74 um from the pin, and the repair buffers
carried both trees. In 1.1 the tree builder laid the chain along the pin's
wire, so the repair buffered only the 149 um run to the gated trunk
(``wire10815``, ``wire10814``), and the ungated tree lost that delay.

.. list-table:: Root of the ``clk`` tree at SS (clock paths of the earliest and latest flops in ``SS.txt``)
   :header-rows: 1

   * - stage
     - release 1.0.1
     - release 1.1
   * - loads of the ``clk`` pin's net
     - ``wire11336``
     - ``wire10815`` and ``delaybuf_22_clk``
   * - first delay buffer of the ungated tree, output
     - 83.2 ps, behind ``wire11336`` and ``wire11335``
     - 54.0 ps, on the pin's net
   * - gated trunk root ``clkbuf_0_clk``, output
     - 110.5 ps, behind three repair buffers
     - 101.3 ps, behind two repair buffers
   * - trunk less ungated chain
     - 27.3 ps
     - 47.3 ps
   * - ungated flops, first to last (mean)
     - 357.8 to 420.6 (381.6), 1,328 flops
     - 331.8 to 407.1 (361.5), 584 flops

The late tail has the same kind of cause. Flops sit behind long-wire
buffers that the hook added inside a gated subtree after the balance: 12
sequencer flops behind ``wire10820`` and the branch buffer
``net10819_flops`` (431.5 to 433.7 ps), 2 behind ``max_length10819``
(427.1 ps), and 13 basis generator flops on ``clkbuf_leaf_70_basis_clk``
and ``clkbuf_leaf_71_basis_clk`` behind ``max_length10817`` and
``wire10816`` (421.7 to 428.5 ps). Release 1.0.1 ended the same way, with
59 ungated flops behind two more repair buffers at 412.9 to 420.6 ps. The
lanes add the rest. Their gates are clocked from 275.9 to 310.7 ps (270.1
to 316.2 ps in 1.0.1), and lanes 1 and 2 reach 407.0 and 404.5 ps on
average.

The clock-tree logs (``4_1_cts.log``) show the order. The tree builder's
own pass runs at its default length before its balance, and in 1.1 it
buffered nothing. The hook's pass at 60 um comes after the balance::

    release 1.0.1                                      release 1.1
    [INFO RSZ-0047] Found 1 long wires.                [INFO CTS-0033] Balancing latency for clock clk
    [INFO RSZ-0048] Inserted 1 buffers in 1 nets.      [INFO CTS-0036]  inserted 27 delay buffers
    [INFO CTS-0033] Balancing latency for clock clk    ...
    [INFO CTS-0036]  inserted 23 delay buffers         [INFO RSZ-0047] Found 10 long wires.
    ...                                                [INFO RSZ-0048] Inserted 16 buffers in 10 nets.
    [INFO RSZ-0047] Found 14 long wires.
    [INFO RSZ-0048] Inserted 19 buffers in 14 nets.

The spread is made in the clock-tree step and not by routing. The hook's
own report on the placement estimate already gave it before timing
repair::

    cts.tcl: before repair, clk all 7288 sinks at slow, 375.2 to 477.9 (mean 418.2, skew 102.7)
    cts.tcl: before repair, clk ungated 584 sinks at slow, 375.2 to 463.6 (mean 409.6, skew 88.4)

Release 1.0.1 read 69.1 ps there.

.. list-table:: Arrival by group at SS, first to last (mean), ps
   :header-rows: 1

   * - group
     - flops
     - release 1.0.1
     - release 1.1
   * - ungated
     - 1,328 and 584
     - 357.8 to 420.6 (381.6)
     - 331.8 to 407.1 (361.5)
   * - ungated, no port delay or long-wire buffer
     - 202
     -
     - 331.8 to 346.2 (342.1)
   * - ungated, port delay buffers
     - 237
     -
     - 358.4 to 382.1 (367.6)
   * - ungated, behind long-wire buffers
     - 145
     -
     - 355.2 to 407.1 (378.6)
   * - ``u_vector_gate``
     - 1,096
     - 356.6 to 378.1 (366.0)
     - 350.7 to 389.3 (363.5)
   * - ``u_scalar_gate``
     - 800
     - 355.9 to 387.6 (364.0)
     - 360.7 to 379.1 (372.0)
   * - ``u_basis_gate``
     - 1,188
     - 379.1 to 403.1 (392.3)
     - 356.6 to 428.5 (372.6)
   * - ``u_sequencer_gate``
     - 187
     - 363.1 to 404.0 (380.5)
     - 362.8 to 433.7 (388.0)
   * - 12 lane gates
     - 1,848
     - 373.9 to 418.5
     - 370.3 to 426.4
   * - ``u_array/u_tree_gate``
     - 121
     - 385.7 to 391.2 (388.7)
     - 382.0 to 390.5 (386.2)
   * - ``u_coef_gate`` (1.0.1); ``u_vector`` x, p and s gates (1.1)
     - 720
     - 389.7 to 395.5 (392.6)
     - 380.8 to 394.4
   * - ``u_capture/u_write_gate``
     - 232
     -
     - 368.0 to 400.8 (382.4)
   * - ``u_link/u_response/u_memory_gate``
     - 512
     -
     - 379.4 to 383.5 (381.3)

.. list-table:: Leaves at the two ends, release 1.1, SS
   :header-rows: 1

   * - leaf buffer
     - master
     - flops (loads)
     - load
     - input, flops (ps)
   * - ``clknet_3_3__leaf_clk_regs_flops`` (ungated, branch)
     - BUFx4
     - 2 (2)
     - 2.18 fF
     - 300.1, 331.8
   * - ``clkbuf_leaf_34_clk_regs`` (ungated)
     - BUFx4
     - 9 (10)
     - 6.27 fF
     - 297.2, 333.1
   * - ``clkbuf_leaf_32_clk_regs`` (ungated)
     - BUFx4
     - 7 (8)
     - 6.20 fF
     - 299.6, 337.4
   * - ``clkbuf_leaf_70_basis_clk``
     - BUFx4
     - 10 (10)
     - 8.93 fF
     - 388.1, 427.8
   * - ``net10819_flops_split`` (sequencer)
     - BUFx4
     - 6 (6)
     - 6.00 fF
     - 393.3, 431.6
   * - ``net10819_flops`` (sequencer)
     - BUFx4
     - 6 (6)
     - 8.29 fF
     - 391.8, 432.2

Fix for the next base build
---------------------------

The base is frozen, so this is a proposal only, and nothing of it was built.

* Balance the groups again after the hook's own edits. In ``flow/cts.tcl``,
  between the leaf sizes and the port-register step, a step takes the mean
  arrival at SS on the estimate of the ungated tree and of each gate's
  flops, as the step's group report already finds them. Every group that
  runs 15 ps or more before the clock's mean gets one BUFx12 per 20 ps in
  front of its root: ahead of the ungated tree's root buffer, or ahead of
  the gate's clock pin. It uses the port step's stage and insertion. It must
  run before the port step, which measures against the mean. On the release
  1.1 arrivals only the ungated tree qualifies. One BUFx12 there (23.7 ps at
  SS, the delay of each buffer of the tree builder's delay chain) would put
  the earliest flop at 350.7 ps, on a vector gate leaf, and the ungated
  tree's latest at about 430.8 ps. That gives a spread of about 83 ps,
  estimated by adding 23.7 ps to every ungated flop of ``SS.tsv``.
* Buffer the long wires before the tree builder balances, which would
  remove the cause at both ends. The hook's ``repair_clock_nets
  -max_wire_length 60`` stays as a guard and should then find few. A trial
  with ``CTS_BUF_DISTANCE = 60`` in ``flow/config.mk``
  (``clock_tree_synthesis -distance_between_buffers 60``) should show
  whether the tree builder then buffers the pin's wire and the outlying
  leaves itself. It passes if the hook's RSZ-0047 line reports few long
  wires and the ungated group lies within 15 ps of the mean.
* Keep the leaf sizes. They cost 0.5 ps of spread and are part of the
  4.7 mW that the clock network saved (Area and power recovery (1.1),
  Before and after).

We judge either change by ``scripts/clock_arrivals.tcl`` on the next
build's final database against the tables above, with sign-off timing no
worse than release 1.1 (setup +32.9 ps, hold +7.4 ps).

Not checked
-----------

* No flow was run. The 83 ps is an estimate on the release 1.1 wires and
  leaves out the load and placement of the added buffer. Whether
  ``-distance_between_buffers`` buffers the wire from the pin was not
  checked.
* The BUFx12 trial kept the routed wires and extracted parasitics of the
  sized leaves.
* TT, the shift mode, ``mgmt_clk`` and the SRAM clock pins were not
  measured. Sign-off's figure covers the flops only.
* We did not find out which of the 1.0.1 root buffers the tree builder's own
  pass inserted, because the names do not tell.
* Setup and hold on paths between the early ungated flops and the late
  gated flops were not examined against this skew.
* The lanes' own imbalance (gates clocked 35 ps apart) was not worked on.
* The script reads the kit's SEQ Liberty. Sign-off reads a copy with some
  clock-gate ``when`` conditions removed, and the figures still match its
  own. The first FF sessions stopped with FAIL, because the kit holds two
  SIMPLE RVT FF libraries (dates 211120 and 250407). The script now takes
  sign-off's dates, and a session with a missing SPEF stops with FAIL and
  status 1.
