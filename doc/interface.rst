Rovereto-CE interface
=====================

Rovereto-CE is the channel estimator of a DTMB single-carrier demodulator. It takes the received samples of each PN420 frame header and the equalizer's decisions on the end of the previous frame body, and returns an 840-tap channel response once per frame. A 128-bit soft-bit bus passes through it. This note gives what is seen at the ports and registers. The algorithm, the number formats and the frame schedule are in the implementation plan (Frame schedule, Arithmetic).

All data ports are synchronous to the rising edge of ``clk_core`` except the register port, which is synchronous to ``clk_reg``. A transfer on a valid/ready port takes place on a rising clock edge at which both valid and ready are high.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 120.96 MHz (8.2672 ns) in functional mode, 25 MHz in scan shift
   * - ``clk_reg``
     - in
     - 1
     -
     - Register clock, 30 MHz (33.333 ns), asynchronous to ``clk_core``; 25 MHz in scan shift
   * - ``rst_core_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - Register reset, active low
   * - ``smp_valid``
     - in
     - 1
     - core
     - Sample strobe
   * - ``smp_i``, ``smp_q``
     - in
     - 12 each
     - core
     - Received sample, two's complement
   * - ``dec_valid``
     - in
     - 1
     - core
     - Decision beat valid
   * - ``dec_code0``, ``dec_code1``
     - in
     - 8 each
     - core
     - Two QAM level codes; ``dec_code0`` is the earlier symbol
   * - ``dec_ready``
     - out
     - 1
     - core
     - Decision beat accepted
   * - ``rsp_valid``
     - out
     - 1
     - core
     - Response tap valid
   * - ``rsp_index``
     - out
     - 10
     - core
     - Tap index (lag in symbols), 0 to 839
   * - ``rsp_i``, ``rsp_q``
     - out
     - 16 each
     - core
     - Tap value, two's complement
   * - ``rsp_ready``
     - in
     - 1
     - core
     - Equalizer takes the tap
   * - ``sb_in_valid``, ``sb_in_data``
     - in
     - 1, 128
     - core
     - Soft-bit bus from the demapper
   * - ``sb_out_valid``, ``sb_out_data``
     - out
     - 1, 128
     - core
     - Soft-bit bus to the LDPC decoder
   * - ``reg_req``
     - in
     - 1
     - reg
     - Register request
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg
     - Register address
   * - ``reg_wdata``
     - in
     - 16
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Register acknowledge
   * - ``reg_rdata``
     - out
     - 16
     - reg
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs; bits 7:0 on ``clk_core``, bit 8 on ``clk_reg``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs, same order; defined in shift mode only

Port timing
-----------

The budgets count from the mean clock arrival at the port registers. Every input is driven by the equivalent of ``sg13g2_buf_2`` and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (ns)
   * - ``smp_*``
     - ``clk_core``
     - input 3.3
   * - ``sb_in_*``
     - ``clk_core``
     - input 4.1
   * - ``sb_out_*``
     - ``clk_core``
     - output 4.1
   * - ``dec_*``
     - ``clk_core``
     - input 3.7, output 3.7
   * - ``rsp_*``
     - ``clk_core``
     - input 3.7, output 3.7
   * - ``reg_*``
     - ``clk_reg``
     - input 13.3, output 13.3
   * - ``scan_in``, ``scan_en``, ``scan_out`` (shift mode)
     - both
     - input 10.0, output 10.0 at 40 ns
   * - ``scan_in``, ``scan_en``, ``scan_out`` (functional mode)
     - both
     - input 4.0, output 4.0

In shift mode the functional ports keep their functional budgets. The scan ports keep a budget in functional mode too, because the kit's scan flops check their scan input in every mode.

Every output comes directly from a register, and every input is registered before it reaches other logic, except ``dec_valid`` and ``rsp_ready``, which qualify the handshake in the same cycle, and ``sb_in_valid``, which enables the clock gate of the bus entry register.

Samples
-------

A sample is taken on every rising edge of ``clk_core`` at which ``smp_valid`` is high, the core is out of reset and the run bit is in effect. Samples arrive at the symbol rate, one every 16 cycles, and a frame of 4,200 samples lasts 67,200 cycles. The block requires at least 16 cycles between samples. There is no ready signal.

The first sample taken after run takes effect is header sample 0 of frame 0. Samples 0 to 419 of every frame are its header, and samples 420 to 4,199 its body, so the block counts frames from that first sample without a break. The host must set run so that the next sample is the first symbol of a header. The block has no frame search.

