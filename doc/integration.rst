Rovereto-CE integration notes
=============================

Rovereto-CE is the DTMB long-echo channel estimator of the demodulator, delivered as one flat hard block in IHP SG13G2. The die is 2443.68 x 1629.18 um with twelve SRAM macros inside. The block takes the received samples and the equalizer's decisions, returns an 840-tap channel response once per frame, and passes the 128-bit soft-bit bus from the demapper to the LDPC decoder through three registers. It runs on ``clk_core`` at 120.96 MHz and ``clk_reg`` at 30 MHz, asynchronous to each other. Its ports and registers are specified in the interface note, its algorithm and floorplan in the implementation plan.

Every figure below names the run that produced it. Two runs are cited throughout:

- The release run is ``make -k -j3 signoff SIGNOFF_FLAGS=--release`` in a clean clone at release commit ``a00324f``, run once from an empty build folder on 25 December 2026 in 166 minutes (run record, Release 1.0). It built the base from RTL ``0becc39`` and both revisions with the ECO stage, and judged each level with its own sign-off run (``signoff run ... --release``) and then with the project's scan shift check, four-state run and measurement. Every level passed. Figures are taken from each level's sign-off report and from the level's measurement and scan chain reports. An earlier release run at ``ab2b361`` gave the same figures, with ECO 2 signed off in a second run after its configuration gained its new crossing's entry (run record of the release, First release run, at ab2b361).
- The kit deck runs are the kit's own DRC script on ECO 2's GDS, outside sign-off, for density and for the full rule set (Density and fill).
- The pin list is ``make pins`` in the release run's clone after the run, once on the base's database and once on ECO 2's (``make pins PINS_ODB=build/eco2/flow/final.odb``). ``make pins`` writes every pin with its side, layer and offset into a report under ``build/handoff``. Below their headers the two reports are the same line for line, and the same as the report written at commit ``1b162ae`` on an earlier base database, so ECO 2 kept every pin of the base.

Revisions
---------

Three revisions of the block exist. ECO 1 was taken on the routed base and ECO 2 on ECO 1, so ECO 2 carries both changes. Neither ECO adds a port, a macro or a clock gate, and both keep the pins, the outline, the clock tree and the placement of the level below, which each revision's sign-off holds in its frozen check.

.. list-table::
   :header-rows: 1
   :widths: 10 44 14 32

   * - Revision
     - Change
     - Cells added plus moved
     - State in the release run
   * - Base
     - RTL ``0becc39``, tap floor only
     -
     - SIGNOFF PASS, 30 checks passed
   * - ECO 1
     - A tap is kept only when 16 m > S as well as m > ``TAP_FLOOR`` (interface note, Revisions)
     - 52
     - SIGNOFF PASS, 31 checks passed
   * - ECO 2
     - ECO 1, and a frame with ``DEC_COUNT`` below 840 skips tail subtraction and add-back. It also sets ``STATUS.STARVED`` (bit 3) unless it is a frame without a tail set, the first after a core reset, after run is set or after ``LATE`` (interface note, Revisions)
     - 60
     - SIGNOFF PASS, 31 checks passed

The cells added plus moved are the sign-off goal ``eco_cells``, at most 250 for each revision. Every level's sign-off was run with the release bars, so nothing could be left open, and rebuilt, levels and faults had nothing to judge. The base has no frozen check. Every level also passed the scan shift check, the four-state run and the measurement.

ECO 2's new event bit crosses from ``eco2_u_cdc_status_hold_events_2__reg`` (``clk_core``) to ``eco2_status_events_2__reg`` (``clk_reg``) beside the base's bits of the same word, and the configuration's entry for the status crossing names these two registers with the base's, so the crossings check judges it as qualified like the rest of the word. The earlier release run at ``ab2b361`` had found it unlisted before that entry was added.

Of these three the chip could take only ECO 2, whose views are in ``build/eco2/flow/views``. The base and ECO 1 are signed off too, but neither has ECO 2's register map (``STATUS`` bit 3) or netlist, so neither can stand in for it. ECO 5, on ECO 4 on ECO 2, now takes ECO 2's place on the full outline (ECO 4 and ECO 5, at the end).

