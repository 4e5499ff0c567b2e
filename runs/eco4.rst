ECO 4: resets of the crossings, and the stop at the end of a header on ECO 2's line
====================================================================================

ECO 4 is taken on the two levels that the chip can use: ECO 2 on the base's outline (level ``rovereto_ce_eco4``) and the low-power revision of the compact derivative (level ``rovereto_ce_compact_lp_eco4``). Each reset now asserts the other domain's side of both crossings, and ``STATUS.CORE_RESET``'s input, only through two stages on that side's clock (``eco/eco4/rtl.patch``; implementation plan and interface note, ECO 4). On ECO 2 the copy also takes ECO 3's RTL and bench patches, so that a stop at E + 2 gives the outcome of a stop at E + 3. Both are ECOs on the routed database of the level they start from, by the stage of ``scripts/eco/run.sh`` at 4 threads, with the slow and fast timing views now written on their corner's parasitics. The build folder was empty at the start of the work, and every stage below ran from it.

Netlist patches
---------------

``make compact-lp-eco4-patch`` and ``make eco4-patch`` compare the routed netlist of the start with the synthesis of the patched copy and prove the edit equivalent on every point that it reaches.

.. list-table::
   :header-rows: 1

   * - Start
     - Targets
     - Cells added
     - Cells removed
     - Pins rewired
     - Proof
   * - Low-power revision
     - 10 (6 clears, 4 next states)
     - 1 (inverter)
     - 1 (inverter)
     - 10
     - unsat, 532 points
   * - ECO 2
     - 14 (6 clears, 8 next states)
     - 4
     - 6 (3 of them ties)
     - 14
     - unsat, 537 points

On ECO 2 the first try found 116 points that differ and, after refinement, 1,691 targets, and stopped with ``_00144_ (reg:tail_empty) has no match in the database``. The fresh synthesis names ECO 1's empty flag ``tail_empty``, while the database, which ECO 1 patched, calls it ``u_sequencer.empty``, and ECO 3's fix changes its next state, so no signature pairs the two. ECO 2's three registers of the starved event were left unpaired as well. ``patch.py`` now takes ``--pair PATCHED=DATABASE``, and the make target names these four registers. With them, 7,713 registers match, none is new, and the targets are the six clears and the eight next states that the two patches change (ECO 3's ``tail_empty``, ``tail_start``, ``u_sequencer.second`` and ``u_sequencer.state[0]``, and ECO 4's).

Stage on the low-power revision
-------------------------------

First stage, with the edit that connected the reset synchronizers to the ports' own nets: 1 cell added, 10 nets routed, no router or antenna violation, slacks unchanged. Its sign-off run failed on two items:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 139 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: rst_core_n, rst_reg_n
   FAIL  frozen       9 of 10 items passed, 293 s
           fail placement: 1 changes: _85817_ (removed)

The netlist patch picks, among the nets that carry a signal, the one with the fewest loads, and a port's own net has a single load, its input buffer. ``patch.py`` now ranks a port's net after every other net of the same signal, so new loads go on the buffer's output (``net13962`` and ``net13963``). The removed cell is the inverter between ``u_rst_core_seen`` and the ``CORE_RESET`` select, which the new phase of the synchronizer makes redundant. It is listed in the configuration's frozen table with that reason.

Second stage: the edit stopped with ``FLOW-ERROR: net13963: 9 loads and none of them new``, because the rewired pins of existing registers brought the buffered ``rst_reg_n`` over the fanout limit of 8 and the stage looked only at new cells' pins. With those rewired pins taken as the new loads, the third stage stopped with ``net13963: no leaf of its tree has room``: the input buffer counts as a tree of one net. Both branches are reached only where the stage stopped before, so ECO 1's and ECO 2's stages are unchanged by them. The fourth stage put the five rewired pins behind a new ``sg13g2_buf_4`` and finished:

.. code-block:: text

   cells_added_or_moved 2
     sg13g2_buf_4           1
     sg13g2_inv_1           1
   removed _85817_
   nets_routed 10
   router_violations 0
   antenna_violations 0
   touched_setup_wns 7.249 u_rst_core_seen.stage1$_DFF_PN0_/D

