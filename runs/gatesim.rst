Gate simulation from a random start, and register names
========================================================

Gate simulation
---------------

The release sign-off run failed every run of the synthesised netlist from its
third random start, and no run of the final netlist. The workload run read::

    BENCH FAIL workload/capture train at 111.979 ns: STATUS: response header expected 0x832c0002, got 0xe9392d4b
    BENCH FAIL workload/capture train at 316.704 ns: STATUS: response header expected 0x839b0002, got 0x832c0002

Every later response arrived one word late, so the bench had taken one word
too many. We rebuilt the gate-level bench from the sign-off command line with
a monitor on the packet ports and ran the same start (``+verilator+rand+reset+2
+verilator+seed+3``)::

    3.104 ns  rst_n=0 mgmt_rst_n=0 pkt_out_valid=1 pkt_out_ready=0 pkt_out_data=e9392d4b
    6.304 ns  rst_n=0 mgmt_rst_n=0 pkt_out_valid=1 pkt_out_ready=1 pkt_out_data=e9392d4b
    9.504 ns  rst_n=0 mgmt_rst_n=0 pkt_out_valid=0 pkt_out_ready=1

Both reset pins are low from time zero. On the first two ``mgmt_clk`` edges
the management reset has not yet passed its two-flop synchroniser, so the
response buffer's pointers and ``closed_q`` still hold their start values and
show a word. From the third edge ``pkt_out_valid`` is low and stays low
through the reset. The interface allows this, because the outputs are
undefined until a reset has been held for three edges of its clock. The RTL
fails the same way from Verilator random starts 11, 18 and 23 of 24 tried,
a start that no existing run gives the workload test. A trace of the link
from start 11 showed the word on the first two edges, taken on the second,
and the reset handshake, both buffers and the decoder's response path
behaving as specified after that.

The cause was in the bench. Its receiver stores every word taken while
``pkt_out_valid`` and ``pkt_out_ready`` are high, and a reset during a test
empties that queue, but the power-on reset did not. The power-on reset now
empties it when both resets have risen. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - before
     - after
   * - RTL, workload from random starts 1 to 24
     - 21 pass, 3 fail (11, 18, 23)
     - 24 pass
   * - RTL, the other five tests from starts 1, 2, 3, 11, 18, 23
     - not run
     - 30 pass
   * - synthesised netlist, 9 runs from starts 1, 2, 3 and all ones
     - 27 pass, 9 fail (start 3)
     - 36 pass
   * - sign-off bench, the 9 runs and a tenth from start 11
     - 13 of 14 items pass
     - 14 of 14 pass, 29.1 s of simulation

The RTL rows before the change ran on the release sign-off's bench, the
netlist rows on the sign-off's gate-level bench built again with the new
bench file. The last row is ``signoff run --only bench`` on a copy of the
tree with the tenth run added to the design's run list, once without and once
with the change. That run is not yet in the committed run list, which the
design's description holds. The sign-off bench with the nine committed runs
passes 13 of 13 items with the change. The final netlist was not simulated
again.

Register names
--------------

The RTL check found 1,662 of 7,848 register next states and two outputs
different from the RTL, while the synthesised and final netlists were proved
equal. The release netlist was synthesised from the RTL that the check read.
Every RTL file of the release build has the same SHA-256 in the flow's
content stamps and in the sign-off inputs, and synthesis started after the
last RTL commit.

The differences came from the register names. Yosys keeps the unpacked
arrays ``p_vector``, ``s_vector``, ``x_vector`` and ``round_lane_q`` as
memories, and its memory passes merge entries into wider words before they
become flip-flops (four entries for the vectors, two for ``round_lane_q``).
Each flip-flop then takes the wide word's name and bit, so ``p_vector[0][39]``
holds bit 19 of entry 1 and the netlist's ``p_vector[1]`` holds entries 4
to 7. The check paired registers of the same name, which are different
registers. It then reported ``p_vector[4]`` and ``p_vector[8]`` as having no
partner, and ``p_vector[0][20]`` to ``[39]`` as present only in the netlist.

The synthesis hook ``flow/synth_names.tcl`` maps every register array to
flip-flops in the canonicalize step, before any memory pass. ORFS already
names each flip-flop after the wire it drives before ``dfflibmap``, and that
now gives one word per entry. A synthesis with two threads in our own build
folder gave:

.. list-table::
   :header-rows: 1

   * - netlist
     - flip-flops
     - named as an RTL register
     - cells
     - cell area (um2)
   * - release synthesis
     - 7,586
     - 7,014
     - 83,896
     - 18,568.9
   * - with the hook
     - 7,587
     - 7,559
     - 84,093
     - 18,585.5

Of the 28 names left, 24 are request-buffer bits of ``pkt_in_data[30:28]``,
which the check's RTL reader removes as unread, and 4 belong to the
decoder's parse state, which synthesis recoded.

We then ran the RTL check on that synthesised netlist, through a copy of the
sign-off configuration whose database is the synthesis database
(``signoff run --only rtl``, 714 s)::

    outputs pass 36 of 36 outputs proved equal to the RTL
    registers pass 7952 of 8003 registers' next states proved equal to the RTL
    random pass 0 differences from the RTL in 64 random runs of 20000 cycles
    note: not a full proof: 51 of 24041 compare points rest on 20000 random cycles

The 51 points are bits 30 to 28 of the response buffer's words, and three
shift and exponent registers of the scalar unit. Four registers of the basis
generator (``p3_sum_2`` and ``p5_sum_3``, two bits each) have no partner.

.. list-table::
   :header-rows: 1

   * - item
     - release final netlist
     - synthesis with the hook
   * - outputs
     - 2 of 36 differ
     - 36 of 36 equal
   * - register next states
     - 1,662 of 7,848 differ
     - 7,952 of 8,003 proved, the rest pass 64 random runs
   * - RTL registers without a partner
     - 294
     - 4

The final netlist of a build with the hook has not been made, so the check
itself stays open.

The Gray pointer's top bit is equal to the binary pointer's, and Yosys keeps
one flip-flop under either name. The release netlist kept
``u_request.read_gray_q[3]`` and ``u_response.read_binary_q[4]``, while the
new synthesis keeps ``u_request.read_binary_q[3]`` and
``u_response.read_gray_q[4]``. The crossing entries name these bits, so they
must cover both names before the next full build.