.. list-table::
   :header-rows: 1

   * - Figure, release run
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack, worst (ns)
     - +0.0989
     - +0.0989
     - +0.0774
   * - Hold slack, worst (ns)
     - +0.0264
     - +0.0264
     - +0.0266
   * - Power, typical corner (mW)
     - 74.29
     - 74.31
     - 74.32
   * - Static IR drop, VDD and VSS (mV)
     - 2.01, 2.46
     - 2.01, 2.46
     - 2.01, 2.46
   * - Cell area (um2)
     - 1,140,561
     - 1,141,132
     - 1,141,992
   * - Frame figure of the workload case (cycles, a revision keeps the base's)
     - 54,286
     - 54,286
     - 54,286
   * - Scan shift, four-state run, measurement
     - PASS
     - PASS
     - PASS

Hand-off views
--------------

``make views`` writes the views of the base into ``build/flow/views``, and the ECO stage writes the same set for each revision into ``build/eco1/flow/views`` and ``build/eco2/flow/views``. The chip takes ECO 2's. Each timing model and constraint file is written in an OpenROAD session of its own, with one corner or mode loaded. The folder also holds ``func_without_drivers.sdc``, a working file of the timing models that is not part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``rovereto_ce.gds``
     - Layout with the kit's standard cells and SRAMs streamed in. It holds no metal fill (see Density and fill).
   * - ``rovereto_ce.lef``
     - Abstract: signal pins, the supply straps on TopMetal1 as pins, and an obstruction over the whole outline on Metal1 to TopMetal1
   * - ``rovereto_ce.v``
     - Final netlist, scan chains stitched
   * - ``rovereto_ce.spef``
     - Parasitics of the final database from OpenRCX with the kit's nominal rules
   * - ``rovereto_ce_slow.spef``, ``rovereto_ce_fast.spef``
     - The same with every capacitance times 1.12 and 0.88, the maximum and minimum RC at which sign-off times the slow and fast corners
   * - ``rovereto_ce_slow.lib``
     - Timing model at 1.08 V, 125 C
   * - ``rovereto_ce_typ.lib``
     - Timing model at 1.20 V, 25 C
   * - ``rovereto_ce_fast.lib``
     - Timing model at 1.32 V, -40 C (the SRAMs at their -55 C corner, the nearest that the kit provides)
   * - ``rovereto_ce_func.sdc``, ``rovereto_ce_shift.sdc``
     - Constraints of each mode as read on the final database, with the port budgets tied to a reference register

The timing models are written from the functional constraints, one corner per session, each with its corner's parasitics: the slow model with ``rovereto_ce_slow.spef``, the typical one with the nominal ``rovereto_ce.spef`` and the fast one with ``rovereto_ce_fast.spef``. The kit's extraction rules are nominal only, so the corners' RC is the nominal extraction scaled as sign-off scales it. The views of release 1.3 and earlier were written with the nominal SPEF at every corner, which made the slow model's arcs optimistic for setup and the fast model's for hold. Their port drivers are taken out of the constraints first, so each arc starts at the port and the chip adds its own driver. The arcs count from the clock ports and include the block's clock insertion delay, which the chip must not add again. Scan shift mode has no timing model.

Pins
----

Signal pins lie on the die edge, 0.20 um wide and 0.72 um deep. The flow allows Metal2 and Metal4 on the north and south sides and Metal3 and Metal5 on the east and west sides, and the pin placer used only Metal2 and Metal3. Offsets run from the die's south-west corner to the pin's centre (x on the north and south sides, y on the east and west sides).

.. list-table::
   :header-rows: 1
   :widths: 9 43 8 10 14 16

   * - Side
     - Ports
     - Pins
     - Layer
     - Pitch (um)
     - Span (um)
   * - North
     - ``dec_valid``, ``dec_code0[7:0]``, ``dec_code1[7:0]``, ``dec_ready``, ``rsp_valid``, ``rsp_index[9:0]``, ``rsp_i[15:0]``, ``rsp_q[15:0]``, ``rsp_ready``
     - 62
     - Metal2
     - 0.96
     - x 645.12 to 703.68
   * - East
     - ``sb_out_valid``, ``sb_out_data[127:0]``
     - 129
     - Metal3
     - 0.84
     - y 1274.28 to 1381.80
   * - South
     - ``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[15:0]``, ``reg_ack``, ``reg_rdata[15:0]``, ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``, ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 67
     - Metal2
     - 0.96
     - x 1707.84 to 1771.20
   * - West
     - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - 25
     - Metal3
     - 0.84
     - y 465.36 to 485.52
   * - West
     - ``sb_in_valid``, ``sb_in_data[127:0]``
     - 129
     - Metal3
     - 0.84
     - y 1268.40 to 1375.92

The clock ports sit side by side on the south edge, ``clk_reg`` at x 1761.60 and ``clk_core`` at x 1762.56. Bits of a bus are not in index order within their span (``sb_out_data[93]`` is the lowest on the east side), so the chip must take the order from the LEF or the pin list. The LEF obstructs Metal1 to TopMetal1 over the whole outline, so chip signals cannot cross the block below TopMetal2.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, and is signed off at 1.08, 1.20 and 1.32 V. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are tied to ``VDD`` inside the block, and ``VSS!`` to ``VSS``. The grid uses Metal1 rails, Metal5 straps over the nine upright macros (2.0 um at a pitch of 20 um) and vertical TopMetal1 straps, which are the block's supply pins. TopMetal2 is empty and left to the chip.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 12 22 22

   * - Net
     - Straps on TopMetal1
     - Width (um)
     - Pitch (um)
     - Centres, x (um)
     - Extent, y (um)
   * - VDD
     - 28 core straps
     - 2.2
     - 75.6
     - 260.82 to 2302.02
     - 11.12 to 1618.47
   * - VDD
     - 24 over the header buffers, 8 over the tap table
     - 1.8
     - 8.0
     - 16.08 to 200.08, 2374.80 to 2430.80
     - 11.12 to 1618.47
   * - VDD
     - 1 short strap
     - 1.8
     -
     - 231.74
     - 11.12 to 212.31
   * - VSS
     - 28 core straps
     - 2.2
     - 75.6
     - 223.02 to 2264.22
     - 10.71 to 1618.06
   * - VSS
     - 24 over the header buffers, 8 over the tap table
     - 1.8
     - 8.0
     - 12.08 to 196.08, 2370.80 to 2426.80
     - 10.71 to 1618.06

The chip's TopMetal2 grid must reach every one of these straps (61 on ``VDD``, 60 on ``VSS``) through TopVia2. Fewer connections raise the block's own drop above the figures below.

Static IR drop
^^^^^^^^^^^^^^

The limit is 3% per rail from the chip's supply to the cells, and the block's drop and the chip's drop add. The release run's ``ir`` check solved ECO 2's grid with an ideal supply on every TopMetal1 pin shape, at 1.20 V with the power of ECO 2's workload run (74.32 mW at the typical corner, about 62 mA).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's worst drop
     - Where
     - Left for the chip, of 3% (36 mV)
   * - VDD
     - 0.168% (2.01 mV)
     - clock buffer of the soft-bit entry register, ``clkbuf_3_0_0_u_softbit.entry_clk`` at (1665.36, 1331.07)
     - 2.83% (33.99 mV)
   * - VSS
     - 0.205% (2.46 mV)
     - antenna diode at an SRAM input, ``macro_diode_359`` at (1926.00, 1334.34)
     - 2.79% (33.54 mV)

The chip's drop is measured from its supply to the block's TopMetal1 straps. The power figure leaves out glitch power, because the activity comes from a simulation without cell delays. The same check gave the base and ECO 1 the same drops to 0.01 mV, at the same two places.

Clocks and port budgets
-----------------------

``clk_core`` and ``clk_reg`` each enter on one pin and drive their own tree inside the block. The chip delivers them with no phase relation between them. In scan shift mode both run at 40 ns.

The insertion delay is the clock's arrival at the register clock pins after the port, midway between its early and late arrival. The release run's ``clocks`` check on ECO 2 gave, at each corner with its own extraction (maximum RC at slow, minimum RC at fast), the mean arrival that the port budgets count from and the largest distance of a port register from that mean (374 port registers on ``clk_core``, 44 on ``clk_reg``).

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ns)
     - ``clk_core`` port registers within (ns)
     - ``clk_reg`` mean (ns)
     - ``clk_reg`` port registers within (ns)
   * - Slow, 1.08 V, 125 C
     - 2.377
     - 0.180
     - 0.935
     - 0.270
   * - Typical, 1.20 V, 25 C
     - 1.543
     - 0.113
     - 0.594
     - 0.176
   * - Fast, 1.32 V, -40 C
     - 1.072
     - 0.083
     - 0.392
     - 0.120

