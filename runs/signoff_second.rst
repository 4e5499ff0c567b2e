Second whole sign-off run
=========================

``make signoff SIGNOFF_FLAGS=--record`` at commit ``140c67d``, on the final database of the second pass (RTL ``0becc39``, ECO of ``e3db0ed``, ``second_pass.rst``): ``signoff run signoff/rovereto_ce.toml -j 8 --record``, then the project's own checks. The run judged both modes, func and shift, at the slow corner with max RC, the typical corner and the fast corner with min RC, with parasitics that it extracted itself. It took about 56 minutes; the DRC item, the last to end, ended 2,981 s after the start.

Verdict: ``SIGNOFF PASS rovereto_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` (``record``: the 14 figures were written to ``runs/signoff.csv``, not compared, as ``--record`` does). The pending list was empty.

Excerpts of the command's output (items passed of items judged, seconds from the start):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  antenna      1 of 1 items passed, 90 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  crossings    6 of 6 items passed, 108 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  grid         7 of 7 items passed, 142 s
   PASS  electrical   19 of 19 items passed, 160 s
   PASS  parasitics   3 of 3 items passed, 164 s
   PASS  slack        39 of 39 items passed, 168 s
   PASS  corners      12 of 12 items passed, 173 s
   PASS  clocks       16 of 16 items passed, 284 s
   PASS  exceptions   3 of 3 items passed, 284 s
   PASS  constrained  19 of 19 items passed, 286 s
   PASS  sdc          21 of 21 items passed, 312 s
   PASS  routing      6 of 6 items passed, 538 s
   PASS  macros       15 of 15 items passed, 599 s
   PASS  power        4 of 4 items passed, 656 s
   PASS  lvs          12 of 12 items passed, 729 s
   PASS  ir           2 of 2 items passed, 911 s
   PASS  gatesim      24 of 24 items passed, 1246 s
   PASS  rtl          6 of 6 items passed, 1378 s
   PASS  mutants      2 of 2 items passed, 1438 s
   PASS  drc          3 of 3 items passed, 2981 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rovereto_ce: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of the run (also in ``runs/signoff.csv``, which ``--record`` wrote):

.. code-block:: text

   figures: bench_frame_cycles=54286 synth_cells=55757 die_area_um2=3.9812e+06 core_area_um2=3.8934e+06 cell_area_um2=1.1529e+06 wire_length_um=4.2008e+06 power_mw=74.863 period_ns=8.2672 setup_slack_ns=0.086347 hold_slack_ns=0.049495 timed_endpoints=33397 exceptions=16 excepted_endpoints=1484 max_delays_ns=8.2672

Worst paths, from the command's timing reports:

- Setup, func, slow corner with max RC: +0.0863 ns, ``u_corr_array.spine[1][17]`` to ``u_corr_array.g_lane[7].u_lane.half_ii[19]``, the path that missed by 0.038 ns before the ECO put a buf_8 beside its ``o21ai_1``.
- Hold: +0.0495 ns in shift mode at the fast corner; in func mode +0.2619 ns at fast and +0.7317 ns at slow (the first path of each report).

What the command leaves out, by its own notes: the SRAMs are black boxes in DRC and LVS (the kit's cells); DRC did not check density; power comes from activity without cell delays, so glitch power is left out; IR drop is static, with ideal supplies at the TopMetal1 pin shapes; equivalence and the RTL match hold with ``scan_en`` and ``test_mode`` at 0 and do not compare ``scan_out``, which the project's scan shift simulation covers; crossings are judged by structure, and Gray coding, pulse widths and data stability are left to the bench; the router's checker skips some LEF58_ENCLOSURE rules. Mutant survivors: 7, 17, 18 and 20 of all modules (crossing and reset-synchronizer faults that no port shows in the bench) and 96 and 97 of the control logic.

The project's own checks in the same ``make signoff``:

- ``make check-floorplan``: every floorplan and scan target passes (47 lines, on the stitched global placement).
- ``make check-constraints``: both SDC files read clean on the stitched design.
- ``make check-xcheck``: the four-state simulation passes on the RTL.
- ``make check-scan SCAN_ODB=build/flow/final.odb``: all nine chains shift on the final netlist (44 s).
- ``make measure``: soft-bit latency 3 cycles pin to pin; routed utilization 49.90%; clk_core register clock arrivals 2.415 to 3.387 ns at slow (mean 2.842, spread 0.972 ns against the plan's 1.0), clk_reg 0.964 to 1.079 ns (spread 0.115 ns), on the flow's nominal extraction.

The failing cases of these checks (``make check-floorplan-cases``, ``check-constraint-cases``, ``check-xcheck-cases``, ``check-scan-cases``, ``measure-cases``) were run in this session and each failed as it must; the first four also run in CI.