Decisions
---------

The equalizer sends, for every frame body, the decisions on its last 840 symbols in time order, two per beat, in exactly 420 beats. ``dec_code0`` is the earlier of the two. Each code holds the in-phase level in bits 7:4 and the quadrature level in bits 3:0, each a 4-bit two's complement number. The levels of the square QAM constellations are odd numbers from -7 to +7; the block uses any code as its two's complement value.

The block counts accepted beats without a break from the moment run takes effect. After run takes effect, ``dec_ready`` stays low until frame 0's header has ended, because group 0 is the decisions on frame 0's body. Beats 420g to 420g+419 form group g, the decisions on the body of frame g, which frame g+1 uses. ``dec_ready`` is high in a cycle when all of the following hold:

- the core is out of reset and run is in effect,
- the beat's group is not still held by the frame being processed: a beat of group g+1 waits, with ``dec_ready`` low, until the header of frame g+1 has ended.

A beat of a group that has already been handed to processing (a late beat) is accepted and discarded, so a late equalizer never shifts the next frame's decisions. Only the decisions of a group written before the end of frame g+1's header are used, and every later position of the group reads as zero. The number written is shown in ``DEC_COUNT``. Only transfers count, and ``dec_valid`` may fall before the beat is taken.

Response
--------

After the second iteration of frame f, its 840 taps are sent in index order 0 to 839 with ``rsp_index`` equal to the lag. ``rsp_valid`` stays high with stable ``rsp_index``, ``rsp_i`` and ``rsp_q`` until the tap is taken. With ``rsp_ready`` held high, one tap is sent every cycle. The equalizer may hold ``rsp_ready`` low for any time.

A response is complete at the end of iteration 2, 6 ``clk_core`` cycles before its first ``rsp_valid``, and from that edge its delivery is under way. If the taps of the previous frame have not all been taken when the next frame's response is complete, the new response is dropped and ``STATUS.OVERRUN`` is set. The delivery under way continues. Frame f's response starts at most the plan's frame figure after the last header sample of frame f (Frame schedule), and never earlier than 42,000 cycles after it.

Soft-bit bus
------------

``sb_out_valid`` and ``sb_out_data`` repeat ``sb_in_valid`` and ``sb_in_data`` exactly three ``clk_core`` cycles later. The bus has no ready and never stalls. Data is captured only in cycles with valid high, so ``sb_out_data`` holds the last valid word while ``sb_out_valid`` is low. The bus runs whatever the run bit is, and a core reset only clears its valid stages. Words presented from 8 ``clk_core`` cycles before ``rst_core_n`` falls until 8 cycles after it rises may be lost. Every other word comes out exactly three cycles after it went in, and a word is never altered.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req`` in the same or a later cycle. They stay stable while ``reg_req`` is high.
2. The block performs the access once and raises ``reg_ack``. For a read, ``reg_rdata`` holds the register's value while ``reg_ack`` is high. Otherwise ``reg_rdata`` is zero.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``. The host may raise the next request once ``reg_ack`` is low.

``reg_ack`` rises at the second rising edge of ``clk_reg`` at which ``reg_req`` is high, and falls at the second edge at which it is low. A request that is high while the register logic is in reset is served after the reset has been released. After ``rst_reg_n`` rises, the register logic leaves reset at the second rising edge of ``clk_reg``, so the first edge that counts toward the two edges of ``reg_ack`` is the third rising edge after ``rst_reg_n`` rises. A request that is still high when the register reset is asserted is performed again after the release. Writes to read-only or unmapped addresses are acknowledged and have no effect, and reads of unmapped addresses return zero.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``CTRL``
     - RW
     - 0x0000
     - Bit 0 ``RUN``
   * - 0x01
     - ``PN_POLY``
     - RW
     - 0x00B8
     - Bits 7:0, PN feedback mask
   * - 0x02
     - ``PN_INIT``
     - RW
     - 0x0001
     - Bits 7:0, PN initial state
   * - 0x03
     - ``PN_AMP``
     - RW
     - 0x0005
     - Bits 2:0, PN chip amplitude A in level units
   * - 0x04
     - ``TAP_FLOOR``
     - RW
     - 0x0400
     - Bits 15:0, magnitude floor of a kept tap
   * - 0x05
     - ``RSP_GAIN``
     - RW
     - 0x00EE
     - Bits 7:0, response gain G
   * - 0x06
     - ``RSP_SHIFT``
     - RW
     - 0x0014
     - Bits 4:0, response shift S
   * - 0x10
     - ``STATUS``
     - RW1C
     - 0x0000
     - Sticky events: bit 0 ``OVERRUN``, bit 1 ``LATE``, bit 2 ``CORE_RESET``; other bits read 0
   * - 0x11
     - ``DEC_COUNT``
     - RO
     - 0x0000
     - Bits 9:0, decisions written for the frame whose header ended last
   * - 0x12
     - ``FRAME_COUNT``
     - RO
     - 0x0000
     - Bits 15:0, headers completed since the core reset, wrapping
   * - 0x13
     - ``STRONGEST``
     - RO
     - 0x0000
     - Bits 15:0, magnitude of the strongest tap of the last completed iteration
   * - 0x14
     - ``KEPT``
     - RO
     - 0x0000
     - Bits 5:0, taps kept by the last completed iteration