The base's and ECO 1's figures from the same check differ from these by at most 0.001 ns. Over all registers at the slow corner, the release run's measurement on ECO 2's database read ``clk_core`` from 2.116 to 2.903 ns with a mean of 2.442 ns (7,504 registers) and ``clk_reg`` from 0.682 to 1.101 ns with a mean of 0.963 ns (209 registers), on the flow's nominal extraction. The spread over all registers at the typical and fast corners was not measured.

Port budgets count from the mean clock arrival at the port registers. The SDC views tie them to the register nearest that mean (``header_buffer_rdata[0]`` for ``clk_core``, ``status_events[0]`` for ``clk_reg``). The outside delay is the chip's share, and the block keeps the period less the outside delay and the setup uncertainty. A chip register at the other end of a path must be clocked at the block's mean insertion delay after the clock reaches the block's clock pin, or the difference comes out of the chip's share. Every input is assumed to be driven by the equivalent of ``sg13g2_buf_2`` and every output to drive 10 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay, the chip's share (ns)
     - Left inside the block (ns)
   * - ``smp_*`` in
     - ``clk_core``
     - 3.3
     - 4.72
   * - ``sb_in_*`` in, ``sb_out_*`` out
     - ``clk_core``
     - 4.1
     - 3.92
   * - ``dec_*``, ``rsp_*``, in and out
     - ``clk_core``
     - 3.7
     - 4.32
   * - ``reg_*``, in and out
     - ``clk_reg``
     - 13.3
     - 19.03
   * - ``scan_*``, functional mode
     - ``clk_core`` (bits 7:0), ``clk_reg`` (bit 8)
     - 4.0
     - 4.02 on ``clk_core``, 28.33 on ``clk_reg``
   * - ``scan_*``, shift mode
     - both, at 40 ns
     - 10.0
     - 29.75 on ``clk_core``, 29.0 on ``clk_reg``

In shift mode the functional ports keep their functional budgets. The release run met every budget of ECO 2 in both modes at all three corners. Its worst figures were setup slack of +0.0774 ns (functional mode, slow corner, from ``candidate_magnitude[2]`` to the enable of the slot clock gate ``u_threshold.g_slot[30].u_slot_gate.u_icg``) and hold slack of +0.0266 ns (both modes, fast corner, from ``smp_q[1]`` to its input register).

Resets
------

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in each clock domain that they reach. The interface note (Resets) gives what each does alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Note
   * - ``rst_core_n``
     - 2 ``clk_reg`` cycles (66.7 ns, 8 ``clk_core`` cycles)
     - Clears the register side of both crossings through a synchronizer on ``clk_reg``, so both clocks must run while it is held
   * - ``rst_reg_n``
     - 2 ``clk_reg`` cycles (66.7 ns)
     - Clears the core side of both crossings through a synchronizer on ``clk_core``

After a core reset the host must write ``RUN`` = 0 and then ``RUN`` = 1, at least 12 ``clk_reg`` cycles apart, with the next sample the first symbol of a header. With ``test_mode`` high the synchronizers are bypassed, and the tester drives the resets directly. They must then be held still during shift.

Scan
----

The block has nine chains, stitched by location after placement, each within one clock domain. In shift mode ``scan_en`` and ``test_mode`` are 1, every clock gate is open through its test enable, and both clocks run at 40 ns (25 MHz). ``scan_out`` is defined in shift mode only. The lengths are those of ECO 2's netlist as its stage wrote them (``build/eco2/flow/reports/scan_chains.rpt``). ECO 2's four new registers joined chain 0 and chain 8, and the other chains keep the base's lengths.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk_core``
     - 940, 938, 941, 934, 938, 938, 938, 937 (7,504)
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``clk_reg``
     - 209

The release run's scan check (``make check-scan`` for the base, ``make eco1-scan`` and ``make eco2-scan``) shifted every chain of each level's final netlist end to end and passed on all three (SCAN PASS, 9 chains, 0 open). On ECO 2 every shift matched, 2,951 on chain 0 and 758 on chain 8.

