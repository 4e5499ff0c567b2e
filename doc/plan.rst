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

The frame figure is the largest number of ``clk_core`` cycles from a frame's last header sample to its first ``rsp_valid``, over all inputs. It is at most 2 (ceil(840 / L) x 420 + 3,360) + 2,000. Within that bound it grows with the taps kept in the two iterations, because the sorted table write takes one cycle per kept entry at the end of each iteration, and a weakest-entry search after a replacement at the last lags adds a few more. The figures that we give for a lane count are those of the workload case. The specification's goal is 57,120, so with these gaps at least 15 lanes are needed, and 14 lanes, which the architects accept, would need the gaps removed.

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
     - Frame figure of the workload case (cycles)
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

Compact derivative
------------------

The compact derivative, level ``rovereto_ce_compact``, is the released revision on a smaller outline. Its RTL is the frozen RTL with the ECO 1 and ECO 2 patches, which make applies to a copy, so it behaves as the ECO 2 revision does and the RTL freeze still holds. It is synthesized, placed and routed from scratch with the settings of ``flow/variants/compact.tcl`` over the base's, as the flow notes describe (Compact derivative). The macros and their orientations, the strips, the corridor, the pin sides, the grid and the clock plan are the base's. These change:

- the floorplan sizes the die from the netlist for about 60% starting utilization, against the release's 46%,
- tie cells are shared after global placement,
- 32 sets of spare cells are placed,
- placement density rises from 0.55 to 0.65, and the ECO padding is dropped.

The goal is a 3:2 die of at most 3,050,000 um2, against the release's 2,443.68 x 1,629.18 um (3,981,194.6 um2). Synthesis, floorplan, scan swap and power grid of the derivative have been run, and their figures below come from ``reports/floorplan.rpt``, ``logs/floorplan.log`` and ``logs/pdn.log`` in its flow folder and from its ``floorplan.odb``. Placement, routing and sign-off have not been run yet, so routing, IR drop and the area effects after placement are estimated from the release's run. The first global route of the derivative judges these estimates. The measured figures are in the run record of the derivative, and the routing table below gives them beside the estimate.

Outline
^^^^^^^

Starting utilization is measured as for the base: (standard cells + scan swap) x 1.07 + macros, over the core area. The netlist's 55,708 cells cover 827,972.4 um2. The floorplan takes off what tie sharing saves and adds the spare cells (``reports/floorplan.rpt``):

.. list-table::
   :header-rows: 1

   * - Term
     - Area (um2)
   * - Standard cells as synthesized
     - 827,972.4
   * - Tie sharing, 8,455 tie cells down to 1,058
     - -53,684.5
   * - Spare cells, 32 sets with their tie cells
     - +9,340.5
   * - Standard cells
     - 783,628.5
   * - Scan swap, 7,713 flops to their scan twins
     - 111,955.7
   * - Growth in global placement, 7% of the two above
     - 62,690.9
   * - Macros
     - 789,765.7
   * - Sum at global placement
     - 1,748,040.8

At 60% the core needs 1,748,040.8 / 0.60 = 2,913,401.3 um2. With the base's margins of 10.08 um (21 sites) at the sides and 11.34 um (3 rows) at top and bottom, the die height h solves::

    (1.5 h - 20.16) (h - 22.68) = 2,913,401.3

which gives h = 1,411.72 um. The core height of 1,389.04 um is 367.47 rows of 3.78 um and rounds to 367 rows, 1,387.26 um, so the die is 1,409.94 um tall. One and a half times that, less the side margins, is 2,094.75 um, which rounds to 4,364 sites of 0.48 um, 2,094.72 um. The result:

- die 2,114.88 x 1,409.94 um (2,981,853.9 um2), width over height 1.49998,
- core 2,094.72 x 1,387.26 um (2,905,921.3 um2),
- 60.15% expected at global placement.