Unused bits read 0. Writing 1 to a ``STATUS`` bit clears it, and writing 0 leaves it.

``RUN`` takes effect in the core a short time after the write (see Crossing latency). Setting it starts frame 0 at the next sample. Clearing it stops the sequencer at once and drops the working response, while a delivery under way finishes. Header capture and the decision count start again from zero when run is next set, and that frame is treated like the first frame after reset.

``PN_POLY``, ``PN_INIT``, ``PN_AMP``, ``TAP_FLOOR``, ``RSP_GAIN`` and ``RSP_SHIFT`` are copied in the core at the end of each frame's header and used for that frame's whole processing, so a write never changes a frame in the middle of an iteration.

For headers whose phase changes by frame, the host writes each frame's ``PN_INIT`` after the previous header has ended and more than 24 ``clk_reg`` cycles (12 with the handshake idle) before its own header ends.

The reset values of ``PN_POLY`` and ``PN_INIT`` give the m-sequence of x^8 + x^4 + x^3 + x^2 + 1, which is not the PN420 header of GB 20600-2006 (Framing structure, channel coding and modulation for digital television terrestrial broadcasting system, section on the frame header). The host sets that header from the standard's generator polynomial and the initial phase in use. With the generator of the implementation plan (Known sequence), chip m[k + 8] is the parity of the chips m[k + 7 - j] over the bits j that are set in ``PN_POLY``, and ``PN_INIT`` holds chips m[0] to m[7] of the 255-chip sequence, m[0] in bit 7.

``OVERRUN`` is set when a finished response is dropped because the previous one has not been taken. ``LATE`` is set when a header ends while the previous frame is still being processed: the previous frame's processing is abandoned, and the new frame is treated like the first frame after reset. At the rated sample spacing this never happens. ``CORE_RESET`` is set in every ``clk_reg`` cycle in which the core reset, synchronized to ``clk_reg``, is asserted while the register logic is out of reset. It therefore reads 1 after ``rst_core_n`` is released later than ``rst_reg_n``, and can read 0 or 1 when both are released within one ``clk_reg`` cycle of each other.

The read-only registers and the ``STATUS`` events reach the register side through the status crossing, at most 24 ``clk_reg`` cycles after the event in the core.

Crossing latency
----------------

Register values reach the core through a held-data handshake. A write is in effect in the core at most 12 ``clk_reg`` cycles after its ``reg_ack`` rises (400 ns, with the handshake idle and no reset). A write made while a transfer is in flight is sent in the next transfer, and is in effect in the core at most 24 ``clk_reg`` cycles after its ``reg_ack`` rises. The core always ends up with the latest value of every register.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A ``STATUS`` bit is written with 1 in the cycle its event arrives
     - The bit stays set
   * - A read of a read-only register in the cycle it is updated
     - Either the old or the new value; the order is free
   * - A register write while a transfer to the core is in flight
     - Sent in the next transfer; the latest value wins
   * - A response is complete while the previous one is still being delivered
     - The new one is dropped, ``OVERRUN`` is set
   * - A header ends while the previous frame is still processed
     - The previous frame is abandoned, ``LATE`` is set
   * - A decision beat of group g+1 before frame g+1's header has ended
     - Held, ``dec_ready`` is low
   * - A decision beat of a group already handed to processing
     - Accepted and discarded
   * - Run is cleared during a delivery
     - The delivery finishes, the working response is dropped
   * - Run is cleared during a header
     - The header is discarded, capture restarts at the next run
   * - ``rst_core_n`` during a register access
     - The access completes; its value reaches the core after the core reset ends
   * - ``rst_reg_n`` during core traffic
     - The core runs on until the reset image arrives, which clears run