A full load takes 941 shift cycles, 37.6 us at 40 ns. Only shift was checked. No test patterns were generated, and capture (``scan_en`` at 0 with ``test_mode`` at 1) has no constraints, so capture timing is left to the chip's test flow.

Density and fill
----------------

The GDS carries filler cells (``sg13g2_fill_*``, no decap cells) but no metal or active fill. The release run's DRC used the kit's deck on every level and passed, but it did not check density, and it left out the kit's extra rules, as the sign-off command does at a release of over 10,000 cells. The SRAMs were black boxes in DRC and LVS.

After the release run, the kit's own DRC script (``libs.tech/klayout/tech/drc/run_drc.py`` of the IHP SG13G2 kit) was run twice on ECO 2's GDS, outside sign-off. The GDS read was that of the working tree, which is equal to the release run's under KLayout's layout comparison. These runs are information for the chip, not a sign-off check::

    run_drc.py --path=rovereto_ce.gds --topcell=rovereto_ce --density_only --density_thr=3
    run_drc.py --path=rovereto_ce.gds --topcell=rovereto_ce --no_density --no_recommended --mp=3

The density run (15 minutes) measured the block's layers over its whole outline, without fill:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 32.88%
     - 35% to 55%
   * - GatPoly
     - 24.93%
     - at least 15%
   * - Metal1
     - 24.91%
     - 35% to 60%
   * - Metal2
     - 13.01%
     - 35% to 60%
   * - Metal3
     - 17.01%
     - 35% to 60%
   * - Metal4
     - 12.22%
     - 35% to 60%
   * - Metal5
     - 8.58%
     - 35% to 60%
   * - TopMetal1
     - 9.63%
     - 25% to 70%
   * - TopMetal2
     - 0.00%
     - 25% to 70%

Every layer but GatPoly is under its minimum, so the run failed the global density rules (AFil.g, M1.j to M5.j, TM1.c, TM2.c) and the minimum coverage of 25% in some 800 x 800 um window on Metal1 to Metal5 (M1Fil.h to M5Fil.h). No layer is over its maximum.

The full rule set (two hours, with the kit's remaining rules, off-grid and angle checks, and not the recommended rules) found one rule broken, ``metal1_pin_Offgrid``, at 4,864 markers. All of them lie on the SRAMs' own Metal1 pin shapes: the same script run on the kit's SRAM layouts alone reports the rule there too (512 markers in each 512x32 macro, of which the block has seven, 256 in the 512x16 and 1,024 in the 64x64), and the block's run reported 512 inside each of its seven 512x32 macros and 256 and 1,024 once in the cells of the 512x16 and the 64x64. No marker lies outside an SRAM, so nothing of the block's own cells or wiring broke a rule.

The chip must therefore:

- insert fill over the block on every layer that the kit's density rules cover, around the block's pins and straps, and run the density checks on the chip with the block flattened in,
- settle the SRAMs' off-grid pin shapes with the kit, since they come with its SRAM layouts,
- time the block again with the fill's parasitics, because the release run timed ECO 2 without fill and its setup slack at the slow corner is only +0.0774 ns (into the enable of a slot clock gate in ``u_threshold``).

Compact derivative
------------------

The compact derivative, level ``rovereto_ce_compact``, carries ECO 2's function, register map and ports on a die of 2114.88 x 1409.94 um (2,981,853.9 um2, 74.9% of the released die). It was synthesized and implemented anew from ECO 2's RTL (implementation plan, Compact derivative), so its netlist, placement and clock tree are its own and none of the released levels' figures apply to it. Its views are in ``build/compact/src/build/flow/views``, which ``make compact`` builds. The figures below are from the derivative's own sign-off run on the database that the flow of commit ``0084457`` builds (run record of the derivative, Final figures), which ended in SIGNOFF PASS with every own check passed. The release 1.1 run rebuilt the same database at that commit and passed it again with the release bars and the record compared (SIGNOFF PASS, 30 checks passed, record 16 of 16).

Pins
^^^^

The pin groups keep their sides, layers and pitches, and ``make pins PINS_ODB=build/compact/src/build/flow/final.odb`` lists them. Their spans follow the smaller outline:

.. list-table::
   :header-rows: 1
   :widths: 9 43 8 10 14 16

   * - Side
     - Ports
     - Pins
     - Layer
     - Pitch (um)
     - Span (um)
   * - North
     - ``dec_*`` and ``rsp_*``, as in the released levels
     - 62
     - Metal2
     - 0.96
     - x 316.80 to 375.36
   * - East
     - ``sb_out_valid``, ``sb_out_data[127:0]``
     - 129
     - Metal3
     - 0.84
     - y 1055.04 to 1162.56
   * - South
     - ``reg_*``, clocks, resets, ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - 67
     - Metal2
     - 0.96
     - x 1707.84 to 1771.20
   * - West
     - ``smp_valid``, ``smp_i[11:0]``, ``smp_q[11:0]``
     - 25
     - Metal3
     - 0.84
     - y 465.36 to 485.52
   * - West
     - ``sb_in_valid``, ``sb_in_data[127:0]``
     - 129
     - Metal3
     - 0.84
     - y 1049.16 to 1156.68

``clk_reg`` is at x 1761.60 and ``clk_core`` at x 1762.56 on the south edge. As in the released levels, bits of a bus are not in index order, and the LEF obstructs Metal1 to TopMetal1 over the whole outline.

Power
^^^^^

The grid follows the same rules on the smaller core. The supply pins are vertical TopMetal1 straps:

.. list-table::
   :header-rows: 1

   * - Net
     - Straps on TopMetal1
     - Width (um)
     - Pitch (um)
     - Centres, x (um)
   * - VDD
     - 24 core straps
     - 2.2
     - 75.6
     - 260.82 to 1999.62
   * - VDD
     - 24 over the header buffers, 8 over the tap table, 1 short strap at x 231.74
     - 1.8
     - 8.0
     - 16.08 to 200.08, 2046.00 to 2102.00
   * - VSS
     - 24 core straps
     - 2.2
     - 75.6
     - 223.02 to 1961.82
   * - VSS
     - 24 over the header buffers, 8 over the tap table
     - 1.8
     - 8.0
     - 12.08 to 196.08, 2042.00 to 2098.00

The straps run from y 10.71 (VSS) and 11.12 (VDD) to about 1399 um. The chip's TopMetal2 grid must reach all 57 straps of ``VDD`` and 56 of ``VSS``.

The ``ir`` check solved the derivative's grid as for the released levels, at 1.20 V with the power of its workload run (74.65 mW at the typical corner). The worst drop is 0.158% (1.89 mV) on VDD and 0.207% (2.48 mV) on VSS, both in the rows just below the soft-bit corridor (VSS at ``scan_hop_6``, 1472.82, 1114.79), which leaves 2.79% (33.5 mV) of the 3% for the chip.

Clocks and scan
^^^^^^^^^^^^^^^

``clk_core`` and ``clk_reg`` have their own trees, built by the same rules as in the released levels. The ``clocks`` check gave these mean arrivals at the registers, the insertion delays that the port budgets count from:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ns)
     - ``clk_reg`` mean (ns)
   * - Slow, 1.08 V, 125 C
     - 2.266
     - 0.948
   * - Typical, 1.20 V, 25 C
     - 1.468
     - 0.605
   * - Fast, 1.32 V, -40 C
     - 1.017
     - 0.403