The die is 74.9% of the release's and 68,146 um2 (2.2%) below the goal. On the base the growth in global placement was measured between 4.8% and 9.0% (flow notes, Die size), which would put the starting utilization between 59.5% and 60.8%, inside the floorplan check's 2 points around 60%. The die was sized this way once and is now fixed in the derivative's settings (``fixed_die``), so a later netlist change cannot move it, and the sign-off goal on die area holds it to the specification's 3,050,000 um2.

The spare-cell term is the floorplan's estimate for the first set of spare kinds. With the spare flops as scan flops (Spare cells, below) the placed sets take 9,463.9 um2 and 120 tie cells, 870.9 um2, which changes neither the rows, the sites nor the 60.15% by more than 0.03 points.

Macros and channels
^^^^^^^^^^^^^^^^^^^

The macro rules are the base's, so every strip is laid out from the core's edges as before. Corners in um, from the floorplan reports of the derivative and of the release run:

.. list-table::
   :header-rows: 1

   * - Role
     - Derivative
     - Release
   * - Response banks, R0
     - x 377.76 to 2,104.80, y 1,205.82 to 1,397.16
     - x 706.56 to 2,433.60, y 1,425.06 to 1,616.40
   * - Cleaned header, MX
     - x 261.60 to 678.24, y 11.34 to 202.68
     - the same
   * - Decision banks, MX
     - x 698.40 to 1,705.60, y 11.34 to 202.68
     - the same
   * - Header buffers, R90
     - x 10.08 to 201.42, y 11.34 to 427.98 and 487.62 to 904.26
     - the same
   * - Sparse-tap table, R270
     - x 2,040.00 to 2,104.36, y 268.38 to 1,052.86
     - x 2,368.80 to 2,433.16, y 487.62 to 1,272.10

- North strip. Four 416.64 um banks and three 20.16 um channels make 1,727.04 um, flush with the core's north-east corner. This leaves 367.68 um of the north edge west of the strip (696.48 um in the release) for the equalizer's pins and the response port.
- South strip. The west channel of 60.48 um, snapped to sites, puts the cleaned-header buffer at x = 261.60, and the four 236.8 um decision banks follow with 20.16 um channels. Each bank's origin snaps down to the 0.48 um site grid, so the banks step by 256.80 um and the strip ends at x = 1,705.60, as in the release. Its east end lies 334.40 um west of the tap table (663.20 um in the release), 318.40 um between the two halos.
- Strip to table. The table's bottom is 65.70 um above the south strip's top (284.94 um in the release), 49.70 um or 13 rows between the halos. The two do not overlap in x, so this gap only bounds the south-east corner below the table and east of the strip, 391.2 x 249.0 um, which holds the register port, clock, reset and test pins and their logic.
- West column. The 60.48 um gap between the header buffers snaps to rows as 59.64 um, as in the release. The upper buffer's halo ends at y = 912.26. The corridor is the region of 75.6 um under the north strip's 8 um halo, y 1,122.22 to 1,197.82, which holds 19 whole rows, so the column clears it by 209.96 um (429.20 um in the release).
- Tap table. It is 784.48 um tall when rotated and is placed 151.2 um below the north strip, snapped down to rows, so the soft-bit output window is 152.96 um (y 1,052.86 to 1,205.82). Its halo ends 61.36 um below the corridor.

The floorplan's own stops (macros legal, no strip into another, the column clear of the corridor, rows left below the table) all pass.

Lane band
^^^^^^^^^

The lane band is the region between the south strip's halo and the corridor, and between the halos of the west column and the tap table:

.. list-table::
   :header-rows: 1

   * - Extent
     - Derivative
     - Release
     - Ratio
   * - West to east (um)
     - 209.42 to 2,032.00, 1,822.58
     - 209.42 to 2,360.80, 2,151.38
     - 0.847
   * - South to north (um)
     - 210.68 to 1,122.22, 911.54
     - 210.68 to 1,341.46, 1,130.78
     - 0.806
   * - Area (um2)
     - 1,661,355
     - 2,432,737
     - 0.683
   * - Width over height
     - 2.00
     - 1.90
     -