Resets
------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released through a two-stage reset synchronizer in each clock domain that they reach. With ``test_mode`` high the synchronizers are bypassed, so that the tester controls the reset directly.

``rst_core_n`` alone:

- clears the sequencer, the datapath, the decision count, the frame count, ``STRONGEST``, ``KEPT``, the soft-bit valid stages and the core sides of both crossings,
- holds ``dec_ready``, ``rsp_valid`` and ``sb_out_valid`` low, ignores samples, and drops the response under delivery,
- clears the register sides of both crossings too, so that neither side waits for the other,
- keeps the register file, the register port and ``STATUS``, and sets ``STATUS.CORE_RESET``.

After the release the register side sends the whole register image to the core. The core does not act on ``RUN`` = 1 from that image: run takes effect only after the core has seen ``RUN`` = 0 and then ``RUN`` = 1, so the host restarts the block by writing 0 and then 1, with the next sample the first symbol of a header. Two writes in quick succession can reach the core as one transfer, so the host must wait at least 12 ``clk_reg`` cycles after the ``reg_ack`` of the 0 before it writes the 1. A core reset in the middle of a frame therefore never restarts the block at an arbitrary symbol.

``rst_reg_n`` alone:

- returns every register to its reset value and clears ``STATUS``,
- holds ``reg_ack`` low,
- clears the register and core sides of both crossings.

After the release the register side sends the reset image, which clears run in the core at most 16 ``clk_reg`` cycles after ``rst_reg_n`` rises. Until it arrives the core goes on with its earlier settings.

An overrun or late event that has not reached the register side when either reset is asserted is lost. After either reset the read-only registers read 0 until the first status transfer, at most 8 ``clk_reg`` cycles after the release. After a register reset alone, the first transfer's ``FRAME_COUNT`` counts every header whose last sample was taken at a ``clk_core`` edge before ``rst_reg_n`` rose, and none whose last sample was taken after it.

Both resets together clear everything above. The SRAM contents are never reset, and nothing reads a word before it has been written since the reset.

Minimum reset length
^^^^^^^^^^^^^^^^^^^^

Each reset must be held low for at least two ``clk_reg`` cycles (66.7 ns, which is eight ``clk_core`` cycles). Assertion is asynchronous, so every register that a reset reaches clears at once. The length is set by the slowest clock whose synchronizer the reset must reload: ``rst_core_n`` clears the register side of both crossings through a synchronizer on ``clk_reg``, and ``rst_reg_n`` the core side through one on ``clk_core``. Two cycles of ``clk_reg`` let either synchronizer see the reset on a clock edge, so its output is low for at least one full cycle of its domain even where the asynchronous path is slow.

A reset released in the first cycle of a transfer between clocks leaves the handshake idle on both sides, and the next transfer starts from the beginning.

Known limit of the base, kept by ECO 1, ECO 2, the compact derivative, ECO 3 and the low-power revision, and removed by ECO 4 and ECO 5 (below): either reset clears both sides of both crossings at once, at a time unrelated to the other domain's clock. A core reset that falls near the ``clk_reg`` edge at which a read captures ``FRAME_COUNT``, ``DEC_COUNT``, ``STRONGEST`` or ``KEPT`` can leave the read with some bits old and some 0, or with a metastable bit, and it can make ``STATUS.CORE_RESET`` metastable. A register reset that falls near the end of the ``clk_core`` cycle in which the core takes a transfer can load the core's copy of the registers in part, so that the core runs with a mix of old and new settings until the reset image arrives.

Revisions
---------

Everything above describes the base. Two revisions change it after netlist freeze: ECO 1 on the base, and ECO 2 on ECO 1, so ECO 2 carries both. Their rules and arithmetic are in the implementation plan (Revisions after netlist freeze). Neither adds a port, and what is not named here behaves as in the base. A third revision, ECO 3, changes the compact derivative (implementation plan, Compact derivative), which carries ECO 2, in metal only (ECO 3, stop at the end of a header). ECO 4 changes both levels that the chip can use, ECO 2 and the low-power revision of the derivative (ECO 4, resets of the crossings), and ECO 5 changes both ECO 4 levels and is described last (ECO 5, hold registers through a reset).

