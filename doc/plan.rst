Rovereto-CE implementation plan
===============================

Rovereto-CE estimates the channel of a DTMB single-carrier receiver in a single-frequency network, where echoes reach 840 symbols, twice the PN420 guard interval. It is one flat hard block in IHP SG13G2, clocked at 120.96 MHz (``clk_core``, 8.2672 ns), sixteen times the 7.56 Msym/s symbol rate. A frame of 4,200 symbols lasts 67,200 cycles, and its first 420 symbols are the PN420 header. Once per frame the block returns an 840-tap response to the equalizer. A 128-bit soft-bit bus from the demapper to the LDPC decoder crosses the block in its own registers.

The ports and registers are specified in the interface note. This plan gives the algorithm, the arithmetic, the frame schedule, the units, the memories, the clocking and the floorplan.

Estimation
----------

Because echoes are longer than the header, the previous frame's body leaks into the header. The block therefore stores each header and the equalizer's decisions on the last 840 symbols of the previous body, and regenerates the header PN. Each frame takes two iterations:

1. The tail convolver rebuilds the part of the header that the previous body causes, through the current sparse taps, and subtracts it. The first iteration uses the previous frame's final taps, the second the taps that the first kept.
2. A bank of L correlator lanes correlates the cleaned header with the known sequence (decisions, then PN) at all 840 lags.
3. At each lag whose tap was subtracted in step 1, the correlation of the subtracted part is added back, so that the lag is measured in full. Without this, the second iteration would remove the long echoes that it should measure.
4. The threshold stage keeps up to 32 of the strongest taps above the programmed floor.

The response of the second iteration is delivered. Its kept taps are used by the next frame's first iteration.

Known sequence
^^^^^^^^^^^^^^

Header sample n (0 to 419) of frame f sees the transmitted symbols x[n - k] for lags k from 0 to 839. With m = n - k, the known sequence c(m) is:

- for m from 0 to 419, the PN420 chip m,
- for m from -840 to -1, the decision d[840 + m] of the previous body,
- for m below -840, zero (reached only by lags of 840 and above, which are discarded).

Decisions are numbered d[0] to d[839] in time order, so d[839] is the last body symbol before the header. A decision at or above the frame's decision count C reads as zero, as does every decision when no group was handed over.

PN420 is an m-sequence of 255 chips with a cyclic preamble of 82 chips and a postamble of 83. The generator is an 8-stage Fibonacci register s[7:0], loaded with ``PN_INIT``. At each step the output bit is s[7] and the register becomes {s[6:0], p}, where p is the parity of s and ``PN_POLY``. The output bits m[0] to m[254] form the sequence. Header chip n is m[173 + n] for n below 82, m[n - 82] for n from 82 to 336, and m[n - 337] above. Chip bit 0 is the symbol (+A, +A) and chip bit 1 is (-A, -A), where A is ``PN_AMP``. With the reset values (``PN_POLY`` = 0xB8, ``PN_INIT`` = 0x01) the sequence has period 255.

A should be set to the constellation's RMS level per dimension rounded to an integer, so that decisions and PN carry nearly equal power in every correlation window and one scale and one floor serve every lag. For 64-QAM (mean power 42) that is A = 5 (power 50), for 16-QAM (power 10) A = 2 (power 8), and for QPSK A = 1. A lag's gain follows the power of its window, so a lag measured on PN alone reads at most 20% away from one measured on decisions alone (50/42 for 64-QAM, 8/10 for 16-QAM). Lags whose windows mix both lie in between, and equal echoes at lags 300 and 600 read within 12% of each other.

Arithmetic
----------

