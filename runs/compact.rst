Compact derivative: the released revision on a 23% smaller outline
====================================================================

The compact derivative, level ``rovereto_ce_compact``, is ECO 2's RTL synthesized and implemented from scratch on a 3:2 outline of at most 3,050,000 um2 (implementation plan, Compact derivative). Every attempt ran the base's flow scripts in the patched copy ``build/compact/src`` with ``FLOW_VARIANT=compact`` at 8 threads, and was judged at placement and global route before detailed routing.

Outline
-------

The floorplan sized the die from the derivative's netlist at 60% starting utilization, by the plan's measure, with the tie saving and the spare cells counted (``reports/floorplan.rpt`` of the first attempt):

.. code-block:: text

   standard cells          783628.5 um2
   shared ties saving       53684.5 um2, not in the standard cells
   spare cells               9340.5 um2, in the standard cells
   scan swap               111955.7 um2
   placement growth         62690.9 um2
   macros                  789765.7 um2
   core                  2094.72 x 1387.26 um (2905921.3 um2)
   die                   2114.88 x 1409.94 um
   utilization                60.15 % expected at global placement

The die, 2,981,853.9 um2, is 74.9% of release 1.0's 3,981,194.6 um2, and 68,146 um2 under the specification's goal. It was then fixed in the derivative's settings, so every later attempt has the same outline, macro places and pin spans.

Attempts
--------

All three attempts use this outline. Each next attempt carries the fixes that the one before justified.

.. list-table::
   :header-rows: 1

   * - Figure
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - Change
     - first run: tie sharing, spare cells with plain flops, density 0.65, no ECO padding
     - spare flops as scan flops on the chains, outline fixed
     - long scan hops buffered at their driver
   * - Utilization at global placement, after tie sharing and spare cells
     - 59.69%
     - 59.73%
     - 59.73%
   * - Setup WNS after placement (ns)
     - +0.256
     - +0.256
     - +0.256
   * - Global route overflow, Metal2 to Metal5
     - 0
     - 0
     - 0
   * - Metal2 and Metal3 usage
     - 56.7%, 59.4%
     - 56.8%, 59.8%
     - 56.8%, 59.6%
   * - Setup and hold WNS at global route after repair, slow corner (ns)
     - +0.280, +0.235
     - +0.300, +0.175
     - +0.250, +0.165
   * - Hold WNS at global route, fast corner (ns)
     - +0.076
     - +0.077
     - +0.076
   * - Global-route wire length (m)
     - 4.93
     - 4.94
     - 4.95
   * - Carried to
     - global route
     - sign-off
     - sign-off

Attempt 1 stopped its placement once, before the numbers above: the first version of the spare cells tied the spare flops' clocks low, and the placement stage's own constraint check found 64 unclocked register pins and stopped the flow (``FLOW-ERROR: check_setup found unconstrained or unclocked timing``). The spare flops were put on their unit's clock, and the run above followed. Its global route ended without overflow and with setup and hold met, so the outline was kept. A fresh review of the plan then asked why the spare flops were not on a scan chain (design review, D8), and attempt 2 made them scan flops that the stitch takes into the chains.

Attempt 2 was carried through detailed routing, the ECO round and sign-off. Sign-off failed on one item only, in both modes:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 182 s
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst sb_out_data[124]$_DFF_P_/Q 320.3 fF (at most 300), sb_out_data[25]$_DFF_P_/Q 316 fF (at most 300)

Each of these soft-bit exit registers drives its output buffer by the east pins and, through the scan stitch, the head of the next chain segment about 1 mm to the west. The stitch keys a segment by the place of its head, and a soft-bit segment (entry, middle and exit register) spans the corridor, so the hop from its exit runs back across the block. Routed through the congested rows under the north strip (the map below), four such hops came to 0.30 to 0.32 pF, over the exit register's 0.30 pF. The ECO round's electrical repair found them at 0.31 to 0.32 pF and could not buffer them (``RSZ-0075 makeBufferedNet failed``). At global placement 50 scan hops were longer than 300 um and 16 longer than 900 um, most of them from a soft-bit register.

