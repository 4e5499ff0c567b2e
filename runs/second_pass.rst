Second pass to GDS
==================

The second pass took the RTL of ``0becc39`` (the lane registers its four real products apart) through every stage at 8 threads, and the flow scripts as they stood at each commit named below. It answers the first sign-off run (``signoff_first.rst``), whose misses were setup -0.780 ns, hold -0.062 ns, fanout on seven clock drivers and one data net, SRAM input slew and output load, one clock pin's slew and three antenna nets.

RTL change and its reason
-------------------------

The first sign-off run's worst path ran from a spine register through four partial products and a 20-bit carry chain into the lane's product register, 8.1 ns of logic. Each lane now registers the four real products (20 bits each) and sums them in the accumulator's adder. The bench passed its 16 items with the frame figure unchanged (54,286 cycles), and synthesis gave 47,294 cells without buffers and ties (45,735 before), 7,709 flops (7,109).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, TNS (ns, slow)
     - Hold WNS slow, fast (ns)
     - Other
   * - Placement, setup margin 0.3 ns
     - +0.252, 0
     - -0.533 (ideal clocks, not repaired)
     - 45.82% at global placement
   * - Tree, before repair
     - -0.548, -0.663
     - -0.903, -0.928
     - SRAM lead 0.990 ns before, 0.537 after 3 delay cells
   * - Tree, repaired
     - +0.017, 0
     - +0.187, +0.001
     - 121 rebuffer cells in chains removed, 6 scan-in delay cells
   * - Global route, before repair
     - -0.742, -13.660
     - -0.090, -0.005
     - 0 overflow, 5.37 m of wire; 483 SRAM input diodes
   * - Global route, repaired
     - +0.017, 0
     - +0.074, +0.052
     - 31 rebuffer cells removed, 0 antenna violations
   * - Detailed route
     -
     -
     - 0 router violations after 4 iterations, 2 antenna nets after one repair round
   * - ECO (route.odb), before
     - -0.499, -1.123
     - -0.027, -0.038
     - extracted, capacitance x1.12 (slow) and x0.88 (fast); 29 electrical violations
   * - ECO (scripts of ``3b31c2a``), after
     - -0.038, -0.041
     - +0.128, +0.049
     - 395 cells changed, 456 nets rerouted, 0 router violations, 0 antennas; 13 clock and 235 SRAM input buffers
   * - ECO with weak-driver buffers (``e3db0ed``), after
     - +0.086, 0
     - +0.128, +0.049
     - 399 cells changed, 459 nets rerouted, 0 router violations, 0 antennas; 4 weak-driver buffers
   * - Final database, the flow's nominal extraction
     - +0.348, 0
     - +0.123, +0.055
     - 1,942,621 um2 of cells and macros; 49.90% routed utilization

Each figure is from the stage's report in ``build/flow/reports`` (``place_timing.rpt``, ``cts_tree_timing.rpt``, ``cts_timing.rpt``, ``grt_timing.rpt``, ``grt_repaired_timing.rpt``, ``route.rpt``, ``eco_before_timing.rpt``, ``eco.rpt``, ``eco_after_timing.rpt``, ``final_timing.rpt``). Placement took 5 minutes, the tree 4, global route with repair 8, detailed route 15, an ECO round 15 to 20.

What the runs showed, and what followed
---------------------------------------

- Setup repair after the tree strung 50 ``rebuffer`` cells in one chain on a lane path, which took setup from +0.239 to -0.941 ns once placed. Chains of four or more are now removed after each setup repair (``5b212ec``).
- Hold repair left -0.248 ns on scan-in pins of lane registers whose scan source was a spine register: it declines to buffer a net whose driver feeds setup-critical logic. A delay cell before each such ``SCD`` pin cleared it (``5b212ec``).
- The ECO's first try stopped in the detailed route with 54 DRT-1010 errors (diagonal wire segments): OpenRCX had rewritten the routed wires of the session's database. The routed database is now extracted in a session of its own (``39aae00``).
- A sign-off run on the first ECO's GDS could not read the netlist: a clock buffer and its net had the same name (``89f6ff0``); it read setup -0.031 ns where the ECO's own timing read +0.002 ns, since sign-off scales only the capacitance, by 1.12 and 0.88 (``eb3569a``).
- With SRAM input buffers (235, beside every input farther than 150 um from its driver or over 0.45 ns), a regrouping of the SRAM clock pins behind two buf_4 left ``A_CLK`` at 0.66 ns and the read path at -0.148 ns; the pins now go behind buf_8 cells in groups no wider than 120 um (``eb3569a``).
- A sign-off run on that result (copied to ``build/snap2``) read setup -0.0277 ns on one endpoint, the same as the ECO's own -0.028 ns, and two SRAM clock drivers with 11 loads: the regrouping had given far antenna diodes buffers of their own (``3b31c2a``). The ECO now runs in two rounds, the second on the first's extraction (``9365f5f``).
- The whole sign-off run on the ECO of ``3b31c2a`` (commit ``440c4ca``, ``make signoff SIGNOFF_FLAGS=--record``) passed every check but setup at the slow corner, -0.038 ns on two lane endpoints (TNS -0.041 ns), besides the rows of the first run's pending list that no longer failed. Its DRC took 59 minutes and passed. On the worst path an ``o21ai_1``, which has no larger size in the kit, drove 104 fF across 500 um to its load buffer (1.24 ns), and the lane's gated clock arrived 0.6 ns before the spine's.
- A second ECO round on the first round's extraction reached only -0.031 ns (three gates resized) and stopped on a padding check around the readout's ECO room; it is not part of the flow (``440c4ca``).
- A buffer beside each weak driver of a long net on a path short of the setup margin (``e3db0ed``) put four buf_8 cells on lane product bits 18 and 19, and the ECO's own timing read +0.086 ns. That ECO was run in a clone of ``e3db0ed`` with the stage databases of this pass copied in up to the routed database; its build folder then replaced the main one, and the whole sign-off ran on it (``signoff_second.rst``).
- The main build folder had been partly rebuilt by the project's own checks after the first whole run (make saw newer settings); that partial rebuild was set aside and not used.