Frames without a tail set
^^^^^^^^^^^^^^^^^^^^^^^^^

Both revisions single out a frame without a tail set, which is exactly one of:

- the first frame after a core reset,
- the first frame after run is set, which happens only when ``RUN`` changes from 0 to 1 in the core,
- the first frame after ``LATE``, whose header ended while the previous frame was processed.

A write of ``RUN`` = 1 while run is in effect sends the same value again, as every configuration write does, and has no effect. It neither restarts frame 0 nor starts a frame without a tail set. Every other frame has a tail set, also when the previous iteration kept no tap (``KEPT`` = 0) and when ECO 2 bypasses the frame.

``DEC_COUNT`` of a frame without a tail set reads 0 in every revision, whatever the equalizer wrote for it. After ``LATE`` this is the count that the frame uses, since its group was dropped with the abandoned frame.

With samples at least 16 cycles apart, processing ends within the plan's frame figure, well inside a frame, and nothing stalls it. In ECO 1 and ECO 2 a header can then end during processing only after the run clear of the known limit below (ECO 2, Run near the end of a header), which ECO 3 removes. The testbench reaches ``LATE`` by driving one frame body faster than the rated spacing.

ECO 1, tap rule
^^^^^^^^^^^^^^^

No port or register changes. A tap is kept only when its magnitude m satisfies both of::

    m > TAP_FLOOR
    16 m > S

where S is the strongest magnitude of the previous iteration. The previous iteration of a frame's iteration 1 is the previous frame's iteration 2. S is zero, and the floor alone applies, in iteration 1 of a frame without a tail set. The response and ``KEPT`` follow from the rule. ``STRONGEST`` is unchanged: the strongest magnitude over all 840 lags of the last completed iteration. Note that ``STRONGEST`` is not cleared by run or by ``LATE``, while S is zero for the next frame in both cases, so ``STRONGEST`` does not always show the S in use.

Each reset alone:

- ``rst_core_n`` makes S zero for iteration 1 of the next frame, which is the first frame after run is set again.
- ``rst_reg_n`` leaves S alone until the reset image reaches the core. The image clears run, so the frame after run is next set uses S = 0.

ECO 2, decision-starved bypass
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame whose ``DEC_COUNT`` is below 840 is processed without tail subtraction and add-back (plan). Unless it is a frame without a tail set, it also sets the new sticky bit ``STATUS.STARVED``. For a frame with a tail set, ``DEC_COUNT`` is 840 only when all 420 beats of the group have been accepted in time, and 838 when 419 have.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x10
     - ``STATUS``
     - RW1C
     - 0x0000
     - Sticky events: bit 0 ``OVERRUN``, bit 1 ``LATE``, bit 2 ``CORE_RESET``, bit 3 ``STARVED``; other bits read 0

Let E be the rising edge of ``clk_core`` at which the last header sample (sample 419) of frame g + 1 is taken. Edges are counted from E, and each event below is placed at the edge at which the registers take it.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - At the ports and in the core
   * - E + 1
     - Last edge at which a beat of group g counts toward frame g + 1's ``DEC_COUNT``
   * - E + 2
     - The header ends in the core. A beat of group g accepted here or later is late and does not count. When group g was complete by E + 1, ``dec_ready`` is low at this edge.
   * - E + 3
     - The count is fixed. First edge at which a beat of group g + 1 can be accepted.
   * - E + 4
     - Iteration 1 starts, and a bypassed frame with a tail set raises the ``STARVED`` event

The event reaches ``STATUS`` through the status crossing, as bit 2 of its event word. It sets ``STARVED`` more than 3 ``clk_reg`` cycles after E + 4, because it waits for the next snapshot and passes a two-stage synchronizer, and within the latency that the base gives for status events (Registers). Writing 1 to bit 3 clears ``STARVED``, and writing 0 leaves it. A ``STATUS`` write takes effect at the rising edge of ``clk_reg`` at which its ``reg_ack`` rises, as every register write does. When a clear and a new event meet at one edge the bit stays set, and a write that clears several bits is judged bit by bit. A frame that is abandoned after E + 4 has still raised the event.

