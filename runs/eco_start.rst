ECO start
=========

Both ECOs start from the routed base database that ``make`` builds at commit ``577dfa0`` (RTL ``0becc39``, the rebuilt clock tree of ``96268a8`` and the SRAM output repair of the ECO stage). ``f672605`` changes only the recorded figures. From then on the base's RTL and flow scripts stay as they are, and ECO work goes into new files (``eco/``, ``scripts/eco/``, the ECO make targets and sign-off configurations).

``make eco-survey`` read that database (``build/flow/final.odb``) and found, within 100 um of each site that the revisions change:

.. list-table::
   :header-rows: 1

   * - Site
     - Free sites (um2)
     - Clock leaves under 8 sinks
     - Nearest leaf
     - Scan chains passing (nearest flop)
   * - Threshold input (floor compare, 48 cells)
     - 7,235 (13,127)
     - 29
     - ``clknet_leaf_189_clk_core_regs``, 7 sinks, 10.0 um
     - 0 (2.0 um), 1 (28.3), 3 (68.0), 8 (76.3)
   * - Decision counter (``dec_count``, 9 cells)
     - 5,193 (9,422)
     - 24
     - ``clknet_1_0__leaf__38102_``, 5 sinks, 6.5 um
     - 0 (6.5 um), 1 (63.4)
   * - Tail-subtraction select (loads of ``u_sequencer.empty``, 8 cells)
     - 10,398 (18,866)
     - 23
     - ``clknet_3_1__leaf__38126_``, 6 sinks, 16.2 um
     - 1 (84.4 um), 2 (36.8), 3 (47.6)
   * - Status crossing (``u_cdc_status``, 57 cells)
     - 6,152 (11,162)
     - 49
     - see the report
     - 0 (6.4 um), 1 (12.8), 8 (3.5)

The leaves near the status crossing include the ``clk_reg`` leaves of ``u_cdc_status.u_image_gate`` with 7 sinks each, where a new register-side flop of ECO 2 can join. The full report lists every leaf and chain with its distance.
