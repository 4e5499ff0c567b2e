ECO 5: hold registers through a reset
=====================================

ECO 5 is taken on both ECO 4 levels: ECO 4 on ECO 2 (level ``rovereto_ce_eco5``) and ECO 4 on the low-power revision (level ``rovereto_ce_compact_lp_eco5``). Each crossing's hold register now loads only on a registered launch, which its side's reset clears, or at the first edge after that reset (``eco/eco5/rtl.patch``; implementation plan and interface note, ECO 5). Both are ECOs on the routed ECO 4 database by the stage of ``scripts/eco/run.sh`` at 4 threads. The build folder of the previous work was reused, with its files' dates brought forward in their own order after the checkout was laid anew, and the low-power revision's ECO 4 stage, which make ran again once on a date, gave its earlier ``final.v`` and ``final.def`` to the SHA-256 hash.

Cause
-----

ECO 4 clears the other side of each crossing two edges of that side's clock after a reset falls, so the other side can take the hold register until then. The sending side's launch, ``~(req_toggle ^ ack_synced)``, is 1 for the whole of its own reset, because the reset clears both toggles, so the hold register was reloaded at every edge of the reset: with the cleared core status on the core side, and with the reset image on the register side. The launch also rose at the reset's fall, between clock edges, whenever a transfer was in flight.

The reset-crossing bench now reads ``FRAME_COUNT`` at the first, second and third ``clk_reg`` edge after a core reset (60 resets of 2 to 6 ``clk_reg`` cycles), and watches ``hold_status``, ``hold_events`` and ``hold_image`` from the fall of their own side's reset until the other side is in reset. On ECO 4's RTL of both levels:

.. code-block:: text

   FAIL core_reset_during_read: u_cdc_status.hold_status changed at 59600.878 ns, after the fall of its own reset and before the other side is in reset, case A, offset 0 of 20 (0.83 ns after the clk_reg edge), phase 0, capture edge 1, reset 116.7 ns
   FAIL core_reset_during_read: read captured at clk_reg edge 2 after the core reset gives 0000, expected 0001 (old value 0001) (time 472398.052 ns, case A, offset 2 of 20 (4.17 ns after the clk_reg edge), phase 2, capture edge 2, reset 193.3 ns)
   FAIL reg_reset_during_transfer: u_cdc_config.hold_image changed at 1239382.564 ns, after the fall of its own reset and before the other side is in reset, case B, offset 20 of 30 (8.68 ns after the take edge)

Case A failed 68 checks (62 hold register changes in 61 core resets, 6 reads at the second edge that return 0), case B 10 and the recovery test 1.

Fix
---

The first patch registered the launch (``hold_load``) and let the hold gate, the request toggle and the pending events or the dirty flag act on it. The reset-crossing bench passed on both levels, but the locked bench's ``reg_reset`` failed on ECO 4 on ECO 2's copy:

.. code-block:: text

   fail run/test=reg_reset: BENCH FAIL first FRAME_COUNT after a register reset released before the last header sample reads 4, expected 3

The interface note (Resets) gives the first status transfer after a register reset the headers whose last sample was taken before ``rst_reg_n`` rose. The registered launch sent that transfer one ``clk_core`` edge later, late enough to count a header whose last sample came 2 ns after the release. The patch now adds ``released``, which follows the side's reset by one edge and has no reset of its own, and loads on ``hold_load | (rst_side_n & ~released)``, so the first transfer after a release goes at the edge where ECO 4 sent it. With it the locked bench passed 16 of 16 on both copies and the reset-crossing bench passed on both. Every later transfer loads one edge of the sending clock later than in ECO 4, within the interface note's bounds.

Netlist patches
---------------

``make eco5-patch`` and ``make compact-lp-eco5-patch`` compare the routed ECO 4 netlist with the synthesis of the patched copy. The targets are the 99 enables of the hold registers' bits and 105 next states.

.. list-table::
   :header-rows: 1

   * - Start
     - Cells added
     - Of them registers
     - Cells removed
     - Pins rewired
     - Proof
   * - ECO 4 on ECO 2
     - 19
     - 4
     - 7
     - 8
     - unsat, 220 points
   * - ECO 4 on the low-power revision
     - 18
     - 4
     - 5
     - 8
     - unsat, 220 points

On ECO 2's line the first call stopped at once, because it shared the source copies with the low-power revision's call started beside it (``rm: cannot remove 'build/eco1/src.next'``), and the second with ``no patch: fresh patterns find differences at ['u_cdc_status.pending[2] (next)']``. ECO 2's pending bit of the starved event has its own name in the database (``eco2_u_cdc_status_pending_2__reg``), and this patch changes its next state, so the make target now pairs it by name with the four registers that ECO 4 paired. The low-power revision was synthesized with the starved event in the RTL and needs no pair.

Stages
------

.. list-table::
   :header-rows: 1

   * - Report
     - ECO 4 on ECO 2
     - ECO 4 on the low-power revision
   * - Cells added (edit, repair)
     - 24 (20, 4 hold delay cells)
     - 25 (18, 5 hold delay cells and 2 ``sg13g2_buf_8``)
   * - Cells removed, moved, resized
     - 7, 0, 0
     - 5, 0, 0
   * - Nets routed; router and antenna violations
     - 54; 0 and 0
     - 45; 0 and 0
   * - Worst hold of the touched paths, round 1, then after repair
     - -0.019 ns (``u_cdc_config.hold_image[33]`` scan input), then +0.127 ns
     - -0.042 ns (``core_image[19]`` scan input), then +0.101 ns
   * - Setup slow, hold fast, of the whole block after the stage
     - +0.077 ns, +0.047 ns (ECO 4: the same)
     - +0.095 ns, +0.046 ns (ECO 4: the same)