The strips, the column, the table and the corridor keep their sizes, so the band and the two free corners take the whole reduction. The band loses 32% of its area while the core loses 25%, and its height shrinks more than its width. Each of the 15 lanes gets about 121.5 um of the band's width (143.4 um in the release), so the broadcast spine and the capture chain are 15% shorter, and the lane array is packed more tightly, against the release, than the block as a whole.

Pins
^^^^

Pins are at least 0.84 um apart. On the north and south edges they use Metal2 and Metal4, whose tracks are 0.48 um apart, so the smallest step is two tracks, 0.96 um. On the west and east edges Metal3 and Metal5 have tracks 0.42 um apart, and the step is 0.84 um. Each span is the floorplan's region with 2 um taken off each end. The pin placer counts 15,500 slots on all edges and layers for 412 ports (``logs/floorplan.log``, 17,912 in the release).

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Edge
     - Span, release (um)
     - Span, derivative (um)
     - Slots per layer
     - Pins placed (um)
   * - ``smp_*``
     - 25
     - west
     - 429.98 to 485.62
     - the same, 55.64
     - 66
     - 465.36 to 485.52
   * - ``sb_in_*``
     - 129
     - west
     - 1,267.86 to 1,423.06
     - 1,048.62 to 1,203.82, 155.20
     - 184
     - 1,049.16 to 1,156.68
   * - ``sb_out_*``
     - 129
     - east
     - 1,274.10 to 1,423.06
     - 1,054.86 to 1,203.82, 148.96
     - 177
     - 1,055.04 to 1,162.56
   * - ``dec_*``, ``rsp_*``
     - 62
     - north
     - 12.08 to 704.56
     - 12.08 to 375.76, 363.68
     - 378
     - 316.80 to 375.36
   * - ``reg_*``, ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``
     - 67
     - south
     - 1,707.60 to 2,431.60
     - 1,707.60 to 2,102.80, 395.20
     - 411
     - 1,707.84 to 1,771.20

Slots per layer are the span over the step, rounded down. The edges carry 154 ports on the west, 129 on the east, 62 on the north and 67 on the south. Every group fits on one layer alone, and the fullest is the bus output with 129 of 177 slots. The north and south spans lose about half their length but still hold six times their ports. In the derivative's floorplan database every pin is on the first layer of its edge (Metal3 west and east, Metal2 north and south), at exactly the smallest step.

Power grid and IR drop
^^^^^^^^^^^^^^^^^^^^^^

The grid settings are the base's. Every set of straps is periodic from an edge of its own, so the grid fits any outline and only the number of straps changes:

- The core's TopMetal1 straps (2.2 um at 75.6 um per net) run from the west column's east side to the tap table, 24 per net in the derivative and 28 in the release.
- The fine TopMetal1 straps (1.8 um at 8 um) are laid over each rotated column where it lies, 24 per net across the header buffers and 8 across the tap table, as in the release.
- The Metal5 straps across the upright macros (2.0 um at 20 um) belong to a macro grid and move with each macro.

The last plain strap of each net lies at most 80.4 um from the first fine strap over the tap table. The derivative's power grid stage found every shape of VDD and VSS connected (``logs/pdn.log``).

