First sign-off run
==================

``signoff run signoff/rovereto_ce.toml -j 8`` ran on the final database of ``d9bd61e`` (``runs/route_first.rst``), with parasitics extracted by the command itself. The run took over an hour, of which DRC with the extra rules was the last and longest part.

.. list-table::
   :header-rows: 1

   * - Group
     - Passed
     - Failed
   * - function
     - design, bench, coverage, mutants, gatesim
     -
   * - logic
     - size, structure, equiv, rtl, crossings
     -
   * - timing
     - parasitics, corners, constrained, exceptions, sdc
     - slack, electrical, clocks
   * - layout
     - placement, macros, grid, routing, power, ir
     - antenna
   * - decks
     - lvs
     - drc: see below

The misses, each with its row in ``signoff/pending``:

- slack: setup -0.780 ns at the slow corner with max RC, 50 endpoints, TNS -12.5 ns. The flow's own extraction read -0.383 ns, so the 12% of extra capacitance in the slow corner costs about 0.4 ns on these paths. The worst path is a lane product::

      u_corr_array.spine[3][4]$_DFF_P_/Q to u_corr_array.g_lane[14].u_lane.product_q[16]$_DFF_P_/D

  with 8.1 ns of logic, launched at 2.93 ns and captured at 2.58 ns behind the pipe gate.
- slack: hold -0.062 ns slow, -0.042 ns fast on scan-in paths between neighbouring lanes, 47 endpoints at fast.
- electrical: seven clock tree drivers with 16 sinks and ``array_active`` with 21, against the limit of 8. SRAM address and data inputs over the macros' 0.595 ns slew limit (worst 0.697 ns), and SRAM read data outputs over 64 fF (worst 84 fF).
- clocks: one clock pin at 163 ps in the typical corner, against 150.
- antenna: three nets, one of them the SRAM clock branch at ``u_tap_table.u_ram/A_CLK`` (ratio 595), the others at SRAM data inputs (285 and 222), against 200.

Next steps, in the order of their gain:

- Repair setup after routing against the slow corner's max RC, or with a setup margin of 0.4 ns at global route, and repair hold on routed parasitics with a larger margin.
- Limit the tree's branch fanout to 8 (``repair_clock_nets`` or a smaller cluster size at the gated roots), and run ``repair_design`` on the SRAM pins with the macros' own limits after the tree.
- A second antenna round on the routed database, with a diode at each SRAM input pin that the router reports.
