ECO 1: tap rule of the threshold stage
======================================

ECO 1 makes a lag a candidate only when its magnitude also exceeds one sixteenth of S, the strongest magnitude of the previous iteration (16 m > S, exact). It was applied to the base's final database (flow at ``577dfa0``, with the rebuilt ``clk_core`` tree) with ``make eco1-patch`` and ``make eco1`` at 4 threads. The edit file is ``eco/eco1/edits.tcl`` (``9c6e06a``), and the stage is that of ``b31d029``.

Netlist patch
-------------

The engine compared the base's routed netlist with the synthesis of the patched RTL. At first 32 points differed. Refined by 122 counterexamples, the difference grew to 1,674 points, the enable and next-state functions of the tap table's lag and magnitude registers. Localization found a single correction point whose fanout holds all 1,674, so the patch went in there, as two rewired pins and 47 new cells, instead of a copy of each cone.

.. code-block:: text

   targets            1674
   cells added        47
   cells removed      0
   pins rewired       2
   nets reused        32
   over fanout 8      2 reused nets: _00144_ _36091_
   guard              unsat (SMT proof of 1674 points that the edit reaches)
   Corrections found by localization
     _36137_: or not, 2 pins rewired, 1674 points in its fanout
   resynthesis        52 copied cells mapped into 47 (default script)

Points found against points patched: 1,674 against 1.

Physical change
---------------

ECO 1 adds no register, so no clock leaf or scan chain changed. The nine chains still hold their lengths (934 to 941 flops on ``clk_core``, 207 on ``clk_reg``), and ``make eco1-scan`` shifted every chain against them.

- The 47 cells were legalized with every start cell locked, at most 6.7 um from their targets.
- Two reused nets would have gone over the fanout limit of 8. ``_00144_`` (``u_sequencer.empty``, 8 loads in the base) and ``_36091_`` got a ``sg13g2_buf_4`` each, and the first took one existing load with the new ones, so that its buffer's input leaves it at 8.
- 82 nets were routed again. The router ended with 0 violations (238 in its first pass), and the antenna check found none.
- The first extraction read -0.620 ns on the touched paths. The worst ran from ``candidate_magnitude[2]`` through the new compare (nine gates) into the enable of the slot clock gate ``u_threshold.g_slot[23].u_slot_gate.u_icg``. The first repair round gave a slow-driver buffer to ``_00144_`` (1.03 ns of slew), resized 7 new cells, added 2 buffers and sized 5 start inverters and NAND gates in place. The second round sized 2 more inverters. Each sized cell drives a slot clock gate's enable, and the repair routes ended with 0 violations.

.. code-block:: text

   cells_added 52
   cells_removed 0
   cells_resized 7
   cells_moved 0
   cells_added_or_moved 52
   resized _85095_ sg13g2_inv_1 -> sg13g2_inv_4
   touched_setup_wns 0.107 u_threshold.g_slot[30].u_slot_gate.u_icg/GATE
   touched_hold_wns 0.068 u_cdc_status.hold_status[31]$_DFF_P_/SCD

The stage took 34 min 49 s, of which the first route took 9 min and each repair round about 9 min.

Timing
------

Extracted parasitics, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, as in the base's ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Base
     - ECO 1
   * - Setup WNS, slow
     - +0.099
     - +0.099
   * - Hold WNS, slow
     - +0.155
     - +0.155
   * - Setup WNS, fast
     - +2.666
     - +2.666
   * - Hold WNS, fast
     - +0.047
     - +0.047
   * - Setup WNS of the touched paths, slow
     - -0.620 (first extraction)
     - +0.107
   * - Hold WNS of the touched paths
     -
     - +0.068

Sign-off
--------

``signoff run signoff/rovereto_ce_eco1.toml -j 4 --record`` on this database ended in SIGNOFF PASS in both modes: 30 checks passed, and rebuilt, levels and faults were not applicable. The record had no row for ECO 1, so this run wrote it (``runs/signoff.csv``). It took 75 minutes, most of it in the gate-level simulation and DRC.

.. code-block:: text

   PASS  frozen       10 of 10 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      22 of 22 items passed
   SIGNOFF PASS rovereto_ce_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Base (recorded)
     - ECO 1
   * - Setup slack (ns)
     - +0.0989
     - +0.0989
   * - Hold slack (ns)
     - +0.0264
     - +0.0264
   * - Power (mW)
     - 74.29
     - 74.31
   * - Cell area (um2)
     - 1,140,560
     - 1,141,130
   * - Wire length (m)
     - 4.185
     - 4.191
   * - Cells added or moved (at most 250)
     -
     - 52
   * - Frame (cycles, at most 54,286)
     - 54,286
     - 54,286

``make eco1-scan`` shifted all nine chains (SCAN PASS), the measurement script passed every target on this database (clk_core spread 0.787 ns, every register within 0.462 ns of its clock's mean, routed utilization 49.59%), and the four-state check passed on the patched RTL, both in its short run and through frame 0 with 840 taps (``scripts/xcheck/run.sh --patch eco/eco1/rtl.patch``).

Earlier runs
------------

Three earlier stage runs on the same edit file did not give this database, and each changed the stage:

- The first stopped in legalization (DPL-0033): ``insert_buffer`` adds a number to a buffer's name, so the two fanout buffers were not found among the new cells and stayed unlegalized.
- The second kept -0.082 ns on the clock-gate enable path after setup repair, which could only resize the new cells, and sign-off read -0.0815 ns there. In-place sizing of start cells was added, and the next run reached +0.185 ns.
- That run's sign-off found ``u_sequencer.empty`` driving 9 pins, because the fanout buffer's own input stayed on the net beside the 8 old loads. The buffer now takes the nearest old load as well, and the edit step fails on any changed net over the limit.

The stage then gained slow-driver buffers and more antenna rounds for ECO 2, and this database was built with them. It was built once more from the final stage, because ``make eco2`` rebuilds ECO 1 after a stage change, and that rebuild gave the same database (the hash that the sign-off run lists for its input), DEF and netlist.

Release run
-----------

The release run at ``02cca0a`` (run record, Release 1.0) built ECO 1 again from a fresh clone, on a base that it had rebuilt from synthesis. Base and ECO 1 netlists came out the same as this database's (``final.v`` of equal hash), with the same 52 added and 7 sized cells. The stage took 35 minutes: the edit with its first route 10, two repair rounds of 9 each, and fill, GDS and views 6. ``signoff run signoff/rovereto_ce_eco1.toml -j 6 --release`` ended in SIGNOFF PASS in 32 minutes, with 31 checks passed (the record compared, 17 of 17 figures within 2%), and rebuilt, levels and faults not applicable. Its figures equal those above: setup +0.0989 ns, hold +0.0264 ns, 74.31 mW, IR drop 0.205%, 52 cells added or moved, frame 54,286 cycles. The scan shift through all nine chains, the four-state check on the patched RTL and the measurement passed in the same run.

The clean release run at ``a00324f`` (run record, Release 1.0) built ECO 1 once more from a fresh clone: the same database (``final.v``, ``final.def`` and GDS equal) and figures, a stage of 35 minutes, and SIGNOFF PASS with ``--release``, 31 passed, record 17 of 17.

Not checked
-----------

The sign-off run did not check metal density, as for the base. The scan shift of the ECO netlist is our own check and not part of sign-off.