Attempt 3 gives every hop longer than 400 um a ``sg13g2_buf_2`` beside its driver, right after the stitch (``scan_hop_distance`` in the derivative's settings), so that the driver sees only the buffer and the buffer drives the hop. The base sets no hop distance and is unchanged.

.. image:: compact/attempt2_congestion.png
   :width: 600

The map is attempt 2's clock-tree database routed again by ``make congestion-image`` (GCell usage over the tracks left after macros, straps and the layer adjustments). No GCell is over capacity. The GCells over 85% lie above the decision banks, along the response banks' pin edge and in the north-east corner between the tap table and response bank 3, where the soft-bit exit registers sit. Attempt 1's map (``runs/compact/attempt1_congestion.png``) is the same to within 50 GCells.

.. image:: compact/attempt2_placed.png
   :width: 600

Attempt 2's placed and global-routed database (``make placed-image``). Attempt 3's picture is ``runs/compact/attempt3_placed.png``. The lane band fills the core between the strips, the corridor under the north strip holds the soft-bit registers, and the corners by the pin groups stay sparse.

.. image:: compact/attempt3_congestion.png
   :width: 600

Attempt 3's map, from its clock-tree database, has 552 GCells over 85% and none over capacity, against 553 in attempt 2. They lie where attempt 2's do:

- 246 in the rows above the cleaned-header buffer and the decision banks (attempt 2: 272).
- 193 along the response banks' pin edge under the north strip (attempt 2: 170).
- 60 in the north-east corner between the tap table and response bank 3 (attempt 2: 46).
- 53 in the lane band between the strips (attempt 2: 65).

By layer, 9,967 GCells are over 85% on Metal2 and 11,818 on Metal3 (attempt 2: 9,945 and 12,106).

The map was at first not drawn. The script's second, net-free route stopped on attempt 3's clock-tree database with ``[CRITICAL ORD-2008] unknown master term type``, after its first route had ended. No library cell is at fault. The script destroyed every signal net before that route, and destroying a net also destroys its block terminals, among them ``clk_core``'s port. The clocks that ``func.sdc`` had created still held that port as their source, and the second route looks the clocks up through the timer, so it read the freed port's type. After the same net removal, reading the name of ``clk_core``'s source pin ended OpenROAD with a segmentation fault, on attempt 3's database and on the base's. Whether the freed port still reads as a valid type is a matter of chance. The unchanged script stopped in the same way on the base's clock-tree database, while it had drawn the maps of attempts 1 and 2.

The script now keeps every net that reaches a port and disconnects only its cell pins. A net left with one pin is not routed, so the second route still carries no signal wire. The fixed script was run on copies of the four clock-tree databases:

.. list-table::
   :header-rows: 1

   * - Clock-tree database
     - Script before the fix
     - Fixed script
   * - Attempt 1
     - map drawn
     - GCell table, outlines and picture byte for byte equal to the earlier ones
   * - Attempt 2
     - map drawn
     - GCell table, outlines and picture byte for byte equal to the earlier ones
   * - Attempt 3
     - ORD-2008
     - map drawn, 552 GCells over 85%, none over capacity
   * - Base
     - ORD-2008
     - map drawn, 320 GCells over 85%, none over capacity

The base has no earlier map in the records, so its map was not compared with one.

Base unchanged
--------------

The derivative's settings reach the base's scripts only through new settings that the base does not set. To show that the base still builds as released, the base was rebuilt from synthesis to GDS in the working tree after the variant hook, tie sharing and spare cells were added to the scripts. Its ``final.v`` and ``final.def`` have the SHA-256 hashes of release 1.0 (``1d4c13bc...`` and ``b59d2cfe...``, in full in the run record of the release), and its GDS equals release 1.0's under KLayout's layout comparison. The scripts changed again after that rebuild (the scan-hop buffer and the spare flops as scan flops), so the release run of all four levels is the check at one commit.

Area levers
-----------

.. list-table::
   :header-rows: 1

   * - Lever
     - Release 1.0 (ECO 2)
     - Derivative, attempt 3
   * - Tie cells
     - 8,455
     - 1,178 (1,058 shared and 120 of the spare cells)
   * - Hold delay cells
     - 1,629
     - 1,730
   * - Spare cells
     - none
     - 448 in 32 sets, with 120 tie cells
   * - ECO padding
     - 2 sites each side of 683 cells
     - none

Tie sharing held up as planned and is the largest saving. The hold delay cells did not fall. The derivative's ``clk_core`` register spread is about half the release's (0.431 ns against 0.787 ns, both from the measurement on the routed database), but its data paths are shorter, its chains carry 64 more flops and 28 hop buffers, and the hold margin was kept at 0.10 ns, so hold repair added 101 more delay cells than in the release. The padding and the density were set from the plan and were not varied.

Final figures
-------------

The derivative's database was judged by ``make signoff-compact SIGNOFF_FLAGS=--record`` at the flow of commit ``0084457`` (the sign-off command without the release bars, so that DRC also ran the kit's extra rules, then the own checks). It ended in SIGNOFF PASS in both modes with 29 checks passed, and frozen, rebuilt, levels and faults not applicable. The record check wrote the derivative's 14 figures into ``runs/signoff.csv`` instead of comparing them. Every own check passed: the floorplan check (51 lines, and ``make compact-floorplan-cases`` saw its tie and spare lines fail on their two bad settings, 1,178 ties over a fanout of 4 and 448 spare cells against 462 planned), the constraint checks of both modes, the scan shift through all nine chains (SCAN PASS, 2,966 shifts matched on each ``clk_core`` chain and 782 on chain 8), the four-state run on the RTL with both patches (XCHECK PASS) and the measurement (MEASURE PASS).

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 214 s
   PASS  slack        39 of 39 items passed, 215 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 2198 s
   SIGNOFF PASS rovereto_ce_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release 1.1 run at the same commit rebuilt the derivative from synthesis to an equal netlist, DEF and GDS and judged it with the release bars and the record compared: SIGNOFF PASS, 30 passed, record 16 of 16, goals 3 of 3, with every own check passed (run record of the release, Release 1.1).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, ECO 2
     - Derivative
   * - Die (um2)
     - 3,981,194.6 (2443.68 x 1629.18 um)
     - 2,981,853.9 (2114.88 x 1409.94 um)
   * - Utilization at global placement
     - 45.82%
     - 59.73%
   * - Routed utilization (measurement)
     - 49.62%
     - 64.84%
   * - Cell area (um2)
     - 1,141,992
     - 1,094,519
   * - Placed cells
     - 69,410
     - 61,693
   * - Tie cells
     - 8,455
     - 1,178
   * - Hold delay cells
     - 1,629
     - 1,730
   * - Spare cells
     - none
     - 448
   * - Setup slack, worst (ns)
     - +0.0774
     - +0.1457
   * - Hold slack, worst (ns)
     - +0.0266
     - +0.0547
   * - Power at the workload, typical (mW)
     - 74.32
     - 74.65
   * - Static IR drop, VDD and VSS (mV)
     - 2.01, 2.46
     - 1.89, 2.48
   * - Routed wire length (m)
     - 4.20
     - 3.81
   * - ``clk_core`` mean insertion delay at slow (ns)
     - 2.377
     - 2.266
   * - ``clk_core`` register clock spread at slow (measurement, ns)
     - 0.787
     - 0.431
   * - Frame (cycles)
     - 54,286
     - 54,286