All values are two's complement. ``rnd(x, s)`` is ``(x + 2^(s-1)) >> s`` with an arithmetic shift for s of 1 or more, and x for s = 0, so halves round up. ``sat16(x)`` limits x to the symmetric range -32767 to +32767. Every sum below is exact at the widths given, so no intermediate result wraps.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Quantity
     - Format
     - Definition
   * - Header sample y[n]
     - 2 x 12 bits
     - ``smp_i``, ``smp_q``
   * - Known symbol c(m)
     - 2 x 4 bits
     - Decision levels, or PN chip (+-A, +-A)
   * - Sparse tap t
     - 2 x 16 bits
     - A kept response tap with its lag k
   * - Tail T[n]
     - 2 x 26 bits
     - Sum over the tail set of t x d[840 + n - k] (complex product)
   * - Cleaned sample r[n]
     - 2 x 16 bits
     - ``sat16(16 y[n] - rnd(T[n], 2))`` for each part
   * - Lane product
     - 2 x 20 bits
     - r[n] times the conjugate of c(n - l)
   * - Accumulator a(l)
     - 2 x 30 bits
     - Sum of the 420 lane products
   * - Decision energy E(l)
     - 16 bits
     - Sum of cI^2 + cQ^2 over n with n - l below 0
   * - Add-back
     - 2 x 30 bits
     - ``rnd(t x E(l), 2)`` for each part, where t is the tail tap at lag l
   * - Corrected sum
     - 2 x 31 bits
     - a(l) + add-back
   * - Response tap h(l)
     - 2 x 16 bits
     - ``sat16(rnd((a(l) + add-back) x G, S))`` for each part
   * - Magnitude
     - 16 bits
     - ``min(|hI| + |hQ|, 65535)``

In detail, with tap t = tI + j tQ and decision d = dI + j dQ, the tail's parts are the sums of tI dI - tQ dQ and tI dQ + tQ dI. The lane product of r and c is rI cI + rQ cQ (in phase) and rQ cI - rI cQ (quadrature). G is ``RSP_GAIN`` (unsigned) and S is ``RSP_SHIFT``.

The cleaned sample carries four fraction bits, so the subtraction keeps the precision of the tail. Taps carry six fraction bits relative to a channel gain in sample LSB per level unit: a tap of value 64 is an echo of one sample LSB per level. The tail is therefore divided by 64 and multiplied by 16, which is the shift of 2 above. To give taps that scale, G / 2^S should equal 4 / (420 P), where P is the mean power of the known symbols. The reset values G = 238 and S = 20 serve 64-QAM (P near 42).

The widths hold because |r| is at most 32767 and |c| at most 8, so a lane product is at most 524,272, and 420 of them fit 30 bits. The add-back is at most 32767 x 53,760 / 4, so the corrected sum needs 31 bits. The tail sums at most 32 products of 16 by 4 bits.

Threshold
^^^^^^^^^

Lags 0 to 839 of an iteration are taken in increasing order. A lag is a candidate when its magnitude exceeds ``TAP_FLOOR``. The kept set has 32 slots. While fewer than 32 are filled, a candidate takes the next free slot. Once all are filled, a candidate replaces the weakest entry if its magnitude is strictly greater, where the weakest is the entry of least magnitude, the lowest slot on a tie. At the end of the iteration the kept entries, sorted by increasing lag, with their count K, form the iteration's tail set. The strongest magnitude over all 840 lags is recorded too.

Tail set per iteration
^^^^^^^^^^^^^^^^^^^^^^

- Iteration 1 of frame f uses the tail set of frame f - 1's iteration 2.
- Iteration 2 uses iteration 1's.
- The first frame after a core reset, after run is set, and after a frame was abandoned (``STATUS.LATE``) uses an empty set in iteration 1. Its decision count is zero too.

A response that is dropped for overrun still leaves its tail set for the next frame.

Known limits of the estimator
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

PN420 is cyclic, so chips n and n - 255 are equal for n from 255 to 419. A path at lag k therefore also correlates at lags k + 255 and k - 255, over 165 of the 420 samples, and reads there about 0.39 of its value. With the floor below that, the sidelobe is kept and its tail subtracted, which lowers the real taps of the second iteration. The floor must be set above the sidelobe of the strongest path. The requirements fix the estimator as tail subtraction and correlation, so this revision does not cancel the sidelobes.

Frame schedule
--------------

Frame f is processed from the cycle after its last header sample until the same point of frame f + 1, so the processing window is exactly 67,200 cycles at the rated sample spacing. At the end of each header the block copies the frame settings (``PN_POLY``, ``PN_INIT``, ``PN_AMP``, ``TAP_FLOOR``, ``RSP_GAIN``, ``RSP_SHIFT``), hands the frame's decision group to processing, and starts iteration 1.

Each iteration is a tail phase followed by a correlation phase:

- Tail phase, 3,360 cycles. For each block of four header samples (105 blocks), the convolver runs the tail set, one entry per cycle for 32 cycles, then subtracts and writes four cleaned samples while the next block runs.
- Correlation phase, ceil(840 / L) passes of 420 cycles. Pass p computes lags pL to pL + L - 1 in the L lanes, one cleaned sample per cycle. Pass p + 1's window is preloaded during pass p, so passes run back to back. Lags of 840 and above in the last pass are computed and discarded.
- Readout and threshold of each pass run during the next pass. After the last pass they drain, and the threshold writes the sorted tail set into the sparse-tap table.

