ECO stage trial
===============

Before the edit files of the two revisions existed, the physical ECO stage (``scripts/eco/run.sh``) was run with a small trial edit file, ``tests/cases/eco_trial/edits.tcl``, on a copy of the base's final database (RTL ``0becc39``, flow scripts of ``e3db0ed``). The edit turns the weakest-entry scan start of the threshold stage into a one-cycle pulse. It adds an inverter and an AND gate, a flop on the ungated ``clk_core`` tree with ``u_threshold.group_valid`` as its reference, and it moves one reader of ``group_valid`` to the new flop. The trial changes the function, so its database is for the stage alone and is not signed off.

The stage ran at 4 threads in 15 min 51 s: timing of the start 53 s, edits with placement and route 529 s (of which the detailed route took 4 min 10 s), extraction 22 s, timing of the touched paths 48 s, fill and final database 100 s, timing of the result 56 s, GDS 14 s and the six views 130 s.

What the stage did
------------------

- The flop became ``sg13g2_sdfrbpq_1``, and its open reset pin got a tie cell of its own. Its reference register's scan enable net already had 8 loads, so the new pin moved to the enable leaf ``net17242`` (5 loads, 9.8 um away).
- The reference register's clock leaf had 8 loads. The flop went on the nearest leaf of the same tree with room, ``clknet_leaf_122_clk_core_regs``, which now has 7 loads. Its nearest pin was 27.5 um away.
- The flop joined scan chain 3 ahead of ``u_threshold.scan_run``, 9.5 um away. The chain grew from 934 to 935 flops.
- The four new cells were legalized 2.9, 5.7, 15.2 and 4.0 um from their targets, with every other cell locked. 72 fillers came out and 62 went in around them.
- Nine nets were routed again. The router ended with 0 violations (9 and 5 in its first passes), and the antenna check found none.
- The paths through the touched nets met the ECO margins on the first extraction, so nothing was repaired.

.. code-block:: text

   cells_added 4
   cells_removed 0
   cells_resized 0
   cells_moved 0
   cells_added_or_moved 4
   clock sink eco1_trial_pulse on clknet_leaf_122_clk_core_regs (7 loads)
   router_violations 0
   antenna_violations 0
   SCAN: chain 3: 935 flops, 2936 shifts match
   SCAN PASS: 9 chains

Timing
------

Extracted parasitics of the flow's rules, with the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner, as the base's ECO stage times them. The start is the base's final database with its own SPEF.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Start
     - After the trial
   * - Setup WNS, slow
     - +0.086
     - +0.086
   * - Hold WNS, slow
     - +0.128
     - +0.128
   * - Setup WNS, fast
     - +2.940
     - +2.940
   * - Hold WNS, fast
     - +0.049
     - +0.049
   * - Setup WNS of the touched paths
     -
     - +0.811 (``u_threshold.group_magnitude[14]`` D)
   * - Hold WNS of the touched paths
     -
     - +0.095 (``u_threshold.group_magnitude[2]`` SCD, a register of the leaf that gained the flop)

Removed register and the repair branch
--------------------------------------

A second trial on the same start (``tests/cases/eco_trial/remove.tcl``) also removes ``u_threshold.group_first$_DFF_P_``, whose output feeds only a hold delay cell on scan chain 3, and raises the ECO margins through ``ECO_SETUP_MARGIN`` and ``ECO_HOLD_MARGIN`` above the touched paths' slack, so that the repair branch runs. It took 22 min 53 s.

- The chain was closed around the removed register and kept 934 flops (one out, one in). The new flop went on ``clknet_leaf_123_clk_core_regs``, where the removed register had been (7 loads before, 9.5 um).
- Setup repair, with every cell but the new ones and every net but the touched ones held, changed nothing. It found 251 endpoints under the raised margin in the whole design and none it was allowed to change.
- Hold repair over the whole design stopped at the held nets (RSZ-3009), so the touched endpoints short of the margin got a delay cell each instead. The first round put in three ``sg13g2_dlygate4sd3_1`` and raised the touched hold WNS from +0.097 to +0.179 ns. The second round found nothing to repair.
- The repair route ended with 0 violations and no antenna violation, and all 9 chains shifted against the lengths that the stage wrote.

.. code-block:: text

   cells_added 7
   cells_removed 1
   cells_moved 0
   cells_added_or_moved 7
     sg13g2_dlygate4sd3_1   3
   removed u_threshold.group_first$_DFF_P_
   SCAN: chain 3: 934 flops, 2933 shifts match

Trial edit on the rebuilt base
------------------------------

The base was rebuilt afterwards with its new clock tree. The budget case of ``make eco-cases`` runs the first trial edit on the rebuilt ``final.odb`` up to the final comparison, which it fails on purpose. Up to there it gave the same result: 4 cells added, none moved, the flop on ``clknet_leaf_122_clk_core_regs`` (6 loads before, 27.5 um) and ahead of ``u_threshold.scan_run`` in chain 3, 9 nets routed again with 0 router and 0 antenna violations. The touched paths read +0.897 ns setup and +0.065 ns hold, so nothing was repaired, and the design's figures stayed at those of the start (setup +0.099 ns and hold +0.155 ns at the slow corner, setup +2.666 ns and hold +0.047 ns at the fast corner).

Checks that failed as they must
-------------------------------

- The scan shift of the trial database against the base's chain lengths fails on chain 3 (935 flops traced, 934 expected, 938 of 2,933 shifts differ). Against the lengths that the stage wrote, all 9 chains pass.
- ``make eco-cases`` runs three bad inputs on the rebuilt base, and each must stop the stage with its own message in the step's log: a new name without the prefix (``tests/cases/eco_bad_prefix``, in the edit step), a flop whose reference is a gate (``tests/cases/eco_bad_reference``, in the edit step), and the trial edit against a budget of 3 cells (``ERROR 4 cells added or moved, over 3`` at the final comparison). All three failed as they must in 12 min 47 s. An earlier form of the target accepted any exit status of 1, and its budget case once "failed" on a script error in the edit step, so the target now looks for the message as well.

Not run
-------

The sign-off command was not run on the trial databases, whose function differs from every RTL. Setup repair ran once with raised margins and changed nothing, so a setup repair that resizes new cells or buffers a touched net is still untried. A revision with many flops on one gated tree can run out of leaves with room, which the stage reports as a failure rather than adding clock buffers.