At the slow corner the port registers lie within 0.154 ns of the mean. The measurement read ``clk_core`` from 2.056 to 2.487 ns over 7,560 registers (spread 0.431 ns) and ``clk_reg`` from 0.829 to 1.064 ns over 217 registers, on the flow's nominal extraction. The port budgets and the driver and load assumptions are those of the released levels (Clocks and port budgets).

The derivative has the same nine chains, ports and shift mode as the released levels, with its own lengths from its stitch (``reports/scan_chains.rpt``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 7
     - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk_core``
     - 945 each (7,560, with 56 spare flops)
   * - 8
     - ``scan_in[8]`` to ``scan_out[8]``
     - ``clk_reg``
     - 217 (with 8 spare flops)

A full load takes 946 shift cycles, 37.8 us at 40 ns. The scan check shifted every chain of the final netlist end to end (SCAN PASS, 9 chains, 0 open). Hops of the stitch longer than 400 um are buffered at their driver (``scan_hop_N``), 28 in all.

Spare cells
^^^^^^^^^^^

The derivative carries 448 spare cells in 32 sets for changes in metal after tapeout, placed among the cells of five units (implementation plan, Compact derivative). A set holds two ``sg13g2_sdfrbp_1`` flops, two each of ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_4`` and ``sg13g2_mux2_2``, and one each of ``sg13g2_buf_4``, ``sg13g2_a21oi_2``, ``sg13g2_o21ai_1`` and ``sg13g2_xor2_1``. Their names start with ``spare_`` and give the group and the set (``spare_readout_3_sg13g2_nand2_2_1``).

.. list-table::
   :header-rows: 1

   * - Group
     - Unit
     - Clock of its flops
     - Sets
   * - lanes
     - ``u_corr_array``
     - ``clk_core``
     - 12
   * - threshold
     - ``u_threshold``
     - ``clk_core``
     - 6
   * - readout
     - ``u_readout``
     - ``clk_core``
     - 6
   * - sequencer
     - ``u_sequencer``
     - ``clk_core``
     - 4
   * - registers
     - ``u_regs``
     - ``clk_reg``
     - 4

Gate inputs are tied low through shared tie cells (``spare_GROUP_tie_N``), and gate outputs are open. The spare flops are on their unit's clock tree and on the scan chains, with ``D`` tied low and ``RESET_B`` tied high, so they capture 0 in functional mode and shift in test mode. A change that uses a spare gate cuts its inputs from the tie net. A change that uses a spare flop rewires its ``D`` and ``Q`` and keeps its ``SCD`` link, so the chain stays whole.

ECO 3 on the compact derivative
-------------------------------

ECO 3, level ``rovereto_ce_compact_eco3``, changes the compact derivative after its base layers are made, in metal only. It has the derivative's ports, pins, outline, grid, clock tree, cells and placement, and its views are in ``build/compact_eco3/flow/views``, which ``make compact-eco3`` builds. The figures below are from ECO 3's own sign-off run on that database (run record of ECO 3, Sign-off). The release 1.2 run at ``ec60a74`` rebuilt the same database (equal ``final.v`` and ``final.def``) and passed it with the release bars and the record compared (SIGNOFF PASS, 31 checks passed, DRC and LVS clean).

The change at the ports
^^^^^^^^^^^^^^^^^^^^^^^

A ``RUN`` = 0 write that takes effect in the core at E + 2, the edge that takes the end of frame g + 1's header, now gives the outcome of one at E + 3 (interface note, ECO 3):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Stop at E + 2
     - Release 1.0's ECO 2 and the derivative as released
     - ECO 3
   * - Frame g + 1
     - Starts at E + 4 with run clear, is processed to the end and delivered
     - Does not start, no response
   * - ``DEC_COUNT``
     - The count of group g
     - The count of group g
   * - ``STARVED``
     - Set when the frame is bypassed and has a tail set
     - Not set
   * - Run set again at once
     - The next header sets ``LATE``
     - No ``LATE``. The next frame is a frame without a tail set

Every other edge, register, latency and figure is ECO 2's, and no port or register bit was added. At the ports, a ``RUN`` = 0 write whose ``reg_ack`` rises earlier than E + 4 by more than the write latency now stops the frame before it starts.

Spare cells used
^^^^^^^^^^^^^^^^

The change took three spare cells of the sequencer's set 2 (``eco/eco3/spare_plan.txt``):

.. list-table::
   :header-rows: 1

   * - Spare cell
     - Takes the function of
   * - ``spare_sequencer_2_sg13g2_a21oi_2_0``
     - an AND-OR-invert of the run copy ``net14285``, ``u_sequencer.launch`` and ``_34595_``
   * - ``spare_sequencer_2_sg13g2_mux2_2_1``
     - the new next state of ``u_sequencer.state[0]``, an AND with one inverted input
   * - ``spare_sequencer_2_sg13g2_mux2_2_0``
     - an OR of ``_04499_`` and the buffered copy ``net12761``

The gate ``_80393_`` that the change made redundant stays in place with its output open. The spares left are:

.. list-table::
   :header-rows: 1

   * - Group
     - Spare cells left
   * - lanes
     - 168
   * - threshold
     - 84
   * - readout
     - 84
   * - sequencer
     - 53 (set 2 without its ``a21oi_2`` and both ``mux2_2``)
   * - registers
     - 56

Mask list
^^^^^^^^^

A layer-by-layer comparison of ECO 3's GDS with the derivative's (``scripts/eco/mask_diff.py``) found these layers changed, and every other layer identical:

.. list-table::
   :header-rows: 1

   * - Mask
     - GDS layer
     - Area that differs (um2)
   * - Metal1
     - 8/0
     - 2.1
   * - Via1
     - 19/0
     - 0.4
   * - Metal2
     - 10/0
     - 29.2
   * - Via2
     - 29/0
     - 2.1
   * - Metal3
     - 30/0
     - 84.4

Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, the base layers and the filler are unchanged, which the sign-off's frozen check confirmed on the database (layers and base layers held).

Timing and IR drop
^^^^^^^^^^^^^^^^^^

ECO 3's own sign-off run (at commit ``ec60a74``, every check but ``drc``) met every port budget of the derivative in both modes at all three corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative (release 1.1)
     - ECO 3
   * - Setup slack, functional mode, slow corner (ns)
     - +0.1457
     - +0.1024
   * - Hold slack, fast corner (ns)
     - +0.0547
     - +0.0547
   * - Power at the workload, typical corner (mW)
     - 74.65
     - 74.65
   * - Static IR drop, worst rail
     - 0.207% (2.48 mV, VSS)
     - 0.207% (2.48 mV, VSS)
   * - ``clk_core`` mean insertion delay, slow, typical, fast (ns)
     - 2.266, 1.468, 1.017
     - 2.266, 1.468, 1.017

The change reaches one new worst path: setup from ``run`` through its buffer tree, the frame-end logic and the spare multiplexer ``spare_sequencer_2_sg13g2_mux2_2_1`` (0.233 ns) into ``u_sequencer.state[0]``. Before the change that path had +0.379 ns in the stage's own extracted timing. The worst hold path (``frame_count[15]`` into the status crossing's held word) and the clock tree are the derivative's. The timing views of ``build/compact_eco3/flow/views`` are written as for the derivative, and differ from its views only by the sequencer's internal paths, so the chip's budgets and insertion delays stay as given for the derivative (Clocks and scan).


