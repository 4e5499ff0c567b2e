Clock tree with an early SRAM branch
====================================

The plan clocks the twelve SRAMs about 0.5 ns ahead of the flops, from a branch of their own. The first trees were built on the placed database with ``clock_tree_synthesis``, with clusters of 8 (the kit's fanout limit) and the SRAM clock pins taken off ``clk_core`` before the tree.

First trees
-----------

With buffers of 2, 4 and 8 and 100 um between them, the tree had 1,897 buffers and the SRAM pins, put back on the clock port net afterwards, loaded it with 1.13 pF::

     14    1.130    3.336    1.678    1.678 ^ clk_core (in)
      1    0.040    0.149    0.644    2.323 ^ delaybuf_107_clk_core/X (sg13g2_buf_16)

Buffers of 4, 8 and 16 at 200 um gave a mean register arrival of 2.98 ns at the slow corner, and the 83 clock gates were balanced against the free registers to within 0.4 ns by group. These settings were kept.

Branch
------

Three ways of giving the macros a branch of their own failed:

- A second ``clock_tree_synthesis -clk_nets`` on the macros' net in the same session stopped at ``[ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023``.
- In a fresh session it skipped the net: ``[WARNING CTS-0105] Net "sram_clock17062" already has clock buffer sram_clock_root17072. Skipping...``.
- ``repair_clock_nets`` on the bare net chained 119 buffers and spread the macros' arrivals from 5.6 to 8.6 ns.

The working method puts the macros behind one ``sg13g2_buf_2`` before the tree. That size is not in the tree's buffer list, so the builder grows a subtree below it as it does below a clock gate. After the tree the buffer's input is moved to the clock port, and delay cells go in ahead of it until the macros lead the flops' mean arrival by 0.5 ns at the slow corner (``cts.tcl``, SRAM LEAD).

.. list-table::
   :header-rows: 1

   * - Step
     - Lead over the flops' mean, slow corner (ns)
   * - Branch moved to the clock port
     - 0.858
   * - Two delay cells
     - 0.502

The macros' own latency is taken as their late arrival, so the lead is about 0.05 ns larger than the figure when measured from the middle of the early and late arrivals.

Timing after the tree
---------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before repair (ns)
     - After repair (ns)
   * - Setup WNS, TNS, slow
     - -0.379, -9.732
     - -0.176, -0.673
   * - Hold WNS, TNS, slow
     - -0.875, -39.422
     - +0.086, 0
   * - Hold WNS, TNS, fast
     - -0.879, -152.456
     - +0.039, 0

Hold repair added 1,126 delay cells. The worst setup paths run from the ungated broadcast spine registers into the lane product registers behind the pipe gates, whose clock arrives about 0.5 ns earlier. An earlier run showed that removing the repair's ``rebuffer`` chains (163 cells) and repairing again made setup worse (-0.475 ns with buffering, -0.499 ns without), so the chains stay.
