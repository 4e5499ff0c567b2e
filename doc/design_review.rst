Design review
=============

The implementation plan was reviewed before design work by reviewers who saw only the requirements and the plan. Each finding below was worked through on a concrete case and changed the plan as stated. A second reading of the plan found cases C1 to C3. The last column names the test or run that covers each finding. Runs are testbench runs (``+test=NAME``) unless stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Tap k = 1 in block 0 reads d[839] from pair 839, which is never written, so the cleaned sample is unknown in RTL and wrong in silicon. Every odd tap up to 419 does so once.
     - high
     - Decisions at or above the group's count, and positions 840 and above, read as zero. Pair C - 1 is read as the second half of pair C - 2 (see C3).
     - ``odd_taps`` (taps at 1, 3 and 419), model test of the zeroing rule
   * - R2
     - The tail convolver runs all 32 entries of a table half, but the threshold writes only those it keeps, so unwritten or stale entries are subtracted.
     - high
     - The kept count of each half is recorded, and only that many entries are used.
     - ``few_taps`` (fewer than 32 taps above the floor, then an echo that disappears)
   * - R3
     - Back-to-back phases make the last threshold writes meet the next table reads on the single-port table, and the last cleaned writes meet pass 0's reads.
     - medium
     - Each phase starts after the last write of the one before, pass 0 is preloaded in that gap, and the gaps count in the frame figure.
     - RTL assertions on each macro's requesters; ``workload`` frame figure
   * - R4
     - After reset no decision group exists, so every lag from 1 up correlates against unknown data, which spreads to later frames.
     - medium
     - Undelivered decisions read as zero, and the first frame's count is zero.
     - ``no_decisions``; the four-state simulation after reset
   * - R5
     - A core reset alone clears the core's copy of run and floor while the register file keeps them, and a write during the reset is lost. A register reset alone leaves the core running.
     - high
     - The register file keeps its contents, the whole image is sent after each core-reset release, and a register reset sends the reset image.
     - ``core_reset``, ``reg_reset``, ``reset_min``
   * - R6
     - An equalizer that sends a frame's last beats after the header ends shifts the next frame's decisions by 40 symbols, and more than 512 beats wraps the address.
     - high
     - Decisions are grouped by count, 420 beats per group, and late beats are accepted and discarded.
     - ``late_eq``
   * - R7
     - A scale, floor or PN setting written in the middle of an iteration changes part of the lags only.
     - medium
     - Settings are copied for each frame at the end of its header.
     - ``midwrite``
   * - R8
     - Clearing and setting run in the middle of processing starts a new frame while the old one still needs the lane array.
     - medium
     - Clearing run stops the sequencer and drops the working response, and the next frame is treated as the first.
     - ``run_toggle``
   * - R9
     - Base provisions for the decision-starved change (an unread count, a tied status bit) are removed by synthesis.
     - medium
     - The decision count is shown in a status register, and the change's new registers are listed by domain in the plan.
     - Synthesis keeps ``DEC_COUNT``; the change's own sign-off run
   * - R10
     - The rotated header buffers and tap table have Metal4 supply bars parallel to the Metal5 straps, so they get no via and stay unpowered.
     - high
     - A macro grid of vertical TopMetal1 straps with stacked vias crosses every rotated macro.
     - Power-grid stage in CI (fails on an unconnected supply)
   * - R11
     - PN chips of power 2 and 64-QAM decisions of power 42 share one window, so a lag's gain varies by a factor of 21.
     - medium
     - The PN amplitude is a register, set to the constellation's RMS level per dimension.
     - ``power_match``; model test of equal echoes below and above lag 420
   * - C1
     - With all decisions right and taps of 1.0 at lag 0 and 0.5 at lag 600, iteration 2 subtracts the echo at 600 and then measures almost nothing there, so the delivered response loses every long echo. A correctly subtracted echo at lag 300 reads 0.14 instead of 0.5.
     - high
     - At each lag whose tap was subtracted, the correlation of the subtracted part (the tap times the decision energy in that lag's window) is added back before scaling.
     - Model tests against the true channel, with and without the add-back; ``workload`` compares the RTL with the model
   * - C2
     - A core reset alone in the middle of a frame resends run, and the next sample, in the middle of a body, is taken as header sample 0, so every later frame is misaligned.
     - high
     - After a core reset, run takes effect only after the core has seen it cleared and set again, and the host sets it at a header.
     - ``core_reset``
   * - C3
     - Pair C - 1 is never written, although d[C - 1] lies below the count, so a late equalizer's last decision, or d[839], is read from an older frame's word.
     - high
     - When pair C - 1 is needed, pair C - 2 is read from the same bank at the address one lower, and its second decision is used.
     - ``late_eq`` (counts 800 and 820), ``odd_taps``
   * - C4
     - PN420 is cyclic, so a main path at lag 0 also correlates at lag 255 over 165 samples and reads there about 0.4 of its value (0.40 to 0.48 in the model's cases). Above the floor, the false tap is kept and its tail subtracted, which lowers the real taps of the second iteration.
     - medium
     - None in this revision. The requirements fix the estimator as tail subtraction and correlation, and cancelling PN sidelobes would change that. The plan states the limit and that the floor must lie above the strongest path's sidelobe.
     - Model cases show the sidelobe; open