Low-power revision of the compact derivative
--------------------------------------------

The low-power revision, level ``rovereto_ce_compact_lp``, is a drop-in for the compact derivative: ECO 3's function, register map, ports, pins and their order, outline, grid, macro places, supply pins, scan chains and spare-cell sets, implemented anew with a clock tree built for power (implementation plan, Low-power revision). Its views are in ``build/compact_lp/src/build/flow/views``, which ``make compact-lp`` builds. The figures below are from its own sign-off run on that database (run record of the low-power revision, Sign-off), at commit ``9e221c3``. The release 1.3 run at that commit rebuilt the same database (equal ``final.v`` and ``final.def``) and passed it with the release bars and the record compared (SIGNOFF PASS, 31 checks passed).

What stays
^^^^^^^^^^

- Ports, pins, pin order and outline, held by the sign-off's frozen check against the derivative's database of release 1.2.
- The TopMetal1 straps of ``VDD`` and ``VSS`` and the rules for the chip's grid (Compact derivative, Power).
- The function, cycle for cycle, as ECO 3 gives it at the ports (ECO 3 on the compact derivative), and the frame figure, which is unchanged.
- The port budgets, driver and load assumptions, the scan ports and shift mode. The nine chains have 946 flops on chains 0, 2, 4 and 6, 945 on chains 1, 3, 5 and 7, and 217 on chain 8. A full load takes 947 shift cycles.
- The 448 spare cells in 32 sets, as in the derivative, with the spare flops on the chains and on their units' clocks.

What differs
^^^^^^^^^^^^

The clock tree is built with smaller buffers, so the insertion delays that the port budgets count from are longer. The ``clocks`` check gave these mean arrivals at the registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ns), derivative
     - ``clk_core`` mean (ns), revision
     - ``clk_reg`` mean (ns), revision
   * - Slow, 1.08 V, 125 C
     - 2.266
     - 2.680
     - 1.013
   * - Typical, 1.20 V, 25 C
     - 1.468
     - 1.704
     - 0.643
   * - Fast, 1.32 V, -40 C
     - 1.017
     - 1.153
     - 0.424