Run near the end of a header
""""""""""""""""""""""""""""

Run is cleared in the core at the edge at which the sequencer stops, which is the last edge at which ``dec_ready`` can be high. For frame g + 1, with that edge called A:

- A at E + 1 or earlier: the frame does not start, and no event is raised. At A = E + 1 the header still counts in ``FRAME_COUNT``, while ``DEC_COUNT`` keeps the previous frame's count. At E or earlier it does not count.
- A at E + 2: the frame is not stopped (known limit below).
- A at E + 3: the frame does not start. ``DEC_COUNT`` shows its count, and no event is raised.
- A at E + 4 or later: iteration 1 has started, and a bypassed frame with a tail set raises the event before it is stopped.

At the ports, a ``RUN`` = 0 write whose ``reg_ack`` rises at or after E + 4 leaves the event raised. One whose ``reg_ack`` rises earlier than E + 2 by more than the write latency (Crossing latency) stops the frame before it starts, and no event is raised. Between these two points either outcome is allowed.

Known limit of the base, kept by both revisions and removed by ECO 3 (below): when run is cleared in the core at A = E + 2, the sequencer still starts the frame at E + 4 and processes it to the end with run clear, and its response is delivered. Such a frame raises the ``STARVED`` event when it is bypassed and has a tail set. When run is set again so soon that the next header ends before that frame does, the header sets ``LATE``.

Resets and STARVED
""""""""""""""""""

- ``rst_reg_n`` clears ``STARVED``. An event raised while ``rst_reg_n`` is low, or at the first or second rising edge of ``clk_core`` after it rises, is lost, because the core side of the status crossing is still held in reset. An event raised at a later edge is delivered and sets ``STARVED``, although the reset image will clear run. An event raised before the assertion is lost in the crossing or cleared by the reset. After ``rst_reg_n``, the bit therefore reads 1 only for an event from the third ``clk_core`` edge after the release on.
- ``rst_core_n`` keeps ``STARVED``, as it keeps the rest of ``STATUS``. An event that has not reached the register side when it is asserted is lost, as an overrun or late event is. The first frame after the core reset has no tail set and raises no event.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - A write of 1 to ``STARVED`` with its ``reg_ack`` no later than 3 ``clk_reg`` cycles after E + 4
     - The write cannot clear that frame's event, and the bit reads 1
   * - A write of 1 to ``STARVED`` with its ``reg_ack`` after that, up to the end of the status event latency after E + 4
     - The bit reads 0 or 1, the order is free
   * - A write of 1 to ``STARVED`` with its ``reg_ack`` later than that
     - The bit is cleared
   * - The last beat of group g accepted at E + 2, frame g + 1 with a tail set
     - Not counted, ``DEC_COUNT`` is 838, the frame is bypassed and sets ``STARVED``
   * - All 420 beats of group g accepted by E + 1, frame g + 1 with a tail set
     - ``DEC_COUNT`` is 840, no bypass
   * - Frame g + 1 without a tail set
     - ``DEC_COUNT`` is 0, the frame is bypassed and does not set ``STARVED``
   * - Group g complete by E + 1, and beat 0 of group g + 1 presented right after it
     - ``dec_ready`` is low at E + 2, and the beat is accepted at E + 3
   * - A bypassed frame followed by a frame with ``DEC_COUNT`` of 840
     - The second frame subtracts the taps that the bypassed frame kept

ECO 3, stop at the end of a header
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 3 changes the compact derivative after its base layers are made, so it carries ECO 1 and ECO 2 and is built in metal only from the derivative's spare cells. It adds no port, register bit or event, and it changes no address, reset value, latency or figure, so the frame figure is unchanged. It removes the known limit of ECO 2 (Run near the end of a header), and nothing else differs from ECO 2.

Stop at the end of a header
"""""""""""""""""""""""""""

Run is cleared in the core at the edge at which the sequencer stops, A, counted from E as in ECO 2 (the edge that takes the last header sample of frame g + 1). As in ECO 2, A is the last edge at which ``dec_ready`` can be high, so no beat is accepted after A. The table assumes that no frame is being processed when the header ends. For frame g + 1:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Stop edge A
     - ECO 2
     - ECO 3
   * - E + 1 or earlier
     - The frame does not start, and no event is raised. At A = E + 1 the header still counts in ``FRAME_COUNT``, while ``DEC_COUNT`` keeps the previous frame's count. At E or earlier it does not count.
     - Unchanged
   * - E + 2
     - The frame is not stopped: it starts at E + 4 with run clear, is processed to the end and delivered, and raises ``STARVED`` when it is bypassed and has a tail set (the known limit).
     - The frame does not start. ``DEC_COUNT`` shows its count, and no event is raised: no ``STARVED``, ``LATE`` or ``OVERRUN``, and no response.
   * - E + 3
     - The frame does not start. ``DEC_COUNT`` shows its count, and no event is raised.
     - Unchanged
   * - E + 4 or later
     - Iteration 1 has started, and a bypassed frame with a tail set raises the event before it is stopped. The frame is abandoned and delivers no response.
     - Unchanged

