Low-power revision of the compact derivative
============================================

The low-power revision, level ``rovereto_ce_compact_lp``, is ECO 3's RTL with the power patch ``eco/lp/rtl.patch``, implemented anew on the derivative's outline, pins and spare-cell plan (implementation plan, Low-power revision). Every attempt ran the flow scripts in the patched copy ``build/compact_lp/src`` with ``FLOW_VARIANT=compact_lp`` at 8 threads, and was judged at clock tree and global route with the flow's own power report before detailed routing. The analysis that the measures rest on is in the run record of the derivative's power analysis.

Power at the flow's stages
--------------------------

``make compact-lp-power POWER_STAGE=STAGE`` reads a stage's database at the typical corner with wires estimated from placement, sources the workload's per-pin activity from the derivative's sign-off run, and prints the timer's power groups. To calibrate it, the same script was run on the derivative's own clock-tree database:

.. code-block:: text

   database build/compact/src/build/flow/cts.odb
   annotated pins 198877 of 202656 (98.1 %)
   Sequential            2.410e-02  1.942e-03  5.431e-06  2.605e-02  35.0%
   Combinational         4.648e-03  1.056e-02  6.877e-06  1.522e-02  20.5%
   Clock                 1.994e-02  1.048e-02  3.108e-06  3.043e-02  40.9%
   Total                 5.140e-02  2.299e-02  1.725e-05  7.440e-02 100.0%

That is 74.40 mW in all and 30.43 mW of clock, against the sign-off's 74.65 and 30.24 on the routed database. On the revision the report annotates only about 68% of the pins, because synthesis numbered the new netlist's nets afresh, and the timer's default activity stands for the rest (design review G3). The clock and sequential groups follow register and clock names, which stay, so they compare well. The combinational figure is the least certain.

Trial of a gate on the spare flops
----------------------------------

The first placement also put each spare-cell group's flops behind a clock gate of their own, enable tied low and test enable on ``scan_en`` (64 flops, 0.53 mW with their tree cells in the analysis). Placement stopped at its constraint check:

.. code-block:: text

   Warning: There are 64 unconstrained endpoints.
   FLOW-ERROR: check_setup found unconstrained or unclocked timing

With the enable a constant, the timer passes no clock edge through the gate, so the spare flops have no clock in either mode and the scan inputs that they drive become unconstrained. The sign-off's early run on that placement agreed:

.. code-block:: text

   FAIL  constrained  17 of 19 items passed, 33 s
           fail endpoints/func: 32 endpoints are unconstrained: table_wdata[18]$_DFF_P_/SCD, ...
           fail endpoints/shift: 32 endpoints are unconstrained: ...

The gate was dropped and the spare flops stay on their units' clocks as in the derivative. An enable from a live register would time them, at the cost of a register per group and a rule for using a spare flop after tapeout, for under 0.6 mW.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (release 1.2)
     - Attempt 1
     - Attempt 2
   * - Change
     - 
     - cluster buffers ``buf_4``, trunk buffers ``buf_8``, tap pipeline loads after a table read (load flags reset)
     - as attempt 1, load flags without reset (design review G2)
   * - Utilization at global placement
     - 59.73%
     - 59.52%
     - 59.51%
   * - Clock tree cells: ``buf_16``, ``buf_8``, ``buf_4`` (at the clock tree)
     - 1,953, 62, 2
     - 668, 520, 888
     - 651, 515, 875
   * - Global route overflow, Metal2 to Metal5
     - 0
     - 0
     - 0
   * - Metal2 and Metal3 usage
     - 56.8%, 59.6%
     - 56.7%, 59.1%
     - 57.0%, 59.6%
   * - Global route wire (um)
     - 4,954,824
     - 4,866,336
     - 4,928,500
   * - Setup WNS slow, hold WNS fast, after repair at global route (ns)
     - +0.250, +0.076
     - +0.258, +0.018
     - +0.299, +0.099
   * - Cell area at global route (um2)
     - 1,880,327
     - 1,843,968
     - 1,841,390
   * - Flow's power at global route: all, clock, sequential, combinational (mW)
     - 74.40, 30.43, 26.05, 15.22 (at the clock tree)
     - 64.82, 20.67, 25.38, 16.06
     - 65.69, 20.77, 25.73, 16.48

The tree measure took the clock group from 30.4 to 20.7 mW in the flow's report. The builder now puts ``buf_4`` at the clusters and ``buf_8`` on most trunk segments, while about 650 ``buf_16`` remain on the longest trunks. Both power goals were met at global route on the first attempt, so no second power measure was tried. Attempt 2 carries only the fix of design review G2, which changes two flops, and was routed.

Sign-off
--------

