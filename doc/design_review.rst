Design review
=============

The implementation plan was reviewed before design work by reviewers who saw only the requirements and the plan. Each finding below was worked through on a concrete case and changed the plan as stated. A second reading of the plan found cases C1 to C3. The specification of the revisions after netlist freeze (plan, Revisions after netlist freeze, and interface note, Revisions) was reviewed from the requirements and the specification alone, which gave cases E1 to E10. E11 was found in simulation while their fixes were checked against the ECO 2 RTL. The plan's section on the compact derivative was reviewed from the requirements and that section alone, which gave cases D1 to D12. The interface note's section on ECO 3 was reviewed in the same way from the requirements and that section, with the sections that it cites, which gave cases F1 to F9, and ECO 3 closes E11. The plan's section on the low-power revision was reviewed from the requirements, that section and its RTL patch, which gave cases G1 to G5. A reading of release 1.3 against the interface note and the hand-off flow found H1 to H4, which ECO 4 mends, and H5 was found while they were mended. ECO 5 completes the mend of H2 and H3. The last column names the test or run that covers each finding. Runs are testbench runs (``+test=NAME``) unless stated otherwise.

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
   * - E1
     - Frame f - 1 runs with ``TAP_FLOOR`` = 0xFFFF, so both iterations keep no tap, and its iteration 2 has a strongest magnitude of 2,000. Frame f runs with 0x0010. Read as "a frame that starts with an empty tail set", the plan gives frame f S = 0 and keeps a lag of m = 100, while the hardware and the interface give S = 2,000 and drop it. The plan's STARVED exception and its event rule disagree in the same way, and a third reading makes every bypassed frame one without a tail set.
     - high
     - A frame without a tail set is defined once in the interface note (the first frame after a core reset, after ``RUN`` changes from 0 to 1 in the core, or after ``LATE``) and both revisions use that term. A tail set of no entries and one that the bypass keeps from being subtracted are tail sets, so S is the previous strongest magnitude and ``STARVED`` is raised. The hardware already worked this way.
     - Model tests ``test_restart_clears_previous_strongest`` and ``test_first_frame_bypassed_without_starved``; ``tap_restart`` in the ECO 1 and ECO 2 benches (S = 0 and no ``STARVED`` after run, each reset and ``LATE``); ECO 2 ``tap_rule``, whose frame 3 has C = 0 and a tail set, sets ``STARVED`` and keeps no tap in iteration 1 under the previous S, where S = 0 would keep one; ECO 2 ``no_decisions`` (frame 1 with C = 0 sets ``STARVED``). ``none_kept`` in both revision benches (frame 0 keeps no tap, and frame 1's iteration 1 keeps 3 taps under frame 0's S where S = 0 would keep 32; in ECO 2 frame 1 is bypassed and sets ``STARVED``); model tests ``test_previous_strongest_after_no_kept_taps`` and ``test_none_kept_case_fails_restart_after_no_kept_taps``
   * - E2
     - A frame with C = 838. The interface puts the end of the header at E + 2 and the ``STARVED`` event at E + 4. The plan starts iteration 1 at the end of each header and raises the event when iteration 1 starts, which reads as E + 2.
     - medium
     - The interface note gives the edges once, in a table counted from E: the header ends at E + 2, the count is fixed at E + 3, and iteration 1 (``tail_start``) starts and raises the event at E + 4. The plan gives the chain ``header_end``, ``launch``, ``tail_start`` and refers to that table.
     - ECO 2 ``bypass`` (beat 419 of group 0 taken exactly at E + 1 gives 840 and no ``STARVED``, that of group 1 at E + 2 gives 838 and ``STARVED`` within the status latency after E + 4). The event edge itself is pinned by ECO 2 ``stop_sweep`` (no event for a stop at E + 3, an event for one at E + 4) and by the ``rst_reg_n`` releases around E + 2 in ``starved``
   * - E3
     - Frame g + 1 has C = 838, and ``RUN`` = 0 takes effect in the core at E + 2 or E + 3, when ``DEC_COUNT`` already shows 838. The interface covers only a stop in the cycle in which the frame would start, so a testbench whose ``RUN`` = 0 write is acknowledged within 12 ``clk_reg`` cycles before E + 4 cannot tell whether ``STARVED`` must be set.
     - medium
     - The interface note gives the outcome for each edge at which the sequencer stops (no frame and no event up to E + 1 and at E + 3, the event from E + 4 on, E + 2 as in E11). At the ports, a ``RUN`` = 0 write acknowledged at or after E + 4 leaves the event, one acknowledged earlier than E + 2 by more than the write latency suppresses it, and either outcome is allowed in between. The hardware is unchanged, because the requirements do not ask for a frame stopped after it has started to hide its event.
     - ECO 2 ``stop_sweep``: a ``RUN`` = 0 write acknowledged some 18 ``clk_reg`` cycles before E (no event) and one acknowledged after E + 4 (event), and, inside the window, stops at E + 1 (no event), E + 3 (no event, ``DEC_COUNT`` 800) and E + 4 (event), each judged by the stop edge that ``dec_ready`` shows. The stop at E + 2 is covered as E11
   * - E4
     - A frame raises the ``STARVED`` event at E + 4, and the host writes ``STATUS`` = 0x0008 with its ``reg_ack`` within the next 24 ``clk_reg`` cycles. The edge at which a write takes effect is not stated, the only row names an internal cycle, and the final value can be 0 or 1. The same holds for a write that clears several bits while a transfer brings an event for only some of them.
     - medium
     - A ``STATUS`` write takes effect at the ``clk_reg`` edge at which its ``reg_ack`` rises. The event sets the bit more than 3 ``clk_reg`` cycles after E + 4, so the rows give a write acknowledged up to 3 cycles after E + 4 (the bit reads 1), one acknowledged from then to the status event latency after E + 4 (either value) and a later one (cleared). A write to several bits is judged bit by bit.
     - ECO 2 ``starved`` (a write of 1 acknowledged within one ``clk_reg`` cycle before E + 4 leaves the bit set; a write of ``STARVED`` and ``CORE_RESET`` acknowledged within 3 ``clk_reg`` cycles after E + 4 leaves ``STARVED`` set and clears ``CORE_RESET``; a write after the latency clears the bit) and ``bypass`` (writes of 0 and of 0x0007 leave ``STARVED``)
   * - E5
     - The core runs with ``RUN`` = 1 and the frame has C = 838. ``rst_reg_n`` is held low for two ``clk_reg`` cycles and released three ``clk_reg`` cycles before E + 4, so the core keeps run until the reset image arrives and the frame raises the event. The interface covers only events raised before the assertion.
     - medium
     - An event raised while ``rst_reg_n`` is low, or at the first or second ``clk_core`` edge after it rises, is lost, because the core side of the status crossing is still in reset. An event from the third edge on is delivered, so the failing case reads ``STARVED`` = 1.
     - ECO 2 ``starved`` (a core reset asserted two cycles after the event loses it, ``rst_core_n`` alone keeps ``STARVED`` and ``rst_reg_n`` alone clears it), and ``rst_reg_n`` released 2 ns before E + 2 delivers the event while a release 2 ns after E + 2 loses it
   * - E6
     - With at least 16 cycles between samples a frame lasts 67,200 cycles, processing ends within the frame figure (55,760 at L = 15) and nothing stalls it, so no legal stimulus reaches ``LATE`` and the rules for the frame after it cannot be checked at the ports. For that frame the interface defines ``DEC_COUNT`` as the decisions written, the plan as zero.
     - medium
     - The interface note states that ``LATE`` is reached with legal stimulus only through the limit of E11, and that the testbench reaches it by driving one body faster than the rated spacing. ``DEC_COUNT`` of a frame without a tail set reads 0, as the hardware gives it.
     - ``tap_restart`` on ``late_restart`` in the ECO 1 and ECO 2 benches (frame 1's body at 12 cycles per sample, ``LATE`` set, frame 1 not delivered, frame 2 with ``DEC_COUNT`` 0 and its iteration 1 ``KEPT`` and ``STRONGEST`` under S = 0, and in ECO 2 ``STARVED`` from frame 1 before it is abandoned and none from frame 2); model test ``test_late_case_fails_stale_strongest``
   * - E7
     - All 420 beats of group g are accepted by E + 1, and the equalizer holds ``dec_valid`` high with beat 0 of group g + 1 from then on. The specification does not say whether ``dec_ready`` is high at E + 2, so the first edge at which that beat is taken is open.
     - medium
     - The edge table gives it. ``dec_ready`` is low at E + 2, and E + 3 is the first edge at which a beat of group g + 1 can be accepted.
     - Every case run of both revision benches presents beat 0 of group g + 1 from E + 2 when group g is complete, and checks ``dec_ready`` low at E + 2 and the acceptance at exactly E + 3 (``workload``, ``odd_taps``, ``midwrite``, ``few_taps``, ``power_match``); ECO 2 ``bypass`` does the same after group 0's last beat at E + 1
   * - E8
     - The block is running and the host writes ``CTRL`` = 0x0001 again. Both revisions change the frame "after run is set", and it is not said whether this write sets run, which would restart frame 0 with S = 0 and C = 0.
     - medium
     - Run is set only when ``RUN`` changes from 0 to 1 in the core. A write of 1 while run is in effect sends the same image again, as every configuration write does, and has no effect.
     - ``workload`` in the base and both revision benches (the background traffic rewrites the frame settings in every frame, each write sends the image with ``RUN`` = 1 again, and every response and status is compared). Every case run of both revision benches also writes ``CTRL`` = 0x0001 directly at frame 0's sample 3,000, and ``tap_rule`` and ``none_kept`` would show frame 1 started without a tail set
   * - E9
     - The interface's ECO 2 text says that a frame with ``DEC_COUNT`` below 840 sets ``STARVED``, its row for a last beat at E + 2 says the same, and it gives "no decisions are due" as the reason for the exceptions. None of this holds for the frame after ``LATE``, for which decisions were due and dropped.
     - low
     - Each sentence and row is qualified by the tail set, a row gives the frame without a tail set, and the reason for ``LATE`` follows the plan.
     - As E1 and E6
   * - E10
     - The plan's condition takes ``candidate`` as its input, while the Threshold section defines a candidate as a lag above the floor, and it says that iteration 1 subtracts the previous tail set, which a bypassed frame does not.
     - low
     - The input is written ``lag_valid``, the readout's strobe of a lag below 840 (the RTL keeps the name ``candidate``), and iteration 1 uses the previous tail set unless the frame is bypassed.
     - Wording only. The rule is checked by ``tap_rule`` in both revision benches and the model's tap-rule tests
   * - E11
     - Run is cleared in the core so that the sequencer stops at E + 2, the edge that takes ``header_end``. ``launch`` is still taken, the stop holds the state machine for that one edge only, and the frame starts at E + 4, runs to the end with run clear and delivers its response. If run is set again at once, the next header ends during that processing and sets ``LATE``, with samples 16 cycles apart.
     - medium
     - None in the revisions. It is a limit of the frozen base, and a fix would be a change of its own, not part of either ECO. The interface note states the outcome, and the port rules of E3 allow it.
     - ``stop_limit`` in both revision benches: sample 419 of frame 1 is held until the ``RUN`` = 0 write is acknowledged and then taken so that ``dec_ready`` shows the stop at E + 2. Frame 1 is delivered as the model gives it, with ``DEC_COUNT`` 800 and, in ECO 2, ``STARVED``. When run is set again at once, the next header sets ``LATE``
   * - E11 (closed)
     - The limit above, carried into the compact derivative as released.
     - medium
     - ECO 3 starts iteration 1 only when run is still set in the cycle after the header end, so a stop at E + 2 gives the outcome of a stop at E + 3: no frame, no response, no event, ``DEC_COUNT`` showing the count, and no ``LATE`` when run is set again at once (interface note, ECO 3). ECO 1 and ECO 2 of the released levels keep the limit.
     - ECO 3 ``stop_limit`` (two stops at E + 2, run set again at once, the next frame without a tail set, ``DEC_COUNT`` 0, no ``LATE``) and ECO 3 ``stop_sweep`` (a point at exactly E + 2). Both fail on ECO 2's RTL (run record of ECO 3)
   * - F1
     - A ``RUN`` = 0 write acknowledged two ``clk_reg`` cycles after another register write, or followed by ``RUN`` = 1 in the same transfer. The section's port rule takes the write latency of an idle handshake, so the first write can take effect after E + 4, and in the second case run never clears.
     - medium
     - The port rule is stated for an idle handshake and no reset, with the longer latency of a write that waits for the next transfer. A ``RUN`` = 1 sent in the same transfer leaves run set and the frame is not stopped, as the base's crossing gives it.
     - Own bench ``stop_in_flight`` (``make stop-cases``). At the specified clocks the register port acknowledges at most one write every four ``clk_reg`` cycles, and each transfer is back on the register side by then, so a write never meets a transfer in flight and the case cannot arise there. The test slows ``clk_core`` to 120 ns to make it arise: a ``RUN`` = 0 write right after another write stops run 7 edges after its acknowledge against 5 when idle, the frame gets the outcome of that later edge, and ``RUN`` = 0 followed by ``RUN`` = 1 in one transfer leaves run set and delivers the next frame. The base's ``regs`` and ``run_toggle`` run at the specified clocks and so do not reach the case
   * - F2
     - Frame g reads ``DEC_COUNT`` 838 and frame g + 1 840, and ``RUN`` = 0 is acknowledged 450 ns before E + 4. The section gives no ``DEC_COUNT`` at the ports, so the changed E + 2 row cannot be judged there.
     - medium
     - The port rule is now a table with ``DEC_COUNT`` in each row: the previous count for a stop at E + 1 or earlier, either count up to E + 3, and the new count from E + 2 on.
     - ECO 3 ``stop_sweep``: ``DEC_COUNT`` keeps frame 0's count after the stop at E + 1 and shows group 0's count after the stops at E + 2 and E + 3, each judged by the stop edge that ``dec_ready`` shows
   * - F3
     - A stop at E + 2 with beat 0 of group g + 1 presented at E + 3. The section dropped ECO 2's definition of A as the last edge at which ``dec_ready`` can be high, while its list of what stays keeps the acceptance at E + 3.
     - medium
     - The definition of A is restated, with no beat accepted after A. The acceptance at E + 3 belongs to a frame that is not stopped.
     - ECO 3 ``stop_sweep`` and ``stop_limit``, which classify every stop by the last edge at which ``dec_ready`` is high
   * - F4
     - A body faster than the rated spacing, so that the header of frame g + 1 ends while frame g is processed, and a stop at E + 2 or E + 3. The table says no event, while the kept ``LATE`` rule sets it.
     - medium
     - The table is stated for a header that ends with no frame in processing. Otherwise a stop at E + 2 or later does not prevent ``LATE``, the processed frame is abandoned, frame g + 1 does not start and ``DEC_COUNT`` reads 0, and a stop at E + 1 or earlier abandons it without ``LATE``. The RTL's ``late`` term is taken in the cycle before E + 2, while run is still set.
     - Own bench ``stop_late`` (``make stop-cases``): frame 0's body at 8 cycles a sample, and stops at E - 100, E + 1, E + 2 and E + 3 while frame 0 is processed. ``LATE`` alone from E + 2 on and no event before, ``DEC_COUNT`` 0 after every stop and no response. It fails on ECO 2's RTL, which delivers frame 1 after the stop at E + 2
   * - F5
     - A core reset "at or around the stop" has no range, and ``DEC_COUNT`` after it is not given.
     - low
     - A core reset asserted at any edge from E on stops the frame as the base describes, clears ``DEC_COUNT`` to 0, and the next frame is the first after a core reset.
     - ECO 2's ``starved`` and ``core_reset`` runs, unchanged in ECO 3's bench. No core reset is applied at the stop edges themselves
   * - F6
     - A register reset as the stop: no latency from the release of ``rst_reg_n`` to the run clear is given, so its row of the table cannot be predicted.
     - low
     - A register reset acts as a stop at the edge at which its reset image reaches the core, and the base gives that latency (Resets).
     - ``reg_reset`` and ``reset_min``, unchanged. No register reset is applied at the stop edges themselves
   * - F7
     - The response of a frame stopped at E + 4 or later is not given.
     - low
     - Such a frame is abandoned and delivers no response. A delivery already under way finishes, as the base gives it.
     - ECO 2 ``stop_sweep``, kept in ECO 3's bench, and the base's ``run_toggle``
   * - F8
     - The ECO 2 column of the new table states that ``DEC_COUNT`` keeps the previous count after a stop at E + 1 or earlier, which ECO 2's own section does not say.
     - low
     - It follows from the base, where ``DEC_COUNT`` changes only when a header ends in the core with run set. The ECO 2 section is left as released.
     - ECO 3 ``stop_sweep`` (the E + 1 point and the early stop)
   * - F9
     - The settings copy and the idle sequencer cannot be seen at the ports, and "at once" has no figure, while run cannot change in the core within one or two edges of a stop.
     - low
     - The outcome is given through ``FRAME_COUNT``, ``KEPT`` and ``STRONGEST``, and "at once" means the next register write after the stop has reached the core. Run changes at most once for each transfer.
     - ECO 3 ``stop_limit`` checks ``FRAME_COUNT``, ``KEPT`` and ``STRONGEST`` after the stop at E + 2
   * - D1
     - The requirements fix a 3:2 outline at 46% starting utilization at RTL freeze, while the derivative is sized to 60.15% and its die followed the netlist on every run.
     - high
     - The derivative is a level of its own whose outline goal (a die of at most 3,050,000 um2 at about 60%) stands in its own specification limits, and the 46% outline stays with the three released levels. The die was sized once from the derivative's netlist and is now fixed at 2,114.88 x 1,409.94 um in its settings.
     - The sign-off goal ``die_area_um2`` on the derivative, and its floorplan check (aspect and utilization within 2 points of 60%)
   * - D2
     - The release's routed cell area less the tie saving plus the spare cells gives 1,885,918 um2 with the macros, 64.9% of the derivative's core, above the measurement's 60% ceiling on routed utilization.
     - high
     - The 60% ceiling is the base's own target for ECO room, not a specification limit, and it cannot hold at a 60% start. The derivative's measurement uses a ceiling of 70% (the release's growth from global placement to the routed database, 5 points on this core, with margin), and its spare cells provide the room for later changes.
     - The measurement on the derivative's routed database
   * - D3
     - The routing estimate scales averages, yet the release's routability pass found 16% of its tiles over capacity before inflation. With 1.35 times the demand per area in the lane band, a band tile the release used above 74% would overflow.
     - high
     - The estimate is judged by the derivative's first global route, with the congestion picture, before detailed routing.
     - First global route of the derivative: no overflow on any layer, Metal2 56.7% and Metal3 59.4% (run record of the derivative, first attempt)
   * - D4
     - The usage table scales resource with the core area on Metal2 to Metal4, which the macros block. Taking the macros out gives 0.682, not 0.746, and Metal2 61.3% rather than 56.0%.
     - medium
     - The table now gives the measured figures next to the estimate. The measured resource ratio was 0.685 on Metal2 and 0.683 on Metal3, as the review said, but demand fell to 0.853 of the release's rather than 0.92, so usage came in at the estimate.
     - First global route of the derivative
   * - D5
     - The sum at global placement counts tie sharing and spare cells, which are done only after global placement. With all 8,455 ties and no spares the placer sees 61.8%.
     - medium
     - No change. The placement stage shares the ties and places the spare cells before the utilization is measured and before the stitch, so the stage's database holds what the measure counts. The tie count of 1,058 was measured, and it equals the least possible, 945 + 113.
     - Floorplan check on the derivative's global placement (59.69%)
   * - D6
     - The density headroom is an average over all rows, while most cells sit in the lane band, where the density can reach 52 to 62% against the placer's 0.65.
     - medium
     - Judged on the derivative's placement and global route rather than by estimate.
     - First attempt: placement legal with no failure, no global-route overflow
   * - D7
     - The soft-bit pins span about 107 um from y 1,049 to 1,163, while the corridor runs from 1,122 to 1,198, so most of the bus pins sit below the corridor.
     - medium
     - No change. The pin span and the corridor are the base's rule, with the span starting one corridor height below it, and in the release every soft-bit path met its budget with a latency of 3 cycles. The derivative keeps the rule, and its measurement and port budgets judge it.
     - Measurement of the soft-bit latency and sign-off slack on ``sb_in_*`` and ``sb_out_*`` of the derivative
   * - D8
     - The 64 spare flops were plain flops, on no chain, and the floorplan check left them out of its scan count.
     - medium
     - The spare flops are scan flops on their unit's clock with D tied low and reset tied off, and the stitch puts them on the chains, so the check counts every flop again. The spare cells serve no function until a change uses them, which is their purpose in a derivative meant for metal-only changes.
     - Floorplan check (every flop has scan) and the scan shift through every chain of the derivative
   * - D9
     - Four 236.8 um decision banks and three 20.16 um channels from x 698.40 end at 1,706.08, not at the 1,705.60 that the section gave.
     - low
     - The banks are placed on the 0.48 um site grid, so each step is 256.80 um and the strip ends at 1,705.60, as the floorplan report gives. The section now says so.
     - Floorplan report of the derivative
   * - D10
     - The corridor edges at y 1,122.22 and 1,197.82 are not on the row grid, so 19 whole rows lie inside it, not 20.
     - low
     - No change. The corridor is the base's inclusive region, whose edges follow the north strip. The section now gives 19 whole rows.
     - Floorplan check of the corridor on the derivative
   * - D11
     - 4,039 cells seemed to match ``u_corr_array.*``, too few for 15 lanes, so the lane sets would be spread over a part of the lanes only.
     - low
     - The count came from a narrow search of the netlist. The spare-cell report of the placement stage gives the members of each group, and the sets are spread over all of them.
     - Spare-cell report of the derivative's placement
   * - D12
     - The requirements place ECO 1 in the lane readout, while the section weights spare sets toward the threshold stage for ECO 1.
     - low
     - ECO 1's cells went into the threshold stage's slot enables, fed by the readout (run record of ECO 1), so both units get spare sets. A return to the floor-only rule would be a revision of its own.
     - Wording only
   * - G1
     - Synthesis of the patched tail convolver alone, with the kit's Liberty, makes no clock gate, because ``sg13g2_slgcp_1`` is a cell that synthesis may not use, and a generic ``clockgate`` call ties the test enable low. The tap flops would then keep a feedback mux, or the gates would stop the clock during scan shift.
     - high
     - No change. The flow's synthesis maps every enable group of at least 8 bits onto ``sg13g2_slgcp_1`` by name and then connects each gate's ``SCE`` to ``scan_en``, as for the 30 gates that it infers in the derivative beside the RTL's 60. The section now says so.
     - The revision's synthesized netlist: 94 gates against the derivative's 90, the four new ones enabled by ``u_tail_conv.tap_load[0]`` to ``[3]`` with ``SCE`` on ``scan_en``. Scan shift through every chain of the final netlist
   * - G2
     - A core reset during a tail pass with a table read in flight. The load flags were reset while the wrapper's read flag is not, so the read-data register took two more words that no tap stage loaded, and at the next pass's clear token the gated ``tap`` held an older word than the ungated design.
     - medium
     - The load flags have no reset, like the wrapper's read flag, so every read reaches all four stages whatever the reset does. A load that is not needed is harmless.
     - The gate assertions (``make power-gates``), run through the locked bench's core reset cases on the revision's RTL
   * - G3
     - The flow's power report reads the derivative's activity, which has no entry for the revision's new nets, so the tap gates' enables and a third of the pins take the timer's default activity.
     - low
     - The flow's report is used to compare the tree settings, which do not depend on those pins, and its annotated share is printed. The figures of record are sign-off's, from the revision's own workload run.
     - Sign-off's power check on the revision
   * - G4
     - The block has 15 lanes, so the lanes that idle in the tail phase are 4 to 14, and the saving of stopping them is 1.1 mW rather than 1.3. The pipe gates' 82% includes the drain, and the parts listed did not add up to the clock group.
     - low
     - Corrected. The section names the clock group's parts (tree buffers, dummy loads, gates, delay cells).
     - Wording only
   * - G5
     - The section keeps the locked bench unchanged and also adds a testbench assertion, which names registers that the netlist runs do not have.
     - low
     - The assertions are a module of the project's own bound into the RTL for its own runs only. The sign-off's bench and netlist runs use the locked bench alone.
     - ``make power-gates`` and the sign-off's bench and gate-level checks
   * - H1
     - E11 on the level that the chip takes: ECO 2's line keeps the stop at E + 2 that starts the frame with run clear, while only the compact derivative's line had ECO 3's fix.
     - medium
     - ECO 4 on ECO 2 takes ECO 3's RTL and bench patches, so both of the chip's levels stop a frame at E + 2 as at E + 3.
     - ECO 3's ``stop_limit`` and ``stop_sweep`` in ECO 4's bench on ECO 2's line, which fail on ECO 2's RTL (``make eco4-stop-before``), and ``make stop-cases`` on ECO 4's RTL
   * - H2
     - ``rst_core_n`` alone falls within the capture window of the ``clk_reg`` edge at which a read of ``FRAME_COUNT`` takes the status image. The register side of the status crossing is cleared at once, bit by bit at slightly different times, while ``reg_rdata`` is reset only by ``rst_reg_n``, so the read can hold some old bits and some zeros, or a metastable bit.
     - medium
     - ECO 4: the register side of both crossings takes the core reset through two stages on ``clk_reg``, so it is cleared just after a ``clk_reg`` edge. ECO 5: the core side's hold register loads only on a registered launch, which the core reset clears, so it keeps the last snapshot until the register side is cleared (interface note, ECO 4 and ECO 5).
     - ``core_reset_during_read`` of the reset-crossing bench (``make reset-cross``), with reads captured at the first, second and third ``clk_reg`` edge after the fall and a check that ``hold_status`` and ``hold_events`` keep their value from the fall until the register side is in reset. It fails on the RTL of ECO 2, of the low-power revision and of both ECO 4 levels, and passes on both ECO 5 levels
   * - H3
     - ``rst_reg_n`` alone falls near the end of the ``clk_core`` cycle in which the core side takes a configuration transfer. Clearing the core side drops the image gate's enable inside the gate latch's window, so ``core_image`` can load in part and ``core_image_load`` can go metastable, and the core then runs with a mix of settings until the reset image arrives.
     - medium
     - ECO 4: the core side of both crossings takes the register reset through two stages on ``clk_core``. ECO 5: the register side's hold register loads only on a registered launch, which the register reset clears, so during the reset the core can take only the last image sent.
     - ``reg_reset_during_transfer`` of the reset-crossing bench, with a check that ``hold_image`` keeps its value from the fall of ``rst_reg_n`` until the core side is in reset. It fails on both released RTLs and on both ECO 4 RTLs, and passes on both ECO 5 levels
   * - H4
     - The slow and fast timing models were written with the nominal extraction, and the clock spread was measured on it, while sign-off times the slow corner at maximum and the fast one at minimum RC. The slow model's arcs are optimistic for setup and the fast model's for hold at the chip, and the spread target had not been judged at the slow corner's RC.
     - medium
     - The views script writes the slow and fast models on the extraction scaled to their corner's RC, and the measurement reads the same scaling.
     - The run record of ECO 4 (arcs of the ports before and after, and the spread at the slow corner's RC)
   * - H5
     - ``STATUS.CORE_RESET`` was set from the core reset's synchronizer on ``clk_reg``, which asserts at once, so the sticky bit's input could change within its setup window and the bit could go metastable while a read captures it.
     - low
     - ECO 4: that synchronizer takes the core reset as data, cleared by the register reset, so the input changes only after a ``clk_reg`` edge.
     - ``u_regs.core_reset`` is watched by the reset-crossing bench, but zero-delay simulation cannot show the metastable case, so only the structure covers it