The die is 25% smaller, the routed wire 9% shorter and the clock spread about half the release's, and every slack is wider. Power rose by 0.4%, mostly in the clock tree (30.24 against 29.52 mW), which now reaches the 64 spare flops. The static drop is the release's to within 0.12 mV, against an estimate of 0.24% to 0.27% on VSS in the plan, because the worst point still lies in the rows just below the corridor, where the grid's reach did not change. The VSS worst point is ``scan_hop_6`` at (1472.82, 1114.79).

Not checked or still open:

- Fill is not inserted, as in the released levels, and its parasitics were not timed.
- Hold delay cells rose by 101 rather than fell. The hold margin of 0.10 ns, set in the base against routed scan-input misses, was kept and not tuned for the derivative.
- Only the one outline was tried. It closed on its first attempt at global route, so no smaller outline was sought.

Worst paths
-----------

The worst paths of the signed-off database come from the timing reports of the release 1.1 sign-off run at commit ``0084457``, whose ``final.odb`` has the same SHA-256 as the derivative's. That run timed each mode at every corner with its own extracted parasitics. The setup side includes recovery checks, as the sign-off's setup figure does.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - Corner
     - Startpoint
     - Endpoint
   * - func
     - setup
     - +0.1457
     - slow_1p08V_125C
     - ``u_corr_array.spine[1][0]$_DFF_P_``
     - ``u_corr_array.g_lane[7].u_lane.half_qq[19]$_DFF_P_/D``
   * - func
     - hold
     - +0.0547
     - fast_1p32V_m40C
     - ``frame_count[15]$_DFFE_PN0P_``
     - ``u_cdc_status.hold_status[25]$_DFF_P_/D``
   * - shift
     - setup (recovery)
     - +4.0429
     - slow_1p08V_125C
     - ``rst_core_n`` (port)
     - ``u_response_out.head[1]$_DFFE_PN0P_/RESET_B``
   * - shift
     - hold
     - +0.0547
     - fast_1p32V_m40C
     - ``frame_count[15]$_DFFE_PN0P_``
     - ``u_cdc_status.hold_status[25]$_DFF_P_/D``

The paths are of these kinds:

- Functional setup is the broadcast spine into a lane's multiplier. The spine register of lane group 1 feeds lane 7's Q by Q partial products through four placement buffers, and the sum is captured in the lane's product register. The data path takes 7.35 ns after a launch clock of 2.38 ns.
- Hold in both modes is the frame counter into the status crossing's held register. It is a direct Q to D connection, and the crossing's gated clock reaches the capture register 0.18 ns after the launch clock reaches the counter. The slacks differ by 9 fs between the modes (0.054701 and 0.054692 ns).
- Shift setup is the core reset port through the reset buffers to an asynchronous reset pin of the response port, under the reset ports' maximum delay of 8.2672 ns. The worst plain setup check in shift mode is +6.7531 ns at slow, from ``rst_core_n`` to ``u_regs.core_reset$_DFFE_PN0P_/D``.

The functional setup path and the shift hold path give the derivative's worst slacks in the final figures (+0.1457 and +0.0547 ns). A copy of the signed-off database was timed again with OpenSTA in OpenROAD, in both modes at the slow and fast corners, one corner per session, with the sign-off's Liberty and parasitics and the mode's constraints. Every worst setup and hold slack equalled the sign-off's to 1 fs, on the same paths. The typical corner was not timed again, and it holds no worst path.