Phases do not overlap, because each memory has a single port. Each phase starts after the last write of the phase before it, and pass 0's window is preloaded in that gap. The gaps, pipeline fill, the last pass's drain, the table write and the swap to delivery add at most 1,000 cycles per iteration.

.. list-table::
   :header-rows: 1

   * - Lanes L
     - Passes
     - Cycles per iteration, without gaps
     - Frame figure, at most
     - Share of frame
   * - 14
     - 60
     - 28,560
     - 59,120
     - 88.0%
   * - 15
     - 56
     - 26,880
     - 55,760
     - 83.0%
   * - 16
     - 53
     - 25,620
     - 53,240
     - 79.2%
   * - 20
     - 42
     - 21,000
     - 44,000
     - 65.5%

The frame figure is the largest number of ``clk_core`` cycles from a frame's last header sample to its first ``rsp_valid``. It is at most 2 (ceil(840 / L) x 420 + 3,360) + 2,000. The specification's goal is 57,120, so with these gaps at least 15 lanes are needed, and 14 lanes, which the architects accept, would need the gaps removed.

After iteration 2 the working response banks swap with the delivered ones, if the previous delivery has ended, and the response port sends the 840 taps in index order. Otherwise the new response is dropped and ``STATUS.OVERRUN`` is set.

Frame alignment and run
^^^^^^^^^^^^^^^^^^^^^^^

The header starts at the first sample taken after run takes effect, and frames are counted every 4,200 samples from there. Clearing run stops the sequencer at once and drops the working response, while a delivery under way finishes. The next frame after run is set again is treated like the first frame after reset.

After a core reset the core ignores ``RUN`` = 1 until it has seen ``RUN`` = 0, so the host must write 0 and then 1. Otherwise a core reset in the middle of a frame would restart the frame count at a body symbol, and the block would correlate body data against the PN without any status showing it.

If a header ends while the previous frame is still being processed, the previous frame is abandoned, ``STATUS.LATE`` is set and the new frame starts as the first after reset. This cannot happen at the rated sample spacing.

Reference model
---------------

The reference model (``model/ce_model.py``) computes the response and the status registers of every frame bit for bit from the header samples, the decision beats and the frame settings. It uses Python integers only and follows the Estimation and Arithmetic sections: the PN420 generator, the known sequence, the tail convolution and cleaned header, the correlation at 840 lags, the decision energy and add-back, the scaling with rnd and sat16, and the threshold with its kept-set rule. The decision banks are modelled word by word in the pair layout, so the count rule and the read of d[C - 1] through pair C - 2 are those of the tail convolver. Each frame runs two iterations with the settings copied at the end of its header and hands its final tail set to the next frame. The first frame after run has no decisions and an empty tail set.

The model has no notion of time. The frame schedule, the overrun and late events, the resets and the register crossings are checked by the testbench alone. Sums are kept exact at any width, so the model does not show a value that would overflow its stated format.

``model/channel.py`` builds the stimulus: PN420 frames with 16- or 64-QAM bodies, a multipath channel of up to 840 symbols that may change from frame to frame, an AGC gain, noise, 12-bit samples and the equalizer's decisions with optional errors. ``model/gen_cases.py`` writes the testbench cases, whose files are described in the test case format note. A case of four frames takes under a second. ``tests/test_model.py`` checks the model against the channel it was given: the second iteration reads the true taps and loses the long echoes without the add-back, equal echoes below and above lag 420 match, and the PN generator, pair layout, count rule and kept-set rule behave as specified.

Units
-----