At A = E + 2 the header end is still taken in the core at that edge, as at A = E + 3, so the header counts in ``FRAME_COUNT`` and the count is fixed at E + 3. ``DEC_COUNT`` then reads the count of group g (0 for a frame without a tail set), while a stop at E + 1 or earlier leaves the previous frame's count. Iteration 1 does not start at E + 4, and ``KEPT`` and ``STRONGEST`` keep the previous frame's values.

When a frame is still being processed as the header ends (``LATE``, reached only by a body faster than the rated spacing), a stop at E + 2 or later does not prevent ``LATE``. The header sets it, the processed frame is abandoned, frame g + 1 does not start, and ``DEC_COUNT`` reads 0. A stop at E + 1 or earlier abandons the processed frame without ``LATE``. A delivery already under way finishes in every case (Requests that meet).

When run is set again, the next frame is the first frame after run is set (Frames without a tail set), whatever edge the stop took: it has no tail set, its ``DEC_COUNT`` reads 0, it is bypassed without ``STARVED``, and ECO 1's rule uses S = 0 in its iteration 1. Run changes in the core at most once for each transfer through the crossing, and a ``RUN`` = 1 write that is sent in the same transfer as the ``RUN`` = 0 write leaves run set, so the frame is not stopped. Run set again at once, by the next write after the stop has reached the core, gives no ``LATE`` at the next header after a stop at E + 2, because no frame is being processed when that header ends. With samples at least 16 cycles apart, ``LATE`` can no longer be reached by a stop, and the testbench reaches it only by driving one frame body faster than the rated spacing.

At the ports, with the register handshake idle and no reset, a ``RUN`` = 0 write is in effect in the core within the write latency of its ``reg_ack`` (Crossing latency), never before it. So, for frame g + 1:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``reg_ack`` of the ``RUN`` = 0 write
     - Outcome
   * - Earlier than E + 2 by more than the write latency
     - A is E + 1 or earlier. The frame does not start, no event, and ``DEC_COUNT`` keeps the previous frame's count.
   * - Earlier than E + 4 by more than the write latency
     - A is E + 3 or earlier. The frame does not start and no event is raised. ``DEC_COUNT`` shows either the previous count or the new one.
   * - At or after E + 4
     - A is E + 4 or later. The event is raised for a bypassed frame with a tail set, and the frame is abandoned.
   * - Between the last two
     - Either outcome

Compared with ECO 2, the window of either outcome is narrower by two ``clk_core`` cycles, and no write can make the frame run with run clear. A write made while a transfer is in flight waits for the next transfer, so its latency is longer, and the rows above then hold with that latency. A register reset clears run through the reset image, as the base describes (Resets), and acts on the frame as a stop at the edge at which the image reaches the core.