At the slow corner the port registers lie within 0.189 ns of the mean, and every register clock pin has at most 123 ps of slew at typical. A chip that balanced its own clock to the derivative's insertion delay must take the revision's instead, which its views give.

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - Revision
   * - Power at the workload, typical corner (mW)
     - 74.65
     - 61.82
   * - of which clock (mW)
     - 30.24
     - 18.49
   * - Static IR drop, VDD and VSS
     - 0.158%, 0.207% (2.48 mV)
     - 0.13%, 0.188% (2.26 mV)
   * - Setup slack, functional mode, slow (ns)
     - +0.146
     - +0.095
   * - Hold slack, fast (ns)
     - +0.055
     - +0.046

The drop leaves 2.81% of the 3% for the chip on VSS. The setup margin is smaller on the same class of path inside the block (run record of the low-power revision, Final figures), and every port budget is met in both modes at all three corners.

A metal-only change after tapeout can use the spare cells as on the derivative (Spare cells). The spare mapping and metal-only route of ECO 3 have been run on the derivative's database only.

Known limits
------------

- PN420 sidelobe (design review, C4). PN420 is cyclic, so a path at lag k also reads at lags k + 255 and k - 255, at about 0.39 of its value (0.40 to 0.48 in the model's cases). A sidelobe above ``TAP_FLOOR`` is kept and its tail subtracted, which lowers the real taps of the second iteration. The host must set ``TAP_FLOOR`` above the sidelobe of the strongest path. ECO 1's rule does not remove it, because the sidelobe lies well above one sixteenth of the strongest tap.
- ``STRONGEST`` is not cleared by run or ``LATE``, so in ECO 1 and ECO 2 it does not always show the S in use (interface note, Revisions).
- Soft-bit words presented from 8 ``clk_core`` cycles before ``rst_core_n`` falls until 8 cycles after it rises may be lost.
- In every level before ECO 4, either reset clears both sides of both crossings at once, so a read that meets a core reset or a transfer that meets a register reset can be torn (interface note, Resets). In ECO 4 a side's hold register is still reloaded during its own reset while the other side can take it (interface note, ECO 4). ECO 5 removes both.
- The ``clk_core`` register arrivals of ECO 2 spread over 0.787 ns at the slow corner on the nominal extraction (release run's measurement), with every register within 0.5 ns of the mean (0.326 ns before to 0.461 ns after it). At the slow corner's RC, measured on ECO 4 on ECO 2 with the same tree, they spread over 0.803 ns, from 0.323 ns before to 0.480 ns after the mean, 0.020 ns inside the plan's window.
- The release run judged crossings by structure and left pulse widths and data stability to the testbench.
- The base, ECO 1 and ECO 2 have no spare cells. A change after tapeout on these levels needs new cells and so every mask, not metal alone. The compact derivative carries spare cells for that purpose (implementation plan, Compact derivative).

Open items
----------

These are not closed by the release run, and they stay with the chip:

- The block has no fill and is under the kit's density minimum on every layer but GatPoly; the kit's full rule set finds only the SRAMs' own off-grid pin shapes (Density and fill). Neither run is part of sign-off.
- The fill's parasitics were not timed. Every timing figure above is on the extraction of the block without fill. The kit's extraction rules are nominal only, so the slow and fast corners take their capacitance times 1.12 and 0.88.
- The SRAMs were black boxes in DRC and LVS, so nothing inside them was checked.
- Capture timing is not constrained and no test patterns exist (Scan). The equivalence checks compared the netlists with ``scan_en`` and ``test_mode`` at 0 and left ``scan_out`` out, so test mode rests on the scan shift check alone.
- The IR drop is static, with an ideal supply at every pin shape. Dynamic drop was not analysed, and the power leaves out glitch power.
- Crossings were judged by structure only (Known limits).

ECO 4
-----

ECO 4 is taken on both levels that the chip can use: ``rovereto_ce_eco4`` on ECO 2, on the full outline, and ``rovereto_ce_compact_lp_eco4`` on the low-power revision, on the compact one. On ECO 2 it also brings ECO 3's stop at the end of a header. Each is an ECO on the level's routed database, which keeps its ports, pins, pin order, outline, clock tree and placement, held by the frozen check of its sign-off. Their views are in ``build/eco4/flow/views`` and ``build/compact_lp_eco4/flow/views``, which ``make eco4`` and ``make compact-lp-eco4`` build. The figures below are from each level's own sign-off run (run record of ECO 4).

The change at the ports
^^^^^^^^^^^^^^^^^^^^^^^

Each reset clears its own clock domain and its own side of both crossings at once, and the other side at the second rising edge of that side's clock after it falls (interface note, ECO 4). For the chip this means:

- A register read captured at the first ``clk_reg`` edge after a core reset falls returns the old value, and one after the second returns 0. A read captured at the second edge can return 0, and in silicon a mix, because ECO 4 still reloads the core side's hold register during the core reset, and a register reset can still give the core the reset image early. ECO 5 removes this.
- ``STATUS.CORE_RESET`` is set from the third rising edge of ``clk_reg`` after ``rst_core_n`` falls.
- Release, the reset image's latency, the events lost across a reset and the minimum reset length of two ``clk_reg`` cycles are unchanged.
- On ECO 2's line, a ``RUN`` = 0 write that takes effect at E + 2 now stops the frame before it starts, as on ECO 3 (ECO 3 on the compact derivative, The change at the ports).

The reset ports now also reach the data input of a synchronizer in the other clock domain. They keep their constraint of one ``clk_core`` period with no hold check.

Timing views
^^^^^^^^^^^^

The slow timing model is written with ``rovereto_ce_slow.spef``, the nominal extraction's capacitance times 1.12, and the fast one with ``rovereto_ce_fast.spef``, times 0.88 (Hand-off views). Against models on the nominal extraction, the slow clock-to-output arcs of ``sb_out_*``, ``rsp_*`` and ``dec_ready`` are 0.06 to 0.23 ns longer, and the fast ones 0.03 to 0.10 ns shorter (run record of ECO 4, Views at their corner's parasitics). The insertion delays below come from the ``clocks`` check of each level's sign-off, at the same corners' RC:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ns), ECO 4 on ECO 2
     - ``clk_reg`` mean (ns), ECO 4 on ECO 2
     - ``clk_core`` mean (ns), ECO 4 on the low-power revision
     - ``clk_reg`` mean (ns), ECO 4 on the low-power revision
   * - Slow, 1.08 V, 125 C
     - 2.377
     - 0.936
     - 2.680
     - 1.014
   * - Typical, 1.20 V, 25 C
     - 1.543
     - 0.594
     - 1.705
     - 0.644
   * - Fast, 1.32 V, -40 C
     - 1.072
     - 0.392
     - 1.154
     - 0.424