Every unit is one module with the prefix ``ce_``. Memories, clock gates and synchronizers are instantiated only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Function
   * - ``rovereto_ce``
     - Top. Instantiates units, macros and wrappers only.
   * - ``ce_corr_lane``
     - One lane: the product of the broadcast cleaned sample with the conjugate of its window symbol, registered as its four real products (rI cI, rQ cQ, rQ cI and -rI cQ, 20 bits each) and summed into 30-bit accumulators that close in one cycle, the 16-bit decision energy, and the capture register loaded at pass end.
   * - ``ce_corr_array``
     - L lanes, the window shift register and its preload shadow, the broadcast spine re-registered every four lanes with the window offset to match, and the capture chain.
   * - ``ce_readout``
     - Shifts the captured lanes out toward the readout end, adds back the tail tap, scales, rounds and saturates with one datapath shared by both parts (a lag every 12 cycles), writes the working response banks and feeds the threshold. No wide mux converges. In the tail phase it reads the header, subtracts the tail from lanes 0 to 3 and writes the cleaned samples.
   * - ``ce_threshold``
     - Magnitude, floor compare, 32-entry kept set of lag and magnitude in registers with the weakest entry tracked, the strongest tap, and the sorted table write at iteration end.
   * - ``ce_tail_conv``
     - Walks the tail set for each block of four header samples, one entry per cycle, and reads the four decisions of each entry with the pair C - 1 rule. The four complex multiply-accumulates run on lanes 0 to 3, which are idle in the tail phase, and the readout forms and writes the cleaned samples.
   * - ``ce_known_seq``
     - Known-sequence source for the window: decisions for negative indices, PN for 0 to 419.
   * - ``ce_pn_gen``
     - The PN420 generator described above.
   * - ``ce_sample_in``
     - Sample capture, symbol and frame counters, header buffer writes.
   * - ``ce_decision_in``
     - Decision port, pair writes into the decision banks, the count per group.
   * - ``ce_response_out``
     - Response port, reads the delivered banks.
   * - ``ce_sequencer``
     - Iterations, phases and passes, bank roles and swaps, settings copy, run, overrun and late.
   * - ``ce_softbit_pipe``
     - Entry, middle and exit registers of the soft-bit bus.
   * - ``ce_regs``
     - Register port and register file on ``clk_reg``.
   * - ``ce_cdc_config``, ``ce_cdc_status``
     - Held-data handshakes between ``clk_reg`` and ``clk_core``.
   * - Wrappers
     - ``ce_sram_512x32``, ``ce_sram_512x16``, ``ce_sram_64x64``, ``ce_clock_gate`` (``sg13g2_slgcp_1``), ``ce_sync`` (two stages), ``ce_reset_sync``.

The lane count L is a parameter of the top. It is 15, set from the cell count of the first synthesis (see Size).

Memories
--------

All macros are single-port, so each is read or written in a cycle, never both. Every macro output is captured by a register inside its wrapper, placed at the macro with no logic in between, because the slow-corner clock-to-output is 6.38 ns (512x32), 6.25 ns (512x16) and 5.15 ns (64x64). This leaves about 0.9 ns after OCV, uncertainty and the scan flop's setup. A read issued in cycle t is therefore available from cycle t + 2.

.. list-table::
   :header-rows: 1
   :widths: 20 34 8 38

   * - Role
     - Macro
     - Count
     - Use
   * - Header buffers
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - Ping-pong by frame, 420 samples each, sample n at address n
   * - Cleaned header
     - same
     - 1
     - Written in the tail phase, read in the correlation phase
   * - Decision banks
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 4
     - A pair of banks per group, ping-pong by group
   * - Response banks
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4
     - Working pair and delivered pair, tap k in bank k mod 2 at address k / 2
   * - Sparse-tap table
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - Two halves of 32 entries, written alternately by iteration

Header, cleaned and response words hold I in bits 31:16 and Q in bits 15:0 (header samples sign-extended to 16 bits). A table entry holds the lag in bits 9:0, tI in bits 25:10 and tQ in bits 41:26, and the rest is zero. The count of entries of each half is held in a register, and only that many are read, so an unwritten or stale entry is never used.

Decision pairs
^^^^^^^^^^^^^^

The tail convolver needs four consecutive decisions d[s] to d[s + 3] in one cycle, at any s. Each bank word holds a pair (d[p], d[p + 1]) with d[p] in bits 7:0. Pair p is stored in bank (p / 2) mod 2 of the group's pair of banks, at address 2 (p / 4) + (p mod 2), with integer division. Pairs s and s + 2 then always lie in different banks, and each bank holds 420 words. A beat (d[2b], d[2b + 1]) writes pair 2b and, with d[2b - 1] held from the previous beat, pair 2b - 1, one word into each bank in the same cycle. Beat 0 writes only pair 0.