Setup and hold at both corners are those of the start to the picosecond (slow setup +0.095 ns, fast hold +0.046 ns in the stage's own extracted timing).

Stage on ECO 2
--------------

The stage on ECO 2's database ran once. The edit's rewired pins brought the buffered ``rst_reg_n`` (``net15796``) over the limit here too, and the stage put them behind a buffer as on the low-power revision:

.. code-block:: text

   fanout: 5 loads of net15796 behind eco4_fanout_419766
   cells_added_or_moved 5
     sg13g2_buf_4           1
     sg13g2_inv_1           1
     sg13g2_nand3_1         1
     sg13g2_or2_1           1
     sg13g2_a21oi_1         1
   nets_routed 22
   router_violations 0
   antenna_violations 0
   touched_setup_wns 2.258 u_sequencer.pass[5]$_DFFE_PN0P_/D

The six removed cells are the sequencer's old start and tail-start gates (``_80322_``, ``_85881_``), the inverter ahead of the ``CORE_RESET`` select (``_86058_``) and the three tie cells that held the synchronizers' first stages high. The configuration's frozen table lists them. The stage's extracted slacks equal ECO 2's: setup +0.077 ns at slow, hold +0.047 ns at fast.

Views at their corner's parasitics
----------------------------------

The views script now writes the slow model with the nominal extraction's capacitance times 1.12 and the fast one times 0.88 (``rovereto_ce_slow.spef`` and ``rovereto_ce_fast.spef`` beside the nominal SPEF). To compare, the script of ``1eab7c9`` wrote both models again on the same databases with the nominal SPEF, in a folder of its own. ``scripts/handoff/lib_arcs.py`` reads the port arcs of two models. The table gives the smallest and largest entry of each group's tables (load and input slew), before and after, in ns:

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Ports
     - Arc
     - ECO 4 on ECO 2
     - ECO 4 on the low-power revision
   * - ``sb_out_*``, slow
     - clock to output
     - 2.930 to 5.275, now 2.996 to 5.452
     - 2.950 to 5.648, now 3.029 to 5.879
   * - ``rsp_*``, slow
     - clock to output
     - 2.590 to 4.110, now 2.648 to 4.190
     - 2.829 to 4.579, now 2.904 to 4.692
   * - ``dec_ready``, slow
     - clock to output
     - 3.858 to 5.292, now 3.989 to 5.435
     - 4.253 to 5.707, now 4.414 to 5.881
   * - ``dec_code*``, slow
     - setup
     - -1.642 to -0.958, now -1.667 to -0.921
     - -2.017 to -1.165, now -2.065 to -1.121
   * - ``sb_out_*``, fast
     - clock to output
     - 1.352 to 2.308, now 1.318 to 2.228
     - 1.327 to 2.435, now 1.290 to 2.335
   * - ``rsp_*``, fast
     - clock to output
     - 1.220 to 1.832, now 1.189 to 1.792
     - 1.297 to 1.998, now 1.260 to 1.948
   * - ``dec_ready``, fast
     - clock to output
     - 1.705 to 2.289, now 1.650 to 2.228
     - 1.865 to 2.461, now 1.797 to 2.384
   * - ``dec_code*``, fast
     - hold
     - 0.549 to 0.822, now 0.559 to 0.808
     - 0.638 to 0.974, now 0.655 to 0.951

The slow model's clock-to-output grows by 0.06 to 0.23 ns and the fast one's shrinks by 0.03 to 0.10 ns. The nominal models were optimistic by that much for setup and for hold at the chip.

Clock spread at the slow corner's RC
------------------------------------

``scripts/measure/measure.tcl`` now reads each corner's parasitics scaled the same way. The script of ``1eab7c9`` on the same databases gives the figures before:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` at slow, all registers
     - ECO 4 on ECO 2
     - ECO 4 on the low-power revision
   * - Nominal RC: mean, spread, furthest from the mean
     - 2.442, 0.787, 0.461 ns
     - 2.739, 0.802, 0.405 ns
   * - Maximum RC: mean, spread, furthest from the mean
     - 2.495, 0.803, 0.480 ns
     - 2.814, 0.820, 0.410 ns

Both stay within the plan's 0.5 ns of the mean, ECO 2's line with 0.020 ns to spare, so the tree was not changed. ``clk_reg`` spreads over 0.425 and 0.275 ns, within 0.283 and 0.161 ns of its mean.

Sign-off
--------

Each level's own run was made with ``--record`` (``make signoff-eco4`` and ``make signoff-compact-lp-eco4``, ``SIGNOFF_FLAGS=--record``), on the databases above, and wrote the level's rows in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rovereto_ce_eco4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS rovereto_ce_compact_lp_eco4: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - ECO 4 on ECO 2
     - ECO 4 on the low-power revision
   * - Cells added, removed, moved; nets rerouted
     - 5, 6, 0; 27
     - 2, 1, 0; 11
   * - Setup, slow, functional
     - +0.0775 ns, ``candidate_magnitude[2]`` to the slot gate of ``u_threshold.g_slot[30]`` (ECO 2's path)
     - +0.0953 ns, ``u_corr_array.spine[3][2]`` to lane 13's ``half_qq[19]`` (the revision's path)
   * - Hold, fast
     - +0.0266 ns, ``smp_q[1]`` to its input register
     - +0.0461 ns, ``handover_count[3]`` to ``dec_count[3]``
   * - Power at the workload, of it clock
     - 74.32 mW, 29.52 mW
     - 61.82 mW, 18.49 mW
   * - Static IR drop
     - 0.205%
     - 0.188%
   * - ``clk_core`` mean arrival at port registers, slow, typical, fast
     - 2.377, 1.543, 1.072 ns
     - 2.680, 1.705, 1.154 ns
   * - Bench, gate level, coverage of lines and branches
     - 16 of 16, 24 of 24, 99.3% and 98.6%
     - 16 of 16, 24 of 24, 99.3% and 98.6%
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
   * - Frame figure of the workload case
     - 54,286
     - 54,286

The own checks passed on both: scan shift through all nine chains (SCAN PASS), the four-state run on the RTL with every patch (XCHECK PASS) and the measurement at the slow corner's RC (MEASURE PASS). The slacks and power are those of the levels they start from within 0.0001 ns and 0.01 mW: neither change is on a critical path.

The draws left these mutants alive. ECO 4 on ECO 2: 18 (``req_toggle ^ ack_synced`` stuck at 0 in ``u_cdc_config.idle``), 19 (``u_rst_core.stage1`` stuck at 1), 21 (``u_rst_hs_reg.stage1`` never reset) and 96 (``state == DRAIN`` stuck at 0 in ``window_stop``, a survivor of the earlier draws). On the low-power revision the same four, numbered 18, 19, 22 and 96, and 20 (``~table_we`` stuck at 1, the revision's known survivor). The two synchronizer mutants are caught by the reset-crossing bench's synchronizer edges (``make reset-cross-mutants``), which the sign-off's draw does not run. Mutant 18 makes the register side launch a transfer while one is in flight, and no bench yet drives a write into a transfer in flight with a check of the order, so it stays a survivor.

Release bars
------------

A second run of ``make signoff-eco4`` on the working build, with ``SIGNOFF_FLAGS=--release``, passed ECO 4 on ECO 2 with the record compared:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 266 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rovereto_ce_eco4: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 9 chains
   XCHECK PASS
   MEASURE PASS

Release bars in a clean clone
-----------------------------

A fresh clone with an empty build folder rebuilt the base, ECO 1, ECO 2 and the low-power revision at ``aa56d60``, was brought to ``db0f18b`` (which changed no input of those stages), and ran ``make signoff-compact-lp-eco4 SIGNOFF_FLAGS=--release``. It rebuilt ECO 4 on the low-power revision and passed it with the record compared:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 519 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rovereto_ce_compact_lp_eco4: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 9 chains
   XCHECK PASS
   MEASURE PASS

The clone then rebuilt ECO 2 and, brought to ``58a1d16`` (which changed no input of a stage either), ran ``make signoff-eco4 SIGNOFF_FLAGS=--release``, which built ECO 4 on ECO 2 and passed it:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 581 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rovereto_ce_eco4: 31 passed; not applicable: rebuilt, levels, faults
   SCAN PASS: 9 chains
   XCHECK PASS
   MEASURE PASS

The clone's ``final.v`` and ``final.def`` of the base, ECO 1, ECO 2 and the low-power revision equal release 1.3's by SHA-256, and those of both ECO 4 levels equal the working build's. The working build's ECO 1 and ECO 2 equal release 1.3's as well, so the ECO stage's new fanout branches changed neither.

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.v`` (SHA-256)
     - ``final.def`` (SHA-256)
   * - ECO 4 on ECO 2
     - ``beecb446e05148fab1add995ad43680c40485c46f2e9ba355d06489ee261499a``
     - ``a8664465f9b9794a0054310dd58e6a3cfa2e50845b8b3b0b09494a5e9f9ccf2b``
   * - ECO 4 on the low-power revision
     - ``e0657ed95b27258877941ad5ddfd38c80c7eaa03e78e8c9752a987f7bf449c84``
     - ``b581142056b38c69243959854d5d3fb99a8f9316eafbd00173349c9ea2f50e67``

The clone was brought forward twice, so this is not one run at one commit. Each pull changed documents, run records, the record rows, a frozen table and make targets, and no input of a stage that had already run.

Tests of the faults
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Test
     - Released RTL
     - ECO 4
   * - ``make reset-cross``: case A (core reset during a read), case B (register reset during a transfer), recovery
     - ECO 2 and the low-power revision fail every test (case A 57 lines from the watched signals and 62 from the synchronizer edges, case B 50 and 40)
     - pass on both
   * - ``make eco4-stop-before``: ECO 3's ``stop_limit`` and ``stop_sweep`` in ECO 4's bench
     - fail on ECO 2's RTL (``STATUS 0008 after a stop at E + 2, expected 0000``)
     - pass in the sign-off's bench of ECO 4
   * - ``make stop-cases`` (review F1 and F4)
     - not run
     - pass on ECO 4's RTL on ECO 2's line

Not checked
-----------

- Zero-delay simulation cannot show a torn or metastable read, so the reset-crossing bench judges the structure (edges of the watched signals and of the synchronizers), not the analog failure.
- The reset ports' new loads are timed by the port constraint's bound of one ``clk_core`` period. The clear-to-output arcs of the synchronizers are not timed by sign-off, as for every asynchronous clear.
- The case A read is captured at the first ``clk_reg`` edge after the fall and must return the old value, which the released RTL fails (it returns 0). A read captured after the second edge, where 0 is due, is not swept.
