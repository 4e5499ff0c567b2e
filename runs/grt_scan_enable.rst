Global route and the scan enable net
====================================

The first global route of a clock-tree database took 5 min 25 s and needed over 20 extra iterations of the router to clear its overflow. Its log named one net::

    [WARNING GRT-0281] Net net17474 has a large fanout of 7200 terminals.

This is ``scan_en`` behind its port buffer. The functional and the shift SDC both hold ``scan_en`` and ``test_mode`` by case analysis, so ``repair_design`` in placement never saw a slew, capacitance or fanout violation on them, and every scan flop and clock gate stayed on one ``sg13g2_buf_4``. Sign-off judges the kit's fanout limit of 8 on every net, and in shift mode the net would have switched far outside the library's slew range.

Fix
---

``cts.tcl`` now lifts the case analysis on both ports, runs ``repair_design`` and reads the SDC again, before the tree is built::

    [INFO RSZ-0034] Found 3 slew violations.
    [INFO RSZ-0035] Found 1 fanout violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0038] Inserted 1284 buffers in 4 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Largest net at global route (terminals)
     - 7,200
     - below 1,500
   * - Extra router iterations to clear overflow
     - over 20
     - 6
   * - Global route time
     - 5 min 25 s
     - 56 s
   * - Final overflow
     - 0
     - 0
   * - Wire length
     - 4.93 m
     - 5.01 m

Timing at global route
----------------------

Setup read -0.833 ns at the slow corner on global-route parasitics, against -0.176 ns after the tree, the same spine-to-lane paths as before. One round of ``repair_timing`` at global route (302 buffers, about 9 minutes) took it to -0.433 ns and TNS -6.9 ns, with hold met at both corners (+0.059 ns slow, +0.027 ns fast). Antenna repair put 118 diodes and 198 jumpers in, and ``check_antennas`` then found no violation. Metal2 and Metal3 carry 44% and 46% of their derated capacity, Metal4 and Metal5 11% and 16%.