After B beats the count is C = 2B, and pairs 0 to C - 2 are written. Pair C - 1 would need the next beat and is never written, although d[C - 1] is below the count. When the convolver needs pair C - 1, it reads pair C - 2 from the same bank at the address one lower and takes its second decision as d[C - 1]. Decisions from C up read as zero, which also covers positions 840 and above (the convolver reaches them at s = 837 and s = 839, because pair 839 is never written).

Groups are taken by count, not by time: beats 420g to 420g + 419 are group g, stored in bank pair g mod 2, and handed to processing at the end of frame g + 1's header.

Register image
^^^^^^^^^^^^^^

The crossings carry these images.

.. list-table::
   :header-rows: 1

   * - Image
     - Bits
   * - Configuration, 49 bits
     - 0 ``RUN``, 8:1 ``PN_POLY``, 16:9 ``PN_INIT``, 19:17 ``PN_AMP``, 35:20 ``TAP_FLOOR``, 43:36 ``RSP_GAIN``, 48:44 ``RSP_SHIFT``
   * - Status, 48 bits
     - 9:0 ``DEC_COUNT``, 25:10 ``FRAME_COUNT``, 41:26 ``STRONGEST``, 47:42 ``KEPT``
   * - Status events, 2 bits
     - 0 overrun, 1 late

The core copy of the configuration image is not reset, so that a register reset alone leaves the core on its earlier settings until the reset image arrives. It is loaded only by the crossing and is used only after its first load.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 8.2672 ns
     - Datapath, macros, soft-bit bus
   * - ``clk_reg``
     - 33.333 ns
     - Register port and register file, asynchronous to ``clk_core``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - func
     - 0
     - 0
     - ``clk_core`` 8.2672 ns, ``clk_reg`` 33.333 ns, asynchronous
   * - shift
     - 1
     - 1
     - both at 40 ns

The only paths between the clocks are the two held-data handshakes and the reset synchronizers. Each handshake's request and acknowledge toggles pass through a two-stage ``ce_sync``, and the held data is loaded only after the synchronized request changes, so it is stable for at least two cycles of the receiving clock. The constraints bound these paths with a maximum delay of one receiving period and no hold check.

Every register bank that can stop sits behind a ``ce_clock_gate``, whose test enable is ``scan_en``. Macro clock pins are clocked about 0.5 ns early from their own branch of the tree, to widen the read path. The address and data pins have negative setup at the macro, while ``A_MEN`` and ``A_WEN`` need up to 0.52 ns, so their paths are still about 6.5 ns long and absorb this.

Clock trees: every register's clock arrives within 4.0 ns of the clock port at the slow corner, under half the ``clk_core`` period. Every register's clock arrives within 0.5 ns of its clock's mean arrival, so the arrivals of each clock spread over at most 1.0 ns. The window follows from the port budgets, which count from the mean arrival: the specification's clock rule holds the registers on port paths within 500 ps of the mean in a design with macros, and after an ECO any register can come to face a port. The same window bounds the skew that a one-cycle path pays from its setup budget to 1.0 ns, 12% of the period, next to the 0.25 ns of uncertainty. The timing of every register pair carries its own skew. The tree keeps the kit's fanout limit of 8 and a clock pin slew of at most 150 ps at the typical corner. The project's measurement script reads these figures from the routed database.

Resets are described in the interface note, with their minimum length. Scan chains are stitched by location after global placement: eight on ``clk_core`` and one on ``clk_reg``, each within one clock domain, and none ending on a synchronizer's first stage.

Size
----

The lane count is the sizing parameter, allowed from 14 to 20. The first plan counted about 30,000 cells at 16 lanes. Synthesis with the project's flow (cells without buffers and ties, at the slow corner) gives:

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Flip-flops
     - Frame figure (cycles)
   * - 15
     - 45,735
     - 7,109
     - 54,286
   * - 16
     - 47,673
     - 7,323
     - 51,776
   * - 18
     - 51,725
     - 7,803
     -
   * - 20
     - 55,513
     - 8,238
     - 42,656

A lane costs about 1,900 cells, and the rest of the block about 17,000, so no lane count in the range comes near 30,000. We set L = 15, the nearest, and correct the planned size to about 46,000 cells. Fourteen lanes would need a frame figure of exactly 57,120 with no gap at all, which the schedule cannot give, so 15 is also the fewest lanes that meet the specification's goal. The specification's cell ceiling of 60,000 leaves 90,000 synthesized cells for the size check.

