ECO 2: decision-starved bypass and STATUS.STARVED
=================================================

ECO 2 bypasses tail subtraction and add-back in a frame whose decision count is below 840, and records such a frame in the sticky bit ``STATUS.STARVED`` through the status crossing's event word (implementation plan and interface note, Revisions). It is taken on ECO 1's routed database, so this revision carries both changes. The edit file was made with ``make eco2-patch`` on ECO 1's database and applied with the stage of ``scripts/eco/run.sh`` at 4 threads. The edit file is ``eco/eco2/edits.tcl`` (``3b3e244``), and the stage is that of ``b782468``.

Netlist patch
-------------

Four points differ between ECO 1's routed netlist and the synthesis of the patched RTL, and the patched RTL has four registers that ECO 1 lacks. Localization found a single correction point for three of the targets (``tail_table_en``, ``u_tail_conv.tag_live[0]`` and ``reg_rdata[3]``). The fourth, ``readout_table_en``, was patched directly, and its old next-state logic (19 cells) was removed.

.. code-block:: text

   targets            4
   cells added        45
   cells removed      19
   pins rewired       4
   nets reused        45
   over fanout 8      2 reused nets: _04164_ dec_count[8]
   guard              unsat (SMT proof of 20 points that the edit reaches)
   Corrections found by localization
     _03676_: and, 1 pins rewired, 1 points in its fanout
     _00270_: and, 1 pins rewired, 1 points in its fanout
     _34781_: replace, 1 pins rewired, 1 points in its fanout

Points found against points patched: 3 correction points for 3 targets, and 1 target patched directly.

Physical change
---------------

The four new registers are scan flops on existing clock leaves, each beside the register of the same word that the engine named as its reference, and each joined the scan chain of its clock domain that passes nearest:

.. code-block:: text

   eco2_u_regs_starved_reg: clock leaf clknet_3_5__leaf_clk_reg_regs (7 loads before, 9.0 um)
   eco2_status_events_2__reg: clock leaf clknet_3_2__leaf_u_cdc_status.image_clk (7 loads before, 3.8 um)
   eco2_u_cdc_status_hold_events_2__reg: clock leaf clknet_3_0__leaf_u_cdc_status.hold_clk (7 loads before, 11.1 um)
   eco2_u_cdc_status_pending_2__reg: clock leaf clknet_leaf_213_clk_core_regs (7 loads before, 8.7 um)
   eco2_u_regs_starved_reg: scan chain 8 ahead of u_regs.run (9.0 um)
   eco2_status_events_2__reg: scan chain 8 ahead of status_image[41] (3.8 um)
   eco2_u_cdc_status_hold_events_2__reg: scan chain 0 ahead of u_cdc_status.hold_events[0] (11.1 um)
   eco2_u_cdc_status_pending_2__reg: scan chain 0 ahead of u_known_seq.main_index[4] (8.7 um)

Chain 0 grows from 938 to 940 flops and chain 8 from 207 to 209.

- The 45 cells were legalized with every start cell locked. Two reused nets over the fanout limit got a ``sg13g2_buf_4`` each, and three new scan enable pins moved to enable leaves with room.
- 137 nets were routed again, with 0 router violations and 2 antenna violations, which one repair round cleared.
- The new logic joins the decision counter in the south strip to the readout and tail tables and the register file, so several new gates drive long wires alone. The first extraction read -3.003 ns at ``readout_table_en``, through a ``sg13g2_nor4_1`` with 2.94 ns of slew. The first repair round gave 11 such drivers a ``sg13g2_buf_8`` beside them and one hold endpoint a delay cell. The second round buffered one net over the fanout limit, and the third only reported.

.. code-block:: text

   cells_added 70          (45 of the edit, 2 fanout buffers, 11 slow-driver buffers,
                            1 fanout buffer of repair, 1 delay cell, 10 antenna diodes)
   cells_removed 19
   cells_resized 0
   cells_moved 0
   touched_setup_wns 0.901 u_readout.part_low[24]$_DFF_P_/D
   touched_hold_wns 0.117 u_regs.rsp_gain[2]$_DFFE_PN1P_/D

The stage took about 50 minutes: 20 for the edit with its first route, 18 and 9 for the two repair rounds, and the rest for fill, GDS and views.

Timing
------

Extracted parasitics, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, as in the base's ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ECO 1
     - ECO 2
   * - Setup WNS, slow
     - +0.099
     - +0.077
   * - Hold WNS, slow
     - +0.155
     - +0.155
   * - Setup WNS, fast
     - +2.666
     - +2.666
   * - Hold WNS, fast
     - +0.047
     - +0.047
   * - Setup WNS of the touched paths, slow, first extraction
     -
     - -3.003
   * - Setup WNS of the touched paths, slow, final
     -
     - +0.901
   * - Hold WNS of the touched paths, final
     -
     - +0.117