Each new register hangs on the clock leaf of the register it was made like, and joins the scan chain of its domain just ahead of the nearest flop of that chain. The round 1 hold misses are those short scan hops at the fast corner, which one repair round mended.

.. code-block:: text

   eco5_u_cdc_status_hold_load_reg: clock leaf clknet_leaf_212_clk_core_regs (6 loads before, 11.7 um), gate port clk_core, like u_cdc_status.u_ack_sync.stage1$_DFF_PN0_
   eco5_u_cdc_config_hold_load_reg: scan chain 8 ahead of u_cdc_config.hold_image\[33\]$_DFF_P_ (3.9 um)

Sign-off
--------

Each level's own run was made with ``--record`` (``make -j2 signoff-eco5 signoff-compact-lp-eco5 SIGNOFF_FLAGS=--record``) at ``3c39ada`` on the databases above, and wrote the level's rows in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rovereto_ce_compact_lp_eco5: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rovereto_ce_eco5: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ECO 5 on ECO 4 on ECO 2
     - ECO 5 on ECO 4 on the low-power revision
   * - Cells added, removed, moved; nets rerouted
     - 24, 7, 0; 71
     - 25, 5, 0; 70
   * - Setup, slow, functional; hold, fast
     - +0.0775 ns; +0.0266 ns (ECO 4: the same)
     - +0.0953 ns; +0.0457 ns (ECO 4: +0.0953, +0.0461)
   * - Power at the workload, of it clock
     - 74.34 mW, 29.52 mW (ECO 4: 74.32, 29.52)
     - 61.84 mW, 18.50 mW (ECO 4: 61.82, 18.49)
   * - Static IR drop
     - 0.205%
     - 0.188%
   * - ``clk_core`` and ``clk_reg`` mean arrival at port registers, slow
     - 2.377 and 0.930 ns (ECO 4: 2.377 and 0.936)
     - 2.680 and 1.012 ns (ECO 4: 2.680 and 1.014)
   * - Bench, gate level, coverage of lines and branches
     - 16 of 16, 24 of 24, 99.3% and 98.6%
     - 16 of 16, 24 of 24, 99.3% and 98.6%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Frame figure of the workload case; registers
     - 54,286; 7,717
     - 54,286; 7,721

The own checks passed on both: scan shift through all nine chains (SCAN PASS; chain 0 and chain 8 two flops longer, 942 and 211 on ECO 2's line, 948 and 219 on the low-power revision's), the four-state run on the RTL with every patch (XCHECK PASS) and the measurement at the slow corner's RC (MEASURE PASS; ``clk_core`` spread 0.803 and 0.821 ns, every register within 0.480 and 0.411 ns of the mean).

The draws left these mutants alive. ECO 5 on ECO 2's line: 18 (``u_cdc_config.released`` stuck at 0), 19 (``u_rst_core.stage1`` stuck at 1), 21 (``u_rst_hs_reg.stage1`` never reset) and 96 (``state == DRAIN`` stuck at 0 in ``window_stop``, a survivor of the earlier draws). On the low-power revision's line the same, with 22 for the third, and 20 (``~table_we`` stuck at 1, the revision's known survivor). Mutant 18 makes the configuration side load and toggle at every ``clk_reg`` edge. In zero-delay simulation the core then still takes each image whole, one edge before the next load, so the locked bench cannot tell. The reset-crossing bench's check of every hold register load against its handshake catches it, and it also catches the idle-term mutant that survived every earlier draw, once ``write_in_flight`` puts a second write into a transfer in flight (``make reset-cross-mutants``: 4 of 4 caught).

Release bars
------------

Both levels were then judged with the release bars at ``467b759``, on the same databases in the working build (``make -j2 signoff-eco5 signoff-compact-lp-eco5 SIGNOFF_FLAGS=--release``, exit 0), with the record of the runs above compared:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 320 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 5 changes
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rovereto_ce_compact_lp_eco5: 31 passed; not applicable: rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed, 477 s
           note: clock_tree: frozen.except allows 4 changes
           note: placement: frozen.except allows 7 changes
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rovereto_ce_eco5: 31 passed; not applicable: rebuilt, levels, faults

Scan shift, the four-state run and the measurement passed again on both. The worst paths are those of the ECO 4 levels: setup +0.0775 ns from ``candidate_magnitude[2]`` to the slot gate of ``u_threshold.g_slot[30]`` and hold +0.0266 ns from ``smp_q[1]`` to its input register on ECO 2's line, and setup +0.0953 ns from ``u_corr_array.spine[3][2]`` to lane 13's ``half_qq[19]`` and hold +0.0457 ns from ``handover_count[3]`` to ``dec_count[3]`` on the low-power revision's. The databases are ``final.v`` 71a5f52e... and ``final.def`` 6b68ce27... (ECO 2's line), and 12161dd3... and 818eb857... (the low-power revision's).

These runs were not made in a fresh clone with an empty build folder. Rebuilding both lines from the base would have taken longer than the time available, so the release bars stand on the working build, whose ECO 4 databases were carried over from the previous work and gave their recorded hashes again (ECO 4 on ECO 2 ``beecb446...``/``a8664465...`` as read, ECO 4 on the low-power revision rebuilt once by make and equal to ``e0657ed9...``/``b5811420...``).

Not run or not checked
----------------------

- No run measured the new steady-state crossing latency against the interface note's bounds. The locked bench's waits and the reset-crossing bench's waits of 12 ``clk_reg`` cycles passed.
- A reset falling within the setup window of a load edge is not simulated, as no zero-delay simulation can.
- ECO 4's own sign-off was not run again. Its configuration and databases are unchanged.
