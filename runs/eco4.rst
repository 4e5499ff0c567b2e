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
