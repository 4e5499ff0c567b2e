Runs
====

Each row is one run of the flow from the RTL named by its commit, at 8 threads. Timing is setup and hold WNS and setup TNS in ns at the slow corner (hold also at the fast corner), on the parasitics of the stage: estimated from placement for the tree, from the global route at global route, and extracted by OpenRCX after detailed routing. Area is the design area that OpenROAD reports, cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS, TNS
     - Hold WNS slow, fast
     - Overflow
     - DRC
     - Area (um2)
   * - ``d9bd61e`` placement
     - place
     - -0.110, -0.180
     - -0.584 (ideal clocks, not repaired)
     -
     -
     - 1,758,635
   * - ``d9bd61e`` tree
     - cts
     - -0.176, -0.673
     - +0.086, +0.039
     -
     -
     - 1,870,773
   * - ``d9bd61e`` global route, before repair
     - grt
     - -0.833, -26.353
     - -0.124, -0.059
     - 0
     -
     -
   * - ``d9bd61e`` global route, repaired
     - grt
     - -0.433, -6.883
     - +0.059, +0.027
     - 0
     -
     - 1,875,884
   * - ``d9bd61e`` detailed route, first
     - route (database lost, ``route_first.rst``)
     -
     -
     - 0
     - 0 router, 2 antenna
     -
   * - ``d9bd61e`` detailed route, repeated, fill
     - final, GDS, views
     - -0.383, -2.825 (OpenRCX)
     - -0.062, -0.041
     - 0
     - 0 router, 3 antenna
     - 1,875,960
   * - ``0becc39`` placement
     - place
     - +0.252, 0 (margin 0.3)
     - -0.533 (ideal clocks, not repaired)
     -
     -
     - 1,790,460
   * - ``0becc39`` tree
     - cts
     - +0.017, 0
     - +0.187, +0.001
     -
     -
     - 1,925,090
   * - ``0becc39`` global route, before repair
     - grt
     - -0.742, -13.660
     - -0.090, -0.005
     - 0
     -
     -
   * - ``0becc39`` global route, repaired
     - grt
     - +0.017, 0
     - +0.074, +0.052
     - 0
     - 0 antenna (router's check)
     - 1,937,243
   * - ``0becc39`` detailed route
     - route
     -
     -
     - 0
     - 0 router, 2 antenna
     -
   * - ``0becc39`` ECO, scripts of ``3b31c2a``
     - eco, final, GDS, views; whole sign-off (setup -0.038)
     - -0.038, -0.041 (extracted, capacitance x1.12)
     - +0.128, +0.049
     - 0
     - 0 router, 0 antenna
     - 1,942,719
   * - ``0becc39`` ECO with weak-driver buffers, scripts of ``e3db0ed``
     - eco, final, GDS, views; whole sign-off
     - +0.086, 0 (extracted, capacitance x1.12); +0.348 on the nominal extraction of the final database
     - +0.128, +0.049
     - 0
     - 0 router, 0 antenna
     - 1,942,621

Records:

- ``cts_sram_branch.rst``: the clock tree settings and the early SRAM branch.
- ``grt_scan_enable.rst``: the unbuffered scan enable net and its repair.
- ``route_first.rst``: the first detailed route and the antenna nets left on SRAM pins.
- ``signoff_first.rst``: the first whole sign-off run and its misses.
- ``second_pass.rst``: the second pass to GDS, with the ECO rounds and the sign-off runs on them.
- ``signoff_second.rst``: the whole sign-off run that passed, with its excerpts and figures (``signoff.csv``).

Stage times of the ``0becc39`` run, at 8 threads: synthesis 1 min, floorplan to grid 1 min, placement 5 min, clock tree and repair 4 min, global route with repair and antennas 8 min, detailed route 15 min, extraction 1 min, ECO 15 to 20 min, fill and final database 3 min, GDS 1 min, views 4 min; the whole sign-off run about 60 minutes, most of it DRC.

Stage times of the ``d9bd61e`` run, at 8 threads: synthesis 1.5 min, floorplan, scan and grid 0.5 min, placement 11 min, clock tree and repair 8 min, global route with repair and antennas 12 min (the route itself 1 min), detailed route 30 min (23 for the first pass, 7 for the pass after antenna repair), fill, final database and extraction 3 min, GDS 0.5 min, views 3 min.
