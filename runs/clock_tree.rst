Clock tree of clk_core rebuilt
==============================

The signed-off base of the second pass met setup by only 0.086 ns, on the path from a spine register to a lane product register (``half_ii[19]``), and its ``clk_core`` register arrivals spread over 0.972 ns at the slow corner. Both come from the tree, which the ECOs freeze, so the tree was rebuilt before the ECO start was fixed. The earlier tree is the one of the clean run at ``2aa8c9a`` (SIGNOFF PASS, 29 checks passed, record compared); the rebuilt one is the flow at ``96268a8`` (tree) and ``577dfa0`` (ECO stage), run to GDS at 8 threads.

Cause
-----

Every ``clk_core`` register was grouped by the clock gate above it, or as free, and each group's arrivals were read at the tree (placement parasitics) and after routing (extracted). At the tree the groups looked balanced: the lane gates' registers at 3.08 to 3.25 ns, the free registers at 3.12 ns, the decision-bank gates at 3.49 to 3.58 ns. After routing the lane groups had moved 0.5 ns earlier, the free registers only 0.12 ns::

    routed, earlier tree
    free mean 2.996
    2.556 u_corr_array.g_gate[1].u_capture_gate.u_icg  n= 304  delaybufs 0  range 2.415..2.601
    2.612 u_corr_array.g_gate[2].u_pipe_gate.u_icg     n= 701  delaybufs 0  range 2.581..2.665
    3.302 u_dec_bank3.u_capture_gate.u_icg             n=  16  delaybufs 11 range 3.300..3.305
    3.315 u_dec_bank2.u_capture_gate.u_icg             n=  16  delaybufs 11 range 3.309..3.320

Stage by stage on one lane register the difference lay in two places. The clock port's driving cell (the constraints' ``sg13g2_buf_2``) drove the unbuffered trunk to the gate tree's root in the die's middle, with 0.7 to 1.0 ns of slew at the root buffer's input; the free registers' path instead starts in the builder's chain of delay buffers right at the pin, which repeats the same trunk. And the gate tree's leaves drive clock gates up to 1,569 um apart (the builder clusters gates as macros). Both are long, weakly driven wires, which the placement estimate takes at the platform's clock wire RC of 2.49 ohm and 0.145 fF per um. The routed clock nets ran 24% on Metal2, 51% on Metal3, 14% on Metal4 and 11% on Metal5, which averages 1.56 ohm and 0.167 fF per um, so their delay was overestimated, and the builder's latency balancer (77 delay buffers) balanced the gated subtrees against that error. Neither the regrouping after the tree (no register path passes a regrouping buffer) nor the SRAM branch's three delay cells (on their own branch) added to the spread. The one register above 3.3 ns (``u_sample_in.read_buffer``, 3.387 ns) sits behind the ECO stage's clock slew buffer.

Fixes
-----

- The tree stage takes the clock wires at the routed layer mix (``clock_wire_resistance``, ``clock_wire_capacitance`` in the settings), so that the builder's characterization and balancing and all estimates of the stage see the routed delay.
- A root buffer (``sg13g2_buf_16``) beside the ``clk_core`` pin drives the trunk.
- After the tree, each clock gate's registers are brought to the clock's mean arrival at the slow corner, measured with the stage's parasitics: buffers ahead of a gate whose group is early, and the builder's delay buffers taken out above a group that is late, where every group below is late by more than one buffer (24 removed, 6 added).
- The tree and global route stages write each group's arrivals (``cts_clock_groups.rpt``, ``grt_clock_groups.rpt``).

A first attempt with the balancing alone, at the platform's wire RC, balanced the groups at the tree to within 0.05 ns but changed nothing after routing, which is how the estimate's error was found.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier tree (clean run, ``2aa8c9a``)
     - Rebuilt tree (``96268a8``, measured on the database of the first run to GDS)
   * - ``clk_core`` register arrivals at slow, routed
     - 2.415 to 3.387 ns, spread 0.972
     - 2.116 to 2.904 ns, spread 0.788
   * - Farthest register from the mean, early and late
     - 0.427, 0.545 ns
     - 0.325, 0.463 ns
   * - Mean insertion, slow and fast
     - 2.842, 1.164 ns
     - 2.441, 1.043 ns
   * - ``clk_reg`` spread at slow
     - 0.115 ns
     - 0.419 ns
   * - Spread at global route, before repair
     - not reported then
     - 0.578 ns (2.361 to 2.939)
   * - Setup WNS, global route before repair
     - -0.742 ns
     - -0.475 ns
   * - Setup WNS, extracted, before the ECO stage
     - -0.499 ns
     - -0.186 ns
   * - Delay cells from hold repair, final netlist
     - 2,215
     - 1,628
   * - Delay buffers of the builder, final
     - 81
     - 53
   * - Design area, final
     - 1,942,621 um2
     - 1,930,296 um2
   * - Worst setup path class
     - spine to lane product, capture 0.45 ns early
     - spine to lane product, capture 0.37 ns early

The ``clk_reg`` tree got wider, from 0.115 to 0.419 ns over its 207 registers, because its builder ran with the new wire RC too; it is 1.3% of that clock's period and within the window of the plan. The lane product registers are still clocked before the spine registers that feed them, by about 0.37 ns: the balancing works on group means, and the largest lane groups spread 0.19 ns inside themselves. The measurement now also holds every register within 0.5 ns of its clock's mean (implementation plan, Clock trees): the earlier tree fails that (0.545 ns late), the rebuilt one passes.

The ECO stage of the first run to GDS on the rebuilt tree left one SRAM output (``u_rsp_bank1.u_ram/A_DOUT[1]``) at 66.98 fF against the macro's 64 at the slow corner, because its capture register had moved 190 um from the pin and ``repair_design`` leaves a net that a macro drives alone. The ECO stage now puts a buffer beside each such pin (``552c78e``, ``631dd42``, ``577dfa0``); its own report after the ECO shows no capacitance violation.

Sign-off on the rebuilt tree
----------------------------

The run of ``signoff run --record --only slack,power,placement,routing,size,constrained,exceptions,sdc`` on the database of ``577dfa0`` passed all 8 checks and renewed the recorded figures (``f672605``)::

    figures: synth_cells=55757 die_area_um2=3.9812e+06 core_area_um2=3.8934e+06 cell_area_um2=1.1406e+06
    wire_length_um=4.1851e+06 power_mw=74.294 period_ns=8.2672 setup_slack_ns=0.098912
    hold_slack_ns=0.026398 timed_endpoints=33397 exceptions=16 excepted_endpoints=1484

The whole sign-off run on the rebuilt tree, and a clean rebuild of it from a fresh checkout, were not made: a clean run at ``f672605`` was started and stopped in synthesis for lack of time. The last whole sign-off run from a fresh checkout is the one at ``2aa8c9a`` on the earlier tree (SIGNOFF PASS, 29 passed, record compared, every own check passing). On the rebuilt tree, DRC, LVS, IR drop, the electrical checks (with the SRAM output fix), equivalence, gate-level simulation and the project's scan check on the final netlist are still to be run.