These equal the insertion delays of ECO 2 and of the low-power revision within 0.001 ns, because neither ECO touches a clock net. The port registers lie within 0.270 and 0.189 ns of the mean at the slow corner. Over all registers, the measurement at the slow corner's RC reads ``clk_core`` from 2.173 to 2.976 ns (mean 2.495, every register within 0.480 ns of it) on ECO 4 on ECO 2, and from 2.405 to 3.225 ns (mean 2.814, within 0.410 ns) on ECO 4 on the low-power revision.

What stays
^^^^^^^^^^

- Ports, pins, pin order, outline, grid, clock tree and placement of the level that each ECO starts from, and its scan chains and their lengths.
- Power (74.32 and 61.82 mW at the workload), static IR drop (0.205% and 0.188%) and every port budget, met in both modes at all three corners with setup slack of +0.0775 and +0.0953 ns and hold slack of +0.0266 and +0.0461 ns.
- The register map, the latencies and the frame figure.

ECO 5
-----

ECO 5 is taken on both ECO 4 levels: ``rovereto_ce_eco5`` on ECO 4 on ECO 2, on the full outline, and ``rovereto_ce_compact_lp_eco5`` on ECO 4 on the low-power revision, on the compact one. These are the levels that the chip takes. Each is an ECO on the ECO 4 level's routed database, which keeps its ports, pins, pin order, outline, clock tree and placement, held by the frozen check of its sign-off. Their views are in ``build/eco5/flow/views`` and ``build/compact_lp_eco5/flow/views``, which ``make eco5`` and ``make compact-lp-eco5`` build. The figures below are from each level's own sign-off run with ``--record`` (run record of ECO 5).

The change at the ports
^^^^^^^^^^^^^^^^^^^^^^^

Each crossing's hold register now keeps its value from the fall of its own side's reset until the other side is in reset (interface note, ECO 5). For the chip this means:

- A register read that meets a core reset returns the old value when it is captured at or before the second ``clk_reg`` edge after ``rst_core_n`` falls and 0 after it, never a mix.
- During a register reset the core keeps its settings, or takes the last image that the register side sent, until the reset image arrives.
- Every transfer between the clocks takes one more cycle of the sending clock than in ECO 4, within the interface note's bounds (12 ``clk_reg`` cycles for a write with the handshake idle, 24 otherwise, and 24 for status). Release, the reset image's latency, the first status transfer after a reset and the minimum reset length are unchanged.

Clocks, scan and power
^^^^^^^^^^^^^^^^^^^^^^

Four registers join existing clock leaves on each level, two on each clock. The ``clocks`` check gave these mean insertion delays at the port registers:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` mean (ns), ECO 5 on ECO 2's line
     - ``clk_reg`` mean (ns), ECO 5 on ECO 2's line
     - ``clk_core`` mean (ns), ECO 5 on the low-power revision's line
     - ``clk_reg`` mean (ns), ECO 5 on the low-power revision's line
   * - Slow, 1.08 V, 125 C
     - 2.377
     - 0.930
     - 2.680
     - 1.012
   * - Typical, 1.20 V, 25 C
     - 1.543
     - 0.591
     - 1.705
     - 0.642
   * - Fast, 1.32 V, -40 C
     - 1.072
     - 0.390
     - 1.154
     - 0.423

``clk_core`` equals ECO 4's within 0.001 ns. ``clk_reg`` is up to 0.006 ns earlier than ECO 4's at the port registers after two of its leaves took the new registers, a shift that was not traced further. The port registers lie within 0.267 and 0.189 ns of the mean at the slow corner. Over all registers, the measurement at the slow corner's RC reads ``clk_core`` from 2.173 to 2.976 ns (mean 2.496, every register within 0.480 ns of it) on ECO 2's line and from 2.405 to 3.226 ns (mean 2.814, within 0.411 ns) on the low-power revision's.

The new registers joined chain 0 (``clk_core``) and chain 8 (``clk_reg``), two each, so those chains are two flops longer: 942 and 211 flops on ECO 2's line and 948 and 219 on the low-power revision's. The other chains keep ECO 4's lengths, and the scan check passed on both (SCAN PASS, 9 chains).

- Power at the workload: 74.34 mW on ECO 2's line and 61.84 mW (clock 18.50 mW) on the low-power revision's, against ECO 4's 74.32 and 61.82 mW.
- Static IR drop: 0.205% and 0.188%, as in ECO 4.
- Every port budget is met in both modes at all three corners, with setup slack of +0.0775 and +0.0953 ns and hold slack of +0.0266 and +0.0457 ns.