What stays
""""""""""

- Every other edge of ECO 2's table (E + 1 to E + 4), ``dec_ready`` at E + 2 and the acceptance at E + 3, and the ``STARVED`` event at E + 4.
- The rules for resets and ``STARVED`` (ECO 2, Resets and STARVED). A core reset asserted at any edge from E on stops the frame as the base describes, clears ``DEC_COUNT`` to 0, and the next frame after run is set again is the first frame after a core reset, without a tail set, as in ECO 2.
- ``LATE`` for a header that ends while a frame is processed, ``OVERRUN``, the register map, the crossings and their latencies.

Outcome at E + 2 against release 1.0
""""""""""""""""""""""""""""""""""""

In release 1.0's ECO 2, and in the compact derivative as released, a ``RUN`` = 0 write that takes effect in the core at E + 2 still gives frame g + 1's response, may set ``STARVED``, and, with run set again at once, sets ``LATE`` at the next header. In ECO 3 the same write gives no response and no event, and the next header starts a frame without a tail set.

ECO 4, resets of the crossings
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 4 changes two routed levels: ECO 2, on the base's outline, and the low-power revision of the compact derivative. On ECO 2 it also brings ECO 3's stop at the end of a header, so that both levels stop a frame as ECO 3 does (ECO 3, stop at the end of a header). The low-power revision has it already. ECO 4 adds no port, register bit or event, changes no address, reset value or figure, and the frame figure is unchanged. It removes the known limit of the base on reset assertion (Resets), and nothing else differs from the level that it changes.

Each reset now clears its own domain and its own side of both crossings at once, and the other side only through a two-stage synchronizer on that side's clock. The registers that one domain reads from the other therefore change only at their own clock's rising edges.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - What the reset reaches
     - ``rst_core_n`` alone
     - ``rst_reg_n`` alone
   * - Its own domain and its own side of both crossings
     - At once
     - At once
   * - The other side of both crossings
     - At the second rising edge of ``clk_reg`` after it falls
     - At the second rising edge of ``clk_core`` after it falls
   * - ``STATUS.CORE_RESET``
     - Set from the third rising edge of ``clk_reg`` after it falls
     - Cleared, as every register
   * - Release
     - Unchanged: the second rising edge of each clock after it rises
     - Unchanged: the second rising edge of each clock after it rises

At the ports:

- A read of ``FRAME_COUNT``, ``DEC_COUNT``, ``STRONGEST`` or ``KEPT`` during a core reset returns the old value when it is captured at the first rising edge of ``clk_reg`` after ``rst_core_n`` falls, and 0 when it is captured after the second.
- A register reset lets the core finish a transfer that it has started, and the reset image arrives at most 16 ``clk_reg`` cycles after ``rst_reg_n`` rises, as the base states.
- An event that has not reached the register side when ``rst_reg_n`` falls, or that is raised before the third rising edge of ``clk_core`` after it rises, is lost, as in ECO 2 (Resets and STARVED). An event raised at the first or second rising edge of ``clk_core`` after ``rst_reg_n`` falls waits in the core side and is cleared at the second.
- ``CORE_RESET`` is set as the base states, from the core reset synchronized to ``clk_reg``, now also on assertion.

The minimum reset length stays at two ``clk_reg`` cycles (Minimum reset length): the synchronizer on ``clk_reg`` takes ``rst_core_n`` as data, and a low level of two cycles is captured by at least one edge. In test mode both sides of the crossings follow the two resets directly, as in the base.

Known limit of ECO 4, removed by ECO 5: while a side of a crossing is in its own reset, its hold register is reloaded at every edge of its clock, with the cleared core status on the core side and with the reset image on the register side, and the other side can still take it until its own reset asserts two of its edges later. A read captured at the second rising edge of ``clk_reg`` after ``rst_core_n`` falls can therefore return 0, and in silicon some bits old and some 0. During a register reset the core can take the reset image, or part of it, before the register side has sent it.

ECO 5, hold registers through a reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

ECO 5 changes both ECO 4 levels, ECO 4 on ECO 2 and ECO 4 on the low-power revision, and is taken by the chip in their place. It adds no port, register bit or event, changes no address, reset value or stated bound, and the frame figure is unchanged. It removes the known limit of ECO 4, and nothing else differs from ECO 4.

The sending side of each crossing loads its hold register, and toggles its request, only on a registered launch, which that side's reset clears, and at the first edge of its clock after that side's reset is released. From the fall of a side's own reset until the other side of the crossing is in reset, the hold register therefore keeps its value, and whatever the other side takes in that time is the last snapshot or image sent. In functional mode neither load term rises between edges of the sending side's clock.

At the ports:

- A read of ``FRAME_COUNT``, ``DEC_COUNT``, ``STRONGEST`` or ``KEPT`` during a core reset returns the old value when it is captured at or before the second rising edge of ``clk_reg`` after ``rst_core_n`` falls, and 0 when it is captured after that edge, never a mix.
- During a register reset the core keeps its image, or takes the last image that the register side sent, and never the reset image or part of it, until the reset image arrives at most 16 ``clk_reg`` cycles after ``rst_reg_n`` rises.
- Each status snapshot loads one ``clk_core`` cycle later, and each configuration transfer one ``clk_reg`` cycle later, than in ECO 4. Both stay within the bounds above (Crossing latency, and 24 ``clk_reg`` cycles for status). The first transfers after a release are sent at the same edges as in ECO 4, so the reset image's latency, the first status transfer and its ``FRAME_COUNT`` (Resets) are unchanged.

A reset that falls within the setup window of the clock edge at which a launched snapshot or image would load, a fraction of a nanosecond, can still meet that load, and the other side may then take a snapshot or image sampled while the reset clears its source. This is the window of any asynchronously asserted reset.
