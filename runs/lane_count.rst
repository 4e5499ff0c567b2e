Lane count from the first synthesis
===================================

The plan sets the lane count from the cell count of the first synthesis, to the value within the accepted range whose count comes nearest 30,000 cells. The block was synthesized with the flow's own script (``flow/scripts/synth.tcl``, the top's ``LANES`` overridden on the ``read_slang`` command line) at 15, 16, 18 and 20 lanes.

The first RTL gave 69,100 cells at 16 lanes. Three changes took it to 47,500 with the cases still bit-exact against the model: the tail multiply-accumulates moved onto lanes 0 to 3, which are idle in the tail phase; the lane products use radix-4 partial products (about 1,830 cells a lane instead of 2,350); and the readout shares one datapath between the two parts.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells without buffers and ties
     - Written netlist
     - Flip-flops
     - Clock gates
   * - 15
     - 45,677
     - 53,564
     - 7,108
     - 90
   * - 16
     - 47,476
     - 55,577
     - 7,322
     - 90
   * - 18
     - 51,725
     - 60,306
     - 7,803
     - 92
   * - 20
     - 55,513
     - 64,529
     - 8,238
     - 92

A lane costs about 1,900 cells. No value in the range reaches 30,000, so L = 15, the nearest, and the plan's size was corrected to about 46,000 cells. Fourteen lanes would need a frame with no gaps at all to meet the specification's frame goal of 57,120 cycles.

Figures are from the Yosys ``stat`` after ABC, at the slow corner, without buffers and ties. The written netlist adds about 8,000 tie cells, because flops without a reset are mapped to the kit's resettable flop with its reset tied high. Nothing else was run on the 18- and 20-lane netlists.