The release's static IR drop at sign-off was 0.205% on VSS (2.46 mV) and 0.168% on VDD (2.01 mV), against the specification's 3% per rail, at 74.29 mW on the workload at the typical corner (the release's sign-off report). Both worst points lie in the rows just below the corridor, under the response banks. The derivative runs the same logic on the same workload, so we take the power as about the same. The current per unit area then rises by the core area ratio, 1.34, and with the same strap pitch the path from a cell to the grid's feed shortens by the linear ratio, 0.864. We estimate the drop at 1.34 x 0.864 = 1.16 times the release's, about 0.24% on VSS and 0.19% on VDD. If the drop comes mainly from the rails between straps, which keep their length, it scales with the current density alone, to about 0.27% on VSS (3.3 mV). Either estimate is more than ten times below the specification's limit.

Routing
^^^^^^^

We estimate the routing from the final congestion report of the release's global route (``logs/grt.log``), which used the same layer adjustments as the derivative (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and Metal5). The resource after these adjustments is scaled with the core area, 2,905,921 / 3,893,385 = 0.746.

Demand follows the wire length, 5,350,874 um in the release. Nets that cross the block (the broadcast spine, the capture chain, the macro buses, the soft-bit bus and the port nets) shorten with the die's half-perimeter, by 0.865. Local nets shorten with the distance between cells. Global placement spreads the release's cells (about 1,002,000 um2 at a density of 0.55) over about 1.82 mm2, and the derivative's (958,000 um2 at 0.65) over about 1.47 mm2, so the cells sit sqrt(1.47 / 1.82) = 0.90 times as far apart. We take the larger figure, 0.90, for all nets, allow about 2% more for the 1,058 shared tie nets, and so estimate the demand at 0.92 times the release's on every layer, about 4.9 m of wire:

.. list-table::
   :header-rows: 1

   * - Layer
     - Release resource
     - Release demand
     - Release usage
     - Derivative resource
     - Derivative demand
     - Usage, estimate
     - Usage, measured
   * - Metal2
     - 277,506
     - 126,176
     - 45.5%
     - 207,123
     - 116,082
     - 56.0%
     - 56.8%
   * - Metal3
     - 494,747
     - 235,583
     - 47.6%
     - 369,266
     - 216,736
     - 58.7%
     - 59.6%
   * - Metal4
     - 684,872
     - 72,802
     - 10.6%
     - 511,171
     - 66,978
     - 13.1%
     - 13.3%
   * - Metal5
     - 832,751
     - 138,765
     - 16.7%
     - 621,544
     - 127,664
     - 20.5%
     - 25.8%
   * - All
     - 2,289,876
     - 573,326
     - 25.0%
     - 1,709,104
     - 527,460
     - 30.9%
     - 33.2%

Usage rises by 0.92 / 0.746 = 1.23 on every layer. If the macros, whose area stays, cause most of the derating on Metal2 to Metal4, the resource there scales with the area outside the macros (0.682), and Metal2 and Metal3 reach about 61% and 64%.

The measured column is the final congestion report of the derivative's third attempt (``logs/grt.log``). The resource came to 0.685 of the release's on Metal2 and 0.683 on Metal3, close to the macro-excluded ratio, while the demand came to 0.855 of the release's, below the 0.92 taken here, so the usage on Metal2 to Metal4 fell within 1 point of the estimate. Metal5 took more than its share (25.8% against 20.5%). The global route ended without overflow on every layer.

The release's global-route log gives totals by layer only. That route needed 5 extra router iterations to clear its overflow, and its global placement found 16% of its tiles over capacity at the first routability pass (``logs/place.log``), but neither log says where. We expect the hot spot in the lane band. It holds the densest logic (each lane's four multipliers and 30-bit accumulators), the window and broadcast spine send every sample to all 15 lanes, and the capture chain runs along its north side. The band also loses more area than the core (0.683 against 0.746), so its demand per unit area rises about 1.35 times, not 1.23. Metal2 and Metal3 carry most of this demand, as in the release, so overflow will show there first. The global route must still end without overflow.

Area levers
^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Lever
     - Release
     - Derivative
     - Area
   * - Tie cells
     - 8,454 in the base netlist, one per tied pin (61,356 um2)
     - 1,058, at most 8 loads each
     - -53,684.5 um2, in the outline
   * - Hold delay cells
     - 1,629 in the ECO 2 netlist (26,597 um2)
     - fewer expected, 1,730 measured (run record of the derivative)
     - not counted
   * - Placement density
     - 0.55, cells fill 33% of the rows
     - 0.65, cells fill about 47% of the rows
     - no cell area
   * - ECO padding
     - 2 sites each side of 683 cells (4,957 um2 of rows)
     - none
     - 4,971 um2 of rows freed
   * - Spare cells
     - none
     - 32 sets
     - +10,334.8 um2 placed, 9,340.5 um2 estimated in the outline