Flip-flops without a reset are mapped to the kit's resettable flop with its reset tied high, so the written netlist carries about 8,000 tie cells more than the count above.

Floorplan
---------

The die is a 3:2 rectangle, wider than tall, sized for a starting utilization of 46%: the standard-cell area at global placement plus the macro area (789,766 um2), over the core area. The derivation of the die, the strips, channels and grid pitches is in the flow notes.

The outline is fixed at RTL freeze: the die is 2443.68 um wide and 1629.18 um tall (3,981,194.6 um2), the core 2423.52 by 1606.50 um (3,893,384.9 um2) inside margins of 10.08 um at the sides and 11.34 um at top and bottom. The frozen netlist fills it to 45.82% at global placement. The floorplan script takes the outline from the flow settings and no longer sizes it.

- North strip, pins facing south: the four response banks, by the readout end.
- South strip, pins facing north: the four decision banks and the cleaned-header buffer, below the tail convolver and the window source.
- West column, rotated with pins facing east: the two header buffers, by the sample pins.
- East edge, rotated with pins facing west: the sparse-tap table, by the readout end and the threshold.
- Lane band in the middle, lanes in window order with lane 0 at the east, by the readout end, since the readout takes lags in increasing order. The window and the broadcast spine run along its south side, the capture chain along its north side to the readout end in the north-east.
- Soft-bit corridor of plain rows below the north strip, with the entry register at the west pins, the middle at mid-width and the exit at the east pins. No macro lies under it.
- Pins: decisions and response in the north-west corner, the register port, clocks, resets and test pins in the south-east corner, samples and bus in on the west edge, bus out on the east edge.

Signals use Metal1 to Metal5. The power grid uses Metal5 and TopMetal1, with the block's supply pins on TopMetal1, and TopMetal2 stays empty for the chip. The unrotated macros' Metal4 supply bars are crossed by horizontal Metal5 straps. On the three rotated macros the bars run parallel to Metal5, so a macro grid places vertical TopMetal1 straps across them with stacked vias down to Metal4, at least two on every supply band. The static IR-drop limit is 3% per rail.

RTL freeze
----------

The RTL is frozen at the revision in which each lane registers its four real products apart. From freeze on, an RTL change needs a reason from a report, a review or a failing test, given in its commit message and in the run record, and the bench with coverage runs in CI on every change.

ECO provisions
--------------

The base registers the strongest tap of each iteration and shows the decision count in a status register, so that both are kept by synthesis and the two planned functional changes can use them. Placement density is kept low around the readout end, the decision counter and the status crossing, so that new cells can be placed beside their logic.

Revisions after netlist freeze
------------------------------

Two functional changes are made after netlist freeze, each as an ECO on the routed database. ECO 1 is taken on the base and ECO 2 on ECO 1, so ECO 2 carries both. Everything above this section describes the base. The RTL of each revision is a patch on the frozen RTL (``eco/eco1/rtl.patch``, then ``eco/eco2/rtl.patch``), which make applies to a copy.

Every gate and register of a revision is placed by script in the routed base, so each change reuses the registers that already exist and adds no clock gate, macro access, module or pin.

Both revisions handle a frame without a tail set, as the interface note defines it (Revisions), differently from all other frames. The sequencer's flag ``empty`` marks exactly these frames. ``launch`` loads it at the start of every frame, high only for such a frame, and it falls when iteration 1 ends. A tail set of no entries (K = 0) is still a tail set, and so is one that ECO 2's bypass keeps from being subtracted, so neither sets ``empty``.

ECO 1, tap rule
^^^^^^^^^^^^^^^

A lag becomes a candidate only when its magnitude m exceeds the floor and also exceeds one sixteenth of S, the strongest magnitude of the previous iteration::

    m > TAP_FLOOR  and  16 m > S

The comparison is exact, with no truncation, so a magnitude of exactly S / 16 is not kept. For integers, 16 m > S holds exactly when m > floor(S / 16), so the threshold stage compares m with S shifted right by four bits and needs no multiplier. Magnitudes are those of the Arithmetic section, and ``|hI| + |hQ|`` never exceeds 65,534, so m is exact.

