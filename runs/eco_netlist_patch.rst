Netlist patches of ECO 1 and ECO 2
==================================

The netlist patch engine (``scripts/eco/patch.py``) was run on a trial patch while the revision patches were written, then on ECO 1 against the base's ``final.v``, on ECO 2 against the base with ECO 1's edit applied through the plain edit procedures, and on ECO 2 against ECO 1's routed database once the physical stage had written it. All runs used 16,384 patterns and seed 1. The base is the final database with the rebuilt clock tree.

Trial patch
-----------

The trial kept a tap in the threshold stage only when ``{candidate_magnitude, 4'b0} > {4'b0, strongest}`` as well. It was synthesized by the unchanged flow in a copy of the repository outside it.

The first version of the engine found 81 differing compare points by simulation and patched them. The edited netlist then failed on fresh patterns at ``u_threshold.count[1]`` and at the slot registers of ``g_slot[11]``. A slot's clock gate changes only when the new compare fails, the old one passes and the write pointer is that slot, about once in 4,096 patterns, so most slots were never seen to change. The fix was the proof of every point that the changed logic reaches, with each counterexample taken as a pattern::

    round 1: 237 points differ, 95 new nets in their fanin, 1437 other points reached by them to prove
    109 counterexamples separate 1437 points
    round 2: 1674 points differ, 136 new nets in their fanin, 0 other points reached by them to prove

The 1,674 targets are the 832 slot-gate enables, their next states and the count. Patched directly they cost 127 cells. Localization found one net (``_36137_``) whose correction by one OR gate reaches them all, and the proof of its fanout held::

    correction at _36137_: or, 46 cells for 1674 targets, 81 fewer than patching them directly
    resynthesis (default) maps the 46 added cells into 34
    proof of 1674 points: unsat

Results
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Targets
     - Direct patch
     - After localization
     - After resynthesis
     - Removed
     - Proof
     - Runtime (s)
   * - Trial
     - 1,674
     - 127
     - 46
     - 34
     - 0
     - 1,674 points, unsat
     - 113
   * - ECO 1
     - 1,674
     - 137
     - 52
     - 47
     - 0
     - 1,674 points, unsat
     - 105
   * - ECO 2 (base with ECO 1's edit)
     - 4, and 4 new registers
     -
     - 51
     - 44
     - 19
     - 20 points, unsat
     - 157
   * - ECO 2 (ECO 1's routed database)
     - 4, and 4 new registers
     -
     - 51
     - 44
     - 19
     - 20 points, unsat
     - 201
   * - ECO 2 (the same, engine with the tie rule)
     - 4, and 4 new registers
     -
     - 51
     - 45
     - 19
     - 20 points, unsat
     - 162

ECO 1 corrects the same net as the trial, with the relative bound and the first-frame exception behind an inverted OR input. It rewires 2 pins and reuses 32 database nets, two of which (``_00144_``, ``_36091_``) end above the fanout limit of 8 and are left to the physical stage. Two registers are paired by function because synthesis kept another name (``tail_empty`` for ``u_sequencer.empty`` and ``u_threshold.lag_1[9]`` for ``readback_addr[8]``). The edit file is ``eco/eco1/edits.tcl``. Applied to ``final.odb`` with the plain edit procedures and written out by OpenROAD, the netlist gives no target against ECO 1's synthesis.

ECO 2 adds the sticky bit and its crossing as four new flops, each on the clock and gate of a register beside it (``u_regs.write_q``, ``status_events[1]``, ``u_cdc_status.hold_events[1]``, ``u_cdc_status.pending[1]``). Three single-point corrections cover ``tail_table_en``, ``u_tail_conv.tag_live[0]`` and ``reg_rdata[3]``, and ``readout_table_en`` is patched directly, which frees 19 cells. The final proof found a counterexample twice, after which the search ran again and the third proof held::

    every point that the edit reaches: 20, sat, 2, 0.0
    every point that the edit reaches: 20, sat, 1, 0.3
    every point that the edit reaches: 20, unsat, 0, 0.2

On ECO 1's routed database the patch is the same, and the two reused nets over the fanout limit are ``_04164_`` and ``dec_count[8]``. That database also gives no target against ECO 1's synthesis, so the physical stage applied the ECO 1 edit as written (a check by simulation of all 25,064 compare points, with no proof, since nothing differed). The edit file is ``eco/eco2/edits.tcl``.

That edit put the reset pin of the new ``u_cdc_status.hold_events[2]`` register on ``_08288_``, the output of a NAND3 inside the tail logic, where synthesis had tied it high. No pattern had driven that net low, and it is in fact constant 1 in function (Z3 finds no input that sets it to 0), so every proof passed it. A reset pin on logic can still glitch, and the first ECO 2 stage run timed it as a recovery path from ``u_readout.step_q``. The engine now gives every constant of the patched netlist a tie cell and replaces a net that no pattern moves only by a database net that a tie cell drives. The new edit has one more cell (``eco2_tie_1``, an ``sg13g2_tiehi``), and ECO 1's edit file came out unchanged under the same rule.

Not run
-------

- ECO 2's edit file must be made again whenever ECO 1's routed database changes.
- The sign-off equivalence check of each revision is in its run record.
- The small-design check (``make eco-patch-check``) proves an applied edit with Yosys, but it has no clock gates. The gated registers of the revisions rest on the engine's own proof.