Tie cells. Synthesis gives every constant pin a tie cell of its own, so that no tie net spans the die. Of the 7,555 tie-high loads in the derivative's netlist, 7,186 are reset pins of flops without reset, which are mapped to the kit's resettable flop (Size). After global placement the loads of each tie kind are regrouped by location into groups of at most 8, the kit's fanout limit, each behind one new tie cell at its centre. This gives 945 tie-high and 113 tie-low cells where there were 8,455, and saves 7,397 cells of 1.92 x 3.78 um, 53,684.5 um2. It is the largest lever, and the outline counts it.

Hold delay cells. The release's ECO 2 netlist holds 1,629 delay cells (``sg13g2_dlygate4sd3_1`` and two ``sg13g2_dlygate4sd1_1``), 26,597 um2. Hold repair put them on short paths, where the clock spread between launch and capture counts in full. The ``clk_core`` register arrivals spread over 0.787 ns at the slow corner (the release's measurement report), and 874 of the delay cells feed a scan input. The derivative's clock tree is shorter, so we expect less spread and fewer delay cells, with the hold margin kept at 0.10 ns. The outline does not count on it, since the cells come after the tree.

Placement density. After the halos are cut, the rows hold 3,015,077 um2 in the release and 2,027,614 um2 in the derivative (floorplan databases), because the macros and their keep-outs take the same 878,308 um2 of both cores. The cells at global placement fill 33% of the release's rows (994,357 um2, the release's global placement report) and are expected to fill 47% of the derivative's (958,275 um2). A target of 0.55 would leave the derivative's placer only 17% above the mean for the lane band's clustering and for the routability pass, which inflated the cells by 6.8% in the release's first pass. We set 0.65, 1.38 times the mean (1.67 in the release), which keeps room to spread without spreading the cells over the whole core and lengthening the broadcast.

ECO padding. The base pads every cell of the readout, the decision port and the status crossing by 2 sites on each side, so that the two functional changes could place their cells beside their logic. In the derivative's netlist 685 cells match those patterns (521 in ``u_readout``, 103 in ``u_decision_in`` and 61 in ``u_cdc_status``), and their padding would take 685 x 4 x 0.48 x 3.78 = 4,971 um2 of rows. The derivative's functional changes are already in its RTL, and a change after tapeout will use the spare cells, so the padding is dropped. It is not cell area and is not in the outline's measure, but it frees rows at the readout end, where the capture chain ends.

