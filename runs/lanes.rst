Lane count at the first synthesis
=================================

We synthesised the whole block at three lane counts with the flow's synthesis
step (``make synth``, Yosys at the SS corner, hierarchy kept, ``-noabc``, no
adder map), overriding ``LANES`` on the command line (``VERILOG_TOP_PARAMS``).
Cell counts are the synthesised netlist's, macros included, before scan
insertion and repair.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - cell and macro area (um2)
   * - 10
     - 75,038
     - 17,476
   * - 12
     - 83,576
     - 18,513
   * - 16
     - 102,680
     - 20,834

Each lane adds about 4,400 cells: its Booth multiplier with the 48-bit
accumulator (about 2,000 cells) and its tap select in the basis generator,
which picks one of 48 delay-line words (about 1,000 cells a lane), plus its
share of the vectors and the adder tree. The fixed part (delay lines, powers,
scalar unit, divider, packet link and capture) is about 31,000 cells.

No setting comes near the estimate of 52,000 cells; 10 lanes is nearest. We
keep 12 lanes, because the polynomial is specified with 12 basis terms and a
lane holds one term. The size check holds the synthesised netlist to 1.5 times
the specification's 104,000 planned cells, which every setting meets.

The area of the cell logic is about 10,100 um2 at 12 lanes, against 8,000 um2
estimated, so the core was sized from this synthesis (see the floorplan
section of the specification).