- The previous iteration of iteration 2 is iteration 1 of the same frame. The previous iteration of iteration 1 is iteration 2 of the previous frame, whose tail set iteration 1 uses unless ECO 2 bypasses the frame.
- S is zero in iteration 1 of a frame without a tail set. Since 16 m > 0 follows from m > ``TAP_FLOOR``, the floor alone applies there.
- In every other iteration S is the previous iteration's strongest magnitude, also when that iteration kept no tap and when ECO 2 bypasses the frame.
- A response dropped for overrun leaves its S for the next frame, as it leaves its tail set.
- The rule only decides which lags are candidates, and the kept-set rule is unchanged. A lag above the floor with 16 m at most S is dropped whether the kept set is full or not, so it never takes a free slot and never replaces an entry.
- The strongest magnitude is still measured over all 840 lags, candidates or not. ``STRONGEST`` and ``KEPT`` keep their meaning.

The base already holds S. The threshold stage loads the iteration's strongest magnitude into the register behind ``STRONGEST`` when the iteration finishes, and it keeps that value through the next iteration. That register is cleared only by a core reset, not by run or by an abandoned frame, so it cannot stand for S = 0 by itself, and ``empty`` decides instead. The readout strobes every lag below 840 into the threshold stage on the input that the base named ``candidate``. Written ``lag_valid`` here, to keep it apart from a candidate of the Threshold section, it gives the candidate condition::

    lag_valid and (m > TAP_FLOOR) and (empty or m > S[15:4])

This adds one comparator of 16 against 12 bits and two gates, and no register.

ECO 2, decision-starved bypass
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame is bypassed when its decision count C, fixed at the end of its header and shown in ``DEC_COUNT``, is below 840. C is counted as in the base, and the interface note gives the edge up to which a beat still counts.

- C = 840 is no bypass. C = 838, the count after 419 beats, is a bypass, as is every lower count.
- A bypassed frame runs both iterations without tail subtraction and without add-back. The tail is zero, so r[n] = sat16(16 y[n]), and the add-back is zero at every lag.
- The correlation still takes the decisions below C as the known sequence, with zeros from C up, as in the base. The threshold runs as usual, with ECO 1's rule and S as ECO 1 defines it.
- Iteration 2's kept taps are written to the sparse-tap table as usual, and the next frame's iteration 1 subtracts them normally if that frame is not bypassed itself.
- The schedule is unchanged, so a bypassed frame takes as many cycles as any other.
- When its iteration 1 starts, a bypassed frame raises the event of the sticky status bit ``STATUS.STARVED`` (interface note), unless it is a frame without a tail set.

We decided that a frame without a tail set does not raise the event. Its count is zero by the base's rule and not because the equalizer was slow. After a core reset or after run is set, no decisions are due for its group. After ``STATUS.LATE`` decisions were due, but the block dropped them with the abandoned frame, which ``LATE`` already reports. If such a frame set the bit, every start of the block would set it, and the host could no longer tell a starved equalizer from a restart. The frame is still processed as a bypass, and with C = 0 this gives the base's response, because every decision reads as zero and both the tail and the add-back are zero anyway.

The sequencer already holds C for the whole frame (``dec_count``), and the tail convolver and the readout both take the tail count from the sequencer, which the base forces to zero while ``empty`` is high. The bypass widens that condition to ``empty or C != 840``, so both the subtraction and the add-back see no entries and neither unit changes. ``empty`` itself is not changed, so S and the event see a bypassed frame like any other.

The sequencer takes the end of a header as ``header_end``. At the next edge ``launch`` is taken, which fixes C and loads ``empty``, and at the edge after that ``tail_start`` (with ``second`` low) starts iteration 1. The event is raised in that cycle when the frame is bypassed and ``empty`` is low, and the status crossing takes it at the same edge as the tail convolver takes ``tail_start``. The event is not gated by run, so a frame that run stops at that very edge still raises it. The interface note gives these edges counted from the last header sample (Revisions, ECO 2).

The base's sequencer has a limit that both revisions keep. When run is cleared in the core at the edge that takes ``header_end``, ``launch`` is still taken at that edge, while the stop holds the state machine for that one edge only. The frame then starts at the next edge and runs to the end with run clear. The interface note gives what this does at the ports.

The event is bit 2 of the status crossing's event word, so the status image becomes:

.. list-table::
   :header-rows: 1

   * - Image
     - Bits
   * - Status events, ECO 2, 3 bits
     - 0 overrun, 1 late, 2 starved

The change adds one register to the core side of the status crossing, one to each of its held and loaded event words, and the sticky bit in the register file: four registers in all, each on a clock that its neighbours already use.