With these levers the routed cell area is expected near 1,096,000 um2 (the release's 1,140,561 um2, less the tie saving, plus the spare cells), which with the macros is about 65% of the core. The measurement holds the base's routed utilization to at most 60%, to keep room for its functional changes. That ceiling cannot hold at a 60% start, so the derivative's measurement uses 70%, the release's growth of 5 points on this core with margin, and the spare cells keep the room for later changes.

Spare cells
^^^^^^^^^^^

Release 1.0 has no spare cells, so a metal-only change after tapeout would find no gate to rewire. The derivative carries 32 sets of spare gates and flops. Each set has these cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
     - Area (um2)
   * - ``sg13g2_sdfrbp_1``
     - 2
     - ``D`` low, ``RESET_B`` high, ``CLK``, ``SCE`` and ``SCD`` as a scan flop
     - 137.89
   * - ``sg13g2_nand2_2``
     - 2
     - low
     - 21.77
   * - ``sg13g2_nor2_2``
     - 2
     - low
     - 21.77
   * - ``sg13g2_inv_4``
     - 2
     - low
     - 21.77
   * - ``sg13g2_buf_4``
     - 1
     - low
     - 14.52
   * - ``sg13g2_mux2_2``
     - 2
     - low
     - 39.92
   * - ``sg13g2_a21oi_2``
     - 1
     - low
     - 14.52
   * - ``sg13g2_o21ai_1``
     - 1
     - low
     - 9.07
   * - ``sg13g2_xor2_1``
     - 1
     - low
     - 14.52
   * - Set
     - 14
     - 29 tied
     - 295.75

The sets go to the lane array, the largest unit, to the threshold stage, where ECO 1's cells went into the slot enables, to the readout, where the base kept room for changes, and to the sequencer and register file, where ECO 2 landed. Synthesis flattens each unit and numbers its gates, so a unit's pattern matches mainly its registers, which spread over the unit as it is placed. The figures are from the placement stage's spare-cell report and database:

.. list-table::
   :header-rows: 1

   * - Group
     - Cells matched
     - Clock
     - Sets
     - Spare cells
     - Tie cells
   * - lanes, ``u_corr_array.*``
     - 4,039
     - ``clk_core``
     - 12
     - 168
     - 44
   * - threshold, ``u_threshold.*``
     - 1,016
     - ``clk_core``
     - 6
     - 84
     - 23
   * - readout, ``u_readout.*``
     - 521
     - ``clk_core``
     - 6
     - 84
     - 23
   * - sequencer, ``u_sequencer.*``
     - 32
     - ``clk_core``
     - 4
     - 56
     - 15
   * - registers, ``u_regs.*``
     - 79
     - ``clk_reg``
     - 4
     - 56
     - 15
   * - All
     -
     -
     - 32
     - 448
     - 120

That is 32 x 295.75 + 120 x 7.2576 = 10,334.8 um2, about 1.1% of the standard-cell area at global placement. After global placement and tie sharing, each set is placed at one of its group's cells, taken evenly through the name order, and detailed placement legalizes it with the rest. Gate inputs are tied low through tie cells shared by location, at most 8 loads each, and gate outputs are left open. The spare flops are scan flops on their unit's clock with ``D`` tied low and ``RESET_B`` tied high. The stitch after global placement puts them on the chains with the other flops, so that the scan shift covers them and every flop of the derivative has scan. A change that uses a spare flop rewires its ``D`` and ``Q`` and keeps its chain.

Low-power revision
------------------

The low-power revision, level ``rovereto_ce_compact_lp``, is the next full-mask revision of the compact derivative. Its RTL is ECO 3's RTL (the frozen RTL with the ECO 1, ECO 2 and ECO 3 patches) with one more patch, ``eco/lp/rtl.patch``, which make applies to a copy as for the others. It is implemented anew on the derivative's outline (2,114.88 x 1,409.94 um), ports, pins, pin order, grid, macro places and spare-cell sets, with the settings of ``flow/variants/compact_lp.tcl`` over the derivative's. The function is the same cycle for cycle, so the locked bench of ECO 3 must pass on it unchanged and the frame figure is unchanged.

The targets are the derivative's, with two more goals at the derivative's power settings (typical corner, functional mode, the same workload of 2,186,023 ns):

- total power at most 67.0 mW, 10% below the derivative's 74.65 mW,
- clock power at most 24.0 mW, 20% below its 30.24 mW.

Where the power goes
^^^^^^^^^^^^^^^^^^^^

The figures come from the sign-off's power run on the derivative's release database, at the typical corner, and its per-instance table. The run record of the derivative's power analysis gives them in full.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - Clock tree buffers, all ``sg13g2_buf_16``
     - 2,021
     - 29.28 (19.16 internal, 10.11 switching)
   * - Scan flops ``sg13g2_sdfrbpq_1``
     - 7,667
     - 25.59
   * - Flops behind a clock gate
     - 6,331
     - 18.56
   * - Flops on the free clock
     - 1,446
     - 7.55
   * - of which with Q toggling on under 5% of edges
     - 1,134
     - 5.38
   * - SRAM macros
     - 12
     - 2.72
   * - Hold delay cells ``sg13g2_dlygate4sd3_1``
     - 1,728
     - 0.52
   * - Spare flops ``sg13g2_sdfrbp_1``
     - 64
     - 0.31
   * - Clock gates ``sg13g2_slgcp_1``
     - 90
     - 0.21

The tree's buffers are the largest single term. Sign-off's clock group of 30.24 mW is the 2,623 cells of the clock network: the ``buf_16`` above, 548 dummy loads that the builder added (1.22 mW), the clock gates and the SRAM branch's delay cells. The builder picked ``sg13g2_buf_16`` for every cluster and trunk buffer (1,339 cluster and 623 trunk buffers), although a cluster of eight register clock pins (8 x 2.94 fF) and its wire come to about 40 fF. A ``buf_16`` has 17.0 fF of input against 3.7 fF for a ``buf_4``, and four times its internal energy for each edge (0.080 against 0.020 pJ in the typical Liberty). The lane pipe gates are on for 82% of the cycles, in the tail, correlation and drain phases, so the lane banks are already stopped outside them.

Measures
^^^^^^^^

Each measure below is judged at clock tree and global route with the flow's own power report (``make compact-lp-power``), which reads the workload's activity from the derivative's sign-off run. On the derivative's own clock-tree database that report gives 74.40 mW in all and 30.43 mW of clock, against sign-off's 74.65 and 30.24. On the revision it annotates fewer pins, because synthesis names the new netlist's nets afresh and the timer's default activity stands for the rest, so its combinational figure is the least certain. Savings are estimates until the revision's sign-off measures them on its own workload run.

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 38

   * - Measure
     - Figure it rests on
     - Estimated saving
     - Risk to timing, scan and function
   * - Cluster buffers ``sg13g2_buf_4`` and trunk buffers ``sg13g2_buf_8`` (``-sink_clustering_buffer``, ``-tree_buf``); the root stays ``sg13g2_buf_16``
     - 2,021 ``buf_16`` at 29.28 mW, about 1,000 of them cluster buffers
     - 8 to 10 mW of clock power
     - Longer insertion delay and slew. The fanout limit of 8 and the clock slew limit stand, and the port budgets follow the tree. Hold changes with the skew and is repaired as before. No effect on scan or function.
   * - Tap pipeline of the tail convolver loads only after a table read (RTL)
     - ``tap_3`` to ``tap_6``, 128 flops on the free clock, Q toggling on 0.7% of edges, 0.55 mW
     - 0.5 mW
     - Four new clock gates, which synthesis makes from the 32-bit enable groups and gives ``scan_en`` as test enable, as for every other inferred gate. The table's read-data register changes only on the edge after a read, so each stage loads one edge after the stage ahead of it and holds otherwise. The load flags have no reset, like the macro wrapper's read flag, so that a read in flight at a core reset still reaches every stage. A load that is not needed is harmless, while a lost one is not. The gate is exact, and a testbench assertion, bound into the RTL only, checks that the ungated next state equals the state at every edge on which a gate is off.
   * - Spare flops behind a gate of their own, enable tied low, test enable on ``scan_en``
     - 64 spare flops at 0.31 mW and their 8 cluster buffers
     - 0.4 mW
     - Tried and dropped. With the enable held at a constant, the timer gives the spare flops no clock in either mode, and the scan inputs that they drive on the chains become unconstrained endpoints (32 in each mode in the sign-off's early run at global placement). An enable from a live signal would need a register of its own per group and a rule for using a spare flop.
   * - Lanes 4 to 14 stopped in the tail phase
     - Tail phase 6,720 of 67,200 cycles, lane banks about 15 mW for 15 lanes
     - 1.1 mW
     - Not taken. Those lanes are not idle in the RTL's sense in the tail phase: they take products of the tail taps on the spine and capture them at each token, and the correlation start clears them. A gate there changes their state, so it is not a pure gate, and the proof that every such value is cleared before it is read is not made in this revision.
   * - Readout datapath and the broadcast spine held outside a pass
     - Readout pipeline about 300 free-clock flops at 1.8 mW, spine 128 flops at 0.98 mW
     - 1 to 2 mW
     - Not taken. The readout's stages take the lane head, the table entry and the gain settings, which change under other units' enables, so an exact enable needs those units' load timing. Holding them on the stage's valid bit would change values that are not read, which the pure-gate rule above does not allow.
   * - SRAM enables only on an access
     - ``A_MEN`` is already driven by each access request
     - none
     - No change needed.
   * - Hold margin set lower, fewer delay cells
     - 1,728 delay cells at 0.52 mW
     - under 0.3 mW
     - Not taken. A margin of 0.04 ns left -0.062 ns on routed scan-input paths before the margin of 0.10 ns was set, and the saving is under 0.5% of the total.

With the first two measures the estimate is about 64 to 66 mW in all and 20 to 22 mW of clock power, which meets both goals. The revision's sign-off measured 61.82 mW in all and 18.49 mW of clock (run record of the low-power revision), a larger saving than estimated.

ECO 4, resets of the crossings
------------------------------

ECO 4 is taken on the two levels that the chip can use: ECO 2 on the base's outline, and the low-power revision of the compact derivative. Each is an ECO on that level's routed database, by the same stage as ECO 1 and ECO 2, with its own sign-off configuration. On ECO 2 the RTL is ECO 3's (``eco/eco3/rtl.patch`` and its bench patch) with ``eco/eco4/rtl.patch``, so that ECO 2's line stops a frame at the end of a header as ECO 3 does. The low-power revision has that fix already and takes ``eco/eco4/rtl.patch`` alone.

In the released levels either reset clears both sides of both crossings at once, through the AND of the two reset ports, and the interface note (Resets) gives what this can tear. ECO 4 keeps the six synchronizer registers and changes what drives them:

- ``u_rst_hs_core`` and ``u_rst_hs_reg``, which reset the core and the register side of both crossings, are cleared by their own domain's reset port and take the other domain's reset port as data. The other reset then asserts the side at the second edge of the side's own clock after it falls, and both are released as before.
- ``u_rst_core_seen``, which sets ``STATUS.CORE_RESET``, is cleared by the register reset and takes the inverted core reset as data, so the sticky bit's input also changes only after a ``clk_reg`` edge.
- In test mode every one of them follows the ports as before.

The netlist change is the data and clear pins of these registers, one inverter and the test-mode selects, with a few gates in the sequencer for ECO 3's fix on ECO 2's line. The reset ports' new loads are timed by the constraints' bound on the reset ports (one ``clk_core`` period, no hold check). The recovery of the crossing registers was timed from the synchronizers already. Their clear-to-output arcs are not timed, as for every asynchronous clear, but an assertion from the other domain now leaves a synchronizer just after its clock edge, so the registers that it clears change at the start of a cycle.

The hand-off views of both levels also change. The slow and fast timing models, and the measurement of the clock spread, take the nominal extraction scaled to their corner's RC (capacitance times 1.12 at slow and 0.88 at fast), as sign-off times those corners.

ECO 5, hold registers through a reset
-------------------------------------

ECO 5 is taken on both ECO 4 levels, as an ECO on each one's routed database by the same stage, with its own sign-off configuration. Both take ``eco/eco5/rtl.patch``, which changes only the two crossings.

With ECO 4 the other side of a crossing is cleared two edges of its clock after a reset falls, and it can take the hold register until then. The sending side's launch was ``~(req_toggle ^ ack_synced)``, which is 1 for the whole of the side's own reset, so the hold register was reloaded at every edge of that reset, with the cleared status on the core side and the reset image on the register side. The launch also rose at the reset's fall, between clock edges, in the middle of a transfer.

ECO 5 takes the load off the combinational launch:

- ``hold_load`` is the launch registered, cleared by the side's reset, and the launch is held off while a load is due.
- ``released`` follows the side's reset by one edge and has no reset of its own, so ``rst_core_side_n & ~released`` on the core side, and its twin on ``rst_reg_side_n``, is high for the first cycle after the release. The first transfer after a reset is therefore sent at the same edge as before.
- The hold register's gate, the request toggle and the pending events (status) or the dirty flag (configuration) act on the OR of the two.

In functional mode neither term rises between edges of the side's clock. ``hold_load`` falls at a reset's fall only when a load is due at the next edge, and then the load is dropped. The cost is one cycle of the sending clock on every transfer in steady state, which the bounds of the interface note absorb. Each crossing gains two registers and a few gates. ``released`` is a plain scan flop with its reset pin tied off, as synthesis gives every flop without a reset.