``make signoff-compact-lp SIGNOFF_FLAGS=--record`` on attempt 2's database at commit ``a6b6c0f`` passed every check but ``antenna``: one net (``tap_6[23]`` D input, Metal3, ratio 553.89 against 200) was left after the ECO stage's single round of antenna repair, which the stage's own count had also reported. The stage now repeats repair and reroute while a violation is left, up to three rounds (commit ``9b6f057``). The derivative's and the base's first rounds left none, so their databases do not change. Rebuilt from the ECO stage, attempt 2 needed two rounds (8 violations, then 1, then none), and the second sign-off run at commit ``9e221c3`` ended in::

   SIGNOFF PASS rovereto_ce_compact_lp: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures equal the first run's to four digits (setup +0.095276 against +0.095265 ns, power 61.817 against 61.8165 mW). The record rows in ``runs/signoff.csv`` are the first run's. The release 1.3 run at ``9e221c3`` rebuilt the revision from an empty build folder to the same ``final.v`` and ``final.def`` as the second run's (SHA-256 ``66be2c1e...`` and ``8623b3c3...``), passed it with the release bars, and compared its figures with those rows (record 16 of 16).

The own checks passed on the final database: floorplan (7,781 scan flops, 448 spare cells of 448), constraints, scan shift through all 9 chains (946 flops on chains 0, 2, 4 and 6, 945 on 1, 3, 5 and 7, 217 on chain 8), the four-state run on the RTL with all four patches (``XCHECK PASS``) and the measurement (``MEASURE PASS``). The stop cases of design review F1 and F4 and the gate checks passed on the revision's RTL (``make stop-cases power-gates``).

Final figures
-------------

Sign-off figures of the second run, against the derivative's from the release 1.2 run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Low-power revision
   * - Power at the workload, typical corner (mW)
     - 74.65
     - 61.82 (-17.2%)
   * - Clock group
     - 30.24
     - 18.49 (-38.8%)
   * - Sequential group
     - 26.14
     - 25.43
   * - Combinational group
     - 15.55
     - 15.17
   * - Macro group
     - 2.72
     - 2.72
   * - Internal, switching, leakage
     - 51.77, 22.86, 0.018
     - 41.12, 20.68, 0.016
   * - Workload (ns), energy (nJ)
     - 2,186,022.994, 163,186
     - 2,186,022.994, 135,134
   * - Clock tree cells: ``buf_16``, ``buf_8``, ``buf_4``, all
     - 2,018, 75, 2, 2,623
     - 731, 537, 875, 2,651
   * - Clock tree wire (um)
     - 334,700
     - 336,856
   * - Hold delay cells (``dlygate4sd3_1``), power
     - 1,728, 0.52 mW
     - 1,877, 0.59 mW
   * - Clock gates
     - 90
     - 94
   * - Placed cells, cell area (um2)
     - 61,693, 1,094,519
     - 61,290, 1,056,057
   * - Routed wire (um)
     - 3,810,107
     - 3,796,962
   * - Setup slack, functional mode, slow (ns)
     - +0.1457
     - +0.0953
   * - Hold slack, fast (ns)
     - +0.0547
     - +0.0461
   * - ``clk_core`` mean insertion delay, slow, typical, fast (ns)
     - 2.266, 1.468, 1.017
     - 2.680, 1.704, 1.153
   * - Clock pin slew at typical, worst (ps)
     - 109.0
     - 123.3
   * - Port registers off the mean, slow (ns)
     - 0.154
     - 0.189
   * - Static IR drop, worst rail
     - 0.207% (2.48 mV, VSS)
     - 0.188% (2.26 mV, VSS)
   * - Coverage, lines and branches
     - 99.28%, 98.98%
     - 99.28%, 99.00%
   * - Mutants caught, all and control
     - 29 of 30, 18 of 20
     - 28 of 30, 19 of 20

The clock group fell by 11.7 mW and the sequential group by 0.7 mW, of which 0.5 mW is the tap pipeline: its four gates are on for 1.3% of the cycles. The combinational group fell by 0.4 mW, with the smaller cells that the trunk and cluster buffers present to the nets that drive them.

The margins that fell are named here. Setup fell from +0.146 to +0.095 ns on the same class of path, the broadcast spine into a lane's product (``u_corr_array.spine[3][2]`` into ``u_corr_array.g_lane[13].u_lane.half_qq[19]`` at the slow corner). The smaller cluster buffers lengthen the tree by 0.41 ns at the slow corner and spread the registers further (the measurement gives a ``clk_core`` spread of 0.802 ns against 0.431, every register within 0.405 ns of the mean against the 0.5 ns bar), and the spine's late leaves take the difference. Hold fell from +0.0547 to +0.0461 ns, on ``handover_count[3]`` into ``dec_count[3]`` at the fast corner, and the hold repair placed 149 more delay cells. The clock pin slew rose to 123 ps against the 150 ps bar.

The layout of the revision (``make layout-image``) and the GCell usage map of its clock-tree database (``make congestion-image``):

.. image:: compact_lp/layout.png
   :width: 400

.. image:: compact_lp/congestion.png
   :width: 400

The map is attempt 2's clock-tree database routed again. No GCell is over capacity, and 793 are over 85% (the derivative's attempt 2: 553), in the same places: above the decision banks and along the response banks' pin edge. By layer, 9,924 GCells are over 85% on Metal2 and 11,661 on Metal3 (derivative: 9,945 and 12,106).

Not run or left open: a lower hold margin and the lanes stopped in the tail phase (plan, Low-power revision), a gate on the spare flops from a live enable, and a power run at any corner but typical. The flow's power report annotates only the pins that the derivative's netlist shares, as above.