The worst setup path of the design is now ECO 1's compare into the slot clock gate enable (``candidate_magnitude[4]`` to ``u_threshold.g_slot[30].u_slot_gate.u_icg``), +0.077 ns against +0.083 before ECO 2's last repair route. That path is not a touched path of ECO 2, so its change comes from the wires of rerouted nets beside it.

Earlier runs
------------

Three stage runs before this one did not give a database that passes, and each changed the engine or the stage:

- The first edit file put the reset of the new ``hold_events[2]`` register on ``_08288_``, a NAND output in the tail logic, where synthesis had tied it high. That net is constant 1 in function, so every proof passed it, but the stage timed it as a recovery path from ``u_readout.step_q``. A constant now always gets its own tie cell (``41821ee``).
- The next database failed the scan shift check on chain 8 (106 of 758 shifts wrong). The engine had held ``test_mode`` at 0 as well as ``scan_en``, so it took the second stage of the register-side reset synchronizers for their bypassed outputs, and scan data then reset ``STATUS.STARVED`` and ``status_events[2]`` during shift. Only ``scan_en`` is held now (``3b3e244``), and the two resets are on ``crossing_reg_rst_n`` and the buffered ``reg_rst_n``. The sign-off equivalence check compares with both test inputs at 0, so it cannot see this, and the scan check is what found it.
- The run on that edit file stopped in the second repair round (RSZ-3006): the first round's antenna repair had put a diode on ``eco2_resynthesized_net_6``, and the diode was held as an old cell, so ``repair_design`` could not buffer the net. The round's diodes now count among its new cells (``b782468``).

The same run's partial sign-off also showed that the frozen table named the new registers by their RTL names. It now names them as the database does, with the 19 removed cells.

Sign-off
--------

The recording run (``signoff run signoff/rovereto_ce_eco2.toml --record --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,frozen,goals``) on this database passed its 12 checks and wrote ECO 2's row of ``runs/signoff.csv`` (``02cca0a``). The release run built the same database from a fresh clone (``final.v`` of equal hash), and its whole sign-off of ECO 2 with ``--release`` failed in crossings only: the new event bit crosses from ``eco2_u_cdc_status_hold_events_2__reg`` (``clk_core``) to ``eco2_status_events_2__reg`` (``clk_reg``), and the status crossing's entry named only the base's registers. With both added to that entry (``ab2b361``), the second run on the same build ended in SIGNOFF PASS in both modes (run record, Release 1.0):

.. code-block:: text

   PASS  crossings    6 of 6 items passed
   PASS  frozen       11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS rovereto_ce_eco2: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ECO 1
     - ECO 2
   * - Setup slack (ns)
     - +0.0989
     - +0.0774
   * - Hold slack (ns)
     - +0.0264
     - +0.0266
   * - Power (mW)
     - 74.31
     - 74.32
   * - Cell area (um2)
     - 1,141,132
     - 1,141,992
   * - Wire length (m)
     - 4.191
     - 4.205
   * - Static IR drop
     - 0.205%
     - 0.205%
   * - Cells added or moved (at most 250)
     - 52
     - 60
   * - Frame (cycles, at most 54,286)
     - 54,286
     - 54,286

The stage counts 70 cells added, its 10 antenna diodes among them, and the sign-off command counts 60. In the same run the scan shift passed through all nine chains (chain 0 with 940 flops, chain 8 with 209), the four-state check passed on the RTL with both patches, and the measurement passed every target (soft-bit latency 3 cycles, ``clk_core`` spread 0.787 ns, every register within 0.461 ns of the mean).

The clean release run at ``a00324f`` (run record, Release 1.0) built ECO 2 once more from a fresh clone and signed it off in one run, with this configuration: SIGNOFF PASS, 31 passed, record 17 of 17, and the same database (``final.v``, ``final.def`` and GDS equal) and figures as above. Its stage took 50 minutes (edit with its first route 17, repair rounds of 17 and 9, fill, GDS and views 5) and its sign-off with the own checks 38.

Not checked
-----------

The sign-off run did not check metal density or the kit's extra DRC rules, as for the base. Both were run afterwards with the kit's own script, outside sign-off (integration notes, Density and fill). The equivalence checks compare with ``scan_en`` and ``test_mode`` at 0, so a fault that shows only in test mode is left to the scan shift check.
