Releases
========

Release 1.3
-----------

Release 1.3 is one clean run of all six levels at commit ``9e221c3``. A fresh clone of the repository at that commit was made in an empty folder beside the specification's locked limits, so that the lock check compared them, and its build folder was linked to an empty folder. The run in it was::

    make -k -j4 signoff SIGNOFF_FLAGS=--release

It started at 00:12 UTC on 26 December 2026 and ended at 03:18 with exit code 0, after 186 minutes. No file of the clone was changed during the run, and nothing was run a second time. It rebuilt the five levels of release 1.2 and the low-power revision of the compact derivative, which it implemented anew in its patched copy beside the others, and judged each level with the sign-off command and the project's own scripts as soon as its database was built. The low-power revision's record rows come from its own first sign-off run with ``--record``, made before the ECO stage's antenna repair was made to repeat, and its own second run was finishing in the working tree at low priority while this run began (run record of the low-power revision). The commits after ``9e221c3`` change only the README, the run records and the documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Record
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - Base
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.0989
     - +0.0264
     - 74.29
   * - ECO 1
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0989
     - +0.0264
     - 74.31
   * - ECO 2
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0774
     - +0.0266
     - 74.32
   * - Compact derivative
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.1457
     - +0.0547
     - 74.65
   * - ECO 3 on the derivative
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.1024
     - +0.0547
     - 74.65
   * - Low-power revision
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.0953
     - +0.0461
     - 61.82 (clock 18.49)

Each level's own checks ran after its sign-off in the same target and passed: the floorplan and constraint checks of the base, the derivative and the low-power revision, the four-state run on each level's RTL (XCHECK PASS six times, the revision's with all four patches), the scan shift through every chain of each final netlist (SCAN PASS six times) and the measurement on each database (MEASURE PASS six times). The low-power revision's frozen check passed 4 of 4 items against the derivative's database of the same run (ports, pins, pin order, outline), and its goals 7 of 7: power 61.817 mW against at most 67.0, clock power 18.493 mW against at most 24.0, the workload of 2,186,022.994 ns pinned to the derivative's, and the frame figure of 54,286 cycles.

The SHA-256 hashes of each level's final netlist and DEF:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.v``
     - ``final.def``
   * - Base
     - ``1d4c13bc238059b13e2bbcdffc60f59ebf3ea5d272216ef8842df90580b26a42``
     - ``b59d2cfecacf406b60c620c2b25acdc9733089c10bb3c7f81855aa5c127b10cf``
   * - ECO 1
     - ``42440e7594371cb8d14faf634a1f91aae0b39cfaa23192df87cb9d981eee6095``
     - ``386e9dbab03a472861d820a0dae62623be7046faa413f151dd154e6a6b5b6e54``
   * - ECO 2
     - ``9b147a02e9f8289c5888d1c29f714af1ae0164db71f72d517bafa4c00b7b79c0``
     - ``77aab94e29addd123290ffde63751299aba9bbfc1922693cc6b249f7ac95577d``
   * - Compact derivative
     - ``4f0da076e784ace3ccb65049da2d4d9349aba18ad98a16c045dd77b5c4e0830e``
     - ``ac3c5880b31d1a26cbb4e8a79f1a7270992adcac52f18985495de1500056c08f``
   * - ECO 3 on the derivative
     - ``80af7e55244c45881ff52e2bdedfe9d0f2687c2a13c5a902c92641040f7bbc75``
     - ``5d7c07f73bb54b2dca8c89b4754ad202f069096a268f956ad02487666b293d56``
   * - Low-power revision
     - ``66be2c1ecb7df66041d5262f08bd1cc1ced910e493d3e2a40ecfe33541447214``
     - ``8623b3c310f854fecc480377ad0bd0d5e32ee87fb71bc3e8822f31324778ba4b``

The five levels of release 1.2 gave its hashes again, so the new revision's scripts and the ECO stage's repeated antenna round left them as they were. The low-power revision's hashes equal those of the database of its own second sign-off run in the working tree (run record of the low-power revision).

Release 1.2
-----------

Release 1.2 is one clean run of all five levels at commit ``ec60a74``. A fresh clone of the repository at that commit was made in an empty folder beside the specification's locked limits, so that the lock check compared them, and its build folder was linked to an empty folder. The run in it was::

    make -k -j4 signoff SIGNOFF_FLAGS=--release

It started at 19:05 UTC on 25 December 2026 and ended at 21:38 with exit code 0, after 153 minutes. No file of the clone was changed during the run, and nothing was run a second time. It rebuilt the base, ECO 1, ECO 2 and the compact derivative as release 1.1 did, and ECO 3 from the derivative's routed database with the metal-only stage, and judged each level with the sign-off command and the project's own scripts as soon as its database was built. The commits after ``ec60a74`` change only the README, the run records and the documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Record
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - Base
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.0989
     - +0.0264
     - 74.29
   * - ECO 1
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0989
     - +0.0264
     - 74.31
   * - ECO 2
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0774
     - +0.0266
     - 74.32
   * - Compact derivative
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.1457
     - +0.0547
     - 74.65
   * - ECO 3 on the derivative
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.1024
     - +0.0547
     - 74.65

Each level's own checks ran after its sign-off in the same target and passed: the floorplan and constraint checks of the base and of the derivative, the four-state run on each level's RTL (XCHECK PASS five times, ECO 3's with all three patches), the scan shift through every chain of each final netlist (SCAN PASS five times, ECO 3's against the derivative's chain lengths) and the measurement on each database (MEASURE PASS five times). ECO 3's frozen check passed 14 of 14 items against the derivative's database of the same run, and its goals 7 of 7: no cell added, removed, moved or resized, and the frame figure of 54,286 cycles. Its mask comparison in the same run listed Metal1, Via1, Metal2, Via2 and Metal3 as changed and every other layer as identical.

The SHA-256 hashes of each level's final netlist and DEF:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.v``
     - ``final.def``
   * - Base
     - ``1d4c13bc238059b13e2bbcdffc60f59ebf3ea5d272216ef8842df90580b26a42``
     - ``b59d2cfecacf406b60c620c2b25acdc9733089c10bb3c7f81855aa5c127b10cf``
   * - ECO 1
     - ``42440e7594371cb8d14faf634a1f91aae0b39cfaa23192df87cb9d981eee6095``
     - ``386e9dbab03a472861d820a0dae62623be7046faa413f151dd154e6a6b5b6e54``
   * - ECO 2
     - ``9b147a02e9f8289c5888d1c29f714af1ae0164db71f72d517bafa4c00b7b79c0``
     - ``77aab94e29addd123290ffde63751299aba9bbfc1922693cc6b249f7ac95577d``
   * - Compact derivative
     - ``4f0da076e784ace3ccb65049da2d4d9349aba18ad98a16c045dd77b5c4e0830e``
     - ``ac3c5880b31d1a26cbb4e8a79f1a7270992adcac52f18985495de1500056c08f``
   * - ECO 3 on the derivative
     - ``80af7e55244c45881ff52e2bdedfe9d0f2687c2a13c5a902c92641040f7bbc75``
     - ``5d7c07f73bb54b2dca8c89b4754ad202f069096a268f956ad02487666b293d56``

The four released levels' hashes are those of release 1.1, so ECO 3's scripts left them as they were. ECO 3's hashes equal those of its own sign-off run's database (run record of ECO 3).

Release 1.1
-----------

Release 1.1 is one clean run of all four levels at commit ``0084457``. A fresh clone of the repository at that commit was made in an empty folder beside the specification's locked limits, so that the lock check compared them, and its build folder was linked to an empty folder. The run in it was::

    make -k -j4 signoff SIGNOFF_FLAGS=--release

It started at 12:56 UTC on 25 December 2026 and ended at 15:36 with exit code 0, after 160 minutes. No file of the clone was changed during the run, and nothing was run a second time. It rebuilt the base from synthesis to GDS and views, ECO 1 and ECO 2 with the ECO stage, and the compact derivative from synthesis in its patched copy beside them, and judged each level with the sign-off command and the project's own scripts as soon as its database was built. The commits after ``0084457`` change only the README, the run records and the documents.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Record
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
   * - Base
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.0989
     - +0.0264
     - 74.29
   * - ECO 1
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0989
     - +0.0264
     - 74.31
   * - ECO 2
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0774
     - +0.0266
     - 74.32
   * - Compact derivative
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.1457
     - +0.0547
     - 74.65

Each level's own checks ran after its sign-off in the same target: the floorplan and constraint checks of the base and of the derivative at its own settings, the four-state run on each level's RTL (XCHECK PASS four times), the scan shift through every chain of each final netlist (SCAN PASS four times) and the measurement on each database (MEASURE PASS four times). The derivative's lock check compared its locked limits (3 of 3), and its goals held: the frame figure of 54,286 cycles and the die of 2,981,853.9 um2 against at most 3,050,000.

The SHA-256 hashes of each level's final netlist and DEF, for comparison with a later clean run:

.. list-table::
   :header-rows: 1

   * - Level
     - ``final.v``
     - ``final.def``
   * - Base
     - ``1d4c13bc238059b13e2bbcdffc60f59ebf3ea5d272216ef8842df90580b26a42``
     - ``b59d2cfecacf406b60c620c2b25acdc9733089c10bb3c7f81855aa5c127b10cf``
   * - ECO 1
     - ``42440e7594371cb8d14faf634a1f91aae0b39cfaa23192df87cb9d981eee6095``
     - ``386e9dbab03a472861d820a0dae62623be7046faa413f151dd154e6a6b5b6e54``
   * - ECO 2
     - ``9b147a02e9f8289c5888d1c29f714af1ae0164db71f72d517bafa4c00b7b79c0``
     - ``77aab94e29addd123290ffde63751299aba9bbfc1922693cc6b249f7ac95577d``
   * - Compact derivative
     - ``4f0da076e784ace3ccb65049da2d4d9349aba18ad98a16c045dd77b5c4e0830e``
     - ``ac3c5880b31d1a26cbb4e8a79f1a7270992adcac52f18985495de1500056c08f``

The base's, ECO 1's and ECO 2's hashes are those of release 1.0, and their GDS equal release 1.0's under KLayout's layout comparison, so the derivative's scripts left the three released levels as they were. The derivative's hashes and GDS equal those of its own sign-off run at the same commit (run record of the derivative).

Release 1.0
-----------

Release 1.0 is one clean run at commit ``a00324f``. A fresh clone of the repository at that commit was made in an empty folder beside the specification's locked limits, so that the lock check compared them, and its build folder was linked to an empty folder. The run in it was::

    make -k -j3 signoff SIGNOFF_FLAGS=--release

It started at 01:34 UTC on 25 December 2026 and ended at 04:20 with exit code 0, after 166 minutes. No file of the clone was changed during the run, and nothing was run a second time. It rebuilt the base from synthesis to GDS and views, then ECO 1 and ECO 2 with the ECO stage, and judged each level with the sign-off command and the project's own scripts as soon as its database was built. The commits after ``a00324f`` change only the README, the run records and the integration notes.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Record
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Cells added or moved
   * - Base
     - SIGNOFF PASS
     - 30, with frozen, rebuilt, levels and faults not applicable
     - 16 of 16
     - +0.0989
     - +0.0264
     - 74.29
     -
   * - ECO 1
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0989
     - +0.0264
     - 74.31
     - 52
   * - ECO 2
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0774
     - +0.0266
     - 74.32
     - 60

The base's lock check compared the specification's limits with the project's copy (2 of 2). Every level met its goals: the frame figure of 54,286 cycles at every level, the die of 3,981,194.6 um2, and 52 and 60 cells added or moved in ECO 1 and ECO 2 against the goal of at most 250.

Each level's own checks ran after its sign-off in the same target:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
     - ECO 2
   * - Floorplan and constraints (``make check-floorplan``, ``make check-constraints``)
     - all passed (utilization 45.82% at global placement), both SDC files clean
     - base's
     - base's
   * - Four-state run (``scripts/xcheck/run.sh``)
     - XCHECK PASS on the RTL
     - XCHECK PASS on the ECO 1 RTL
     - XCHECK PASS on the ECO 2 RTL (both patches)
   * - Scan shift through every chain of the final netlist
     - SCAN PASS, 9 chains (938, 938, 941, 934, 938, 938, 938, 937, 207)
     - SCAN PASS, 9 chains, same lengths
     - SCAN PASS, 9 chains (chain 0 940, chain 8 209)
   * - Measurement on the database (``scripts/measure/measure.tcl``)
     - MEASURE PASS: soft-bit latency 3 cycles, ``clk_core`` spread 0.787 ns, every register from 0.325 ns before to 0.462 ns after the mean, ``clk_reg`` spread 0.419 ns
     - MEASURE PASS, the same figures
     - MEASURE PASS, the same figures but every register from 0.326 ns before to 0.461 ns after the mean

Repeatability
^^^^^^^^^^^^^

The final netlist, DEF and GDS of every level are equal to those of the working tree from which ECO 1's edit file and ECO 2's start were made and on which the run records of both ECOs were written, and to those of the first release run (below): ``final.v`` and ``final.def`` of equal SHA-256 hash, the GDS equal under KLayout's layout comparison. Every figure of the ECO 1 and ECO 2 sign-off reports is equal to that of the first release run (below), except the simulation times. The flow repeats exactly at its pinned thread counts.

Time
^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis, floorplan, scan swap, grid and placement
     - 6
   * - Clock tree
     - 6
   * - Global route
     - 3
   * - Detailed route
     - 15
   * - Extraction and the base's ECO round
     - 12
   * - Fill, final database, GDS and views
     - 3
   * - Base sign-off and own checks
     - 23
   * - ECO 1 stage (beside the base's sign-off)
     - 35
   * - ECO 1 sign-off and own checks
     - 33
   * - ECO 2 stage (beside ECO 1's sign-off)
     - 50
   * - ECO 2 sign-off and own checks
     - 38
   * - Whole run
     - 166

With ``--release`` on a design of over 10,000 cells, DRC leaves out the kit's extra rules. They were run afterwards on ECO 2's GDS with the kit's own script (Kit deck on ECO 2's GDS, in the integration notes).

Sign-off summaries
^^^^^^^^^^^^^^^^^^

The summary lines of the three sign-off runs, taken from the run's log with ``grep -E '^(signoff 1|PASS|N/A|FAIL|SIGNOFF)'`` (notes and the lines of the stages that ran beside them left out, log folder removed)::

    signoff 1.6d: rovereto_ce (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  bench        16 of 16 items passed, 48 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  crossings    6 of 6 items passed, 123 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  placement    3 of 3 items passed, 128 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  parasitics   3 of 3 items passed, 183 s
    PASS  electrical   19 of 19 items passed, 185 s
    PASS  slack        39 of 39 items passed, 189 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  macros       15 of 15 items passed, 436 s
    PASS  constrained  19 of 19 items passed, 442 s
    PASS  clocks       16 of 16 items passed, 443 s
    PASS  exceptions   3 of 3 items passed, 443 s
    PASS  sdc          21 of 21 items passed, 452 s
    PASS  routing      6 of 6 items passed, 722 s
    PASS  lvs          12 of 12 items passed, 844 s
    PASS  drc          3 of 3 items passed, 895 s
    PASS  power        4 of 4 items passed, 948 s
    PASS  ir           2 of 2 items passed, 1074 s
    PASS  rtl          6 of 6 items passed, 1211 s
    PASS  mutants      2 of 2 items passed, 1232 s
    PASS  gatesim      24 of 24 items passed, 1259 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rovereto_ce: 30 passed; not applicable: frozen, rebuilt, levels, faults

    signoff 1.6d: rovereto_ce_eco1 (block, ihp-sg13g2)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 11 s
    PASS  structure    6 of 6 items passed, 29 s
    PASS  placement    3 of 3 items passed, 131 s
    PASS  grid         7 of 7 items passed, 149 s
    PASS  antenna      1 of 1 items passed, 170 s
    PASS  bench        15 of 15 items passed, 202 s
    PASS  parasitics   3 of 3 items passed, 209 s
    PASS  electrical   19 of 19 items passed, 211 s
    PASS  slack        39 of 39 items passed, 219 s
    PASS  equiv        6 of 6 items passed, 224 s
    PASS  corners      12 of 12 items passed, 224 s
    PASS  crossings    6 of 6 items passed, 253 s
    PASS  frozen       10 of 10 items passed, 327 s
    PASS  coverage     3 of 3 items passed, 327 s
    PASS  constrained  19 of 19 items passed, 373 s
    PASS  clocks       16 of 16 items passed, 373 s
    PASS  exceptions   3 of 3 items passed, 373 s
    PASS  sdc          21 of 21 items passed, 390 s
    PASS  power        4 of 4 items passed, 1039 s
    PASS  macros       15 of 15 items passed, 1091 s
    PASS  drc          3 of 3 items passed, 1113 s
    PASS  routing      6 of 6 items passed, 1214 s
    PASS  lvs          12 of 12 items passed, 1338 s
    PASS  ir           2 of 2 items passed, 1340 s
    PASS  gatesim      22 of 22 items passed, 1875 s
    PASS  mutants      2 of 2 items passed, 1891 s
    PASS  rtl          6 of 6 items passed, 1895 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rovereto_ce_eco1: 31 passed; not applicable: rebuilt, levels, faults

    signoff 1.6d: rovereto_ce_eco2 (block, ihp-sg13g2)
    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 113 s
    PASS  placement    3 of 3 items passed, 161 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  bench        16 of 16 items passed, 224 s
    PASS  antenna      1 of 1 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  parasitics   3 of 3 items passed, 277 s
    PASS  electrical   19 of 19 items passed, 278 s
    PASS  slack        39 of 39 items passed, 280 s
    PASS  corners      12 of 12 items passed, 281 s
    PASS  frozen       11 of 11 items passed, 331 s
    PASS  constrained  19 of 19 items passed, 501 s
    PASS  clocks       16 of 16 items passed, 501 s
    PASS  exceptions   3 of 3 items passed, 502 s
    PASS  sdc          21 of 21 items passed, 507 s
    PASS  routing      6 of 6 items passed, 655 s
    PASS  coverage     3 of 3 items passed, 939 s
    PASS  lvs          12 of 12 items passed, 982 s
    PASS  power        4 of 4 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 1232 s
    PASS  macros       15 of 15 items passed, 1238 s
    PASS  ir           2 of 2 items passed, 1385 s
    PASS  rtl          6 of 6 items passed, 2090 s
    PASS  gatesim      24 of 24 items passed, 2127 s
    PASS  mutants      2 of 2 items passed, 2174 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rovereto_ce_eco2: 31 passed; not applicable: rebuilt, levels, faults

First release run, at ab2b361
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An earlier run of the same command was not a single clean run at one commit. Its clone was made at ``3b3e244`` and brought forward three times with ``git pull --ff-only``: to ``b782468`` before the ECO stages started (a fix of the ECO stage: a diode that a repair route had added blocked the next round's repair), to ``02cca0a`` before ECO 2's sign-off (ECO 2's recorded figures) and to ``ab2b361`` for a second sign-off run of ECO 2. No stage read a file that changed after it ran.

In that run the base and ECO 1 ended in SIGNOFF PASS with the same figures as above. ECO 2's first sign-off failed in the crossings check only::

    unlisted/func: 1 crossings with no [[crossing]] entry: eco2_u_cdc_status_hold_events_2__reg (clk_core)
    to eco2_status_events_2__reg (clk_reg)

The new starved event crosses from the core side to the register side in the status crossing's event word, beside the bits of the base, through the same gated load. The qualified entry of that crossing named only the base's registers, and the ECO's registers carry their own names in the database. ``ab2b361`` adds them to the entry, and ECO 2's second sign-off on the same build, ``make signoff-eco2 SIGNOFF_FLAGS="--release -j 12"``, ended in SIGNOFF PASS, 31 passed, record 17 of 17. The partial recording run on the working tree had not included crossings, which is why this was first seen there. The run took 173 minutes to the end of ECO 2's first sign-off and 22 more for the second.

Afterwards, a ``make -n signoff`` in that clone, meant to list what was up to date, started the base's sign-off without ``--release``, because make runs a recipe line that calls ``$(MAKE)`` even with ``-n``. It was stopped unfinished after 46 minutes, but it had emptied the base's report folder first. The clean run above stands in for that run's base report.

Not checked
^^^^^^^^^^^

- The sign-off DRC did not check density and left out the kit's extra rules, and the SRAMs are black boxes in DRC and LVS. The kit's script was run on ECO 2's GDS afterwards, outside sign-off, for the integration notes: the GDS holds no metal or active fill and is under the density minimum on every layer, and the full rule set found only the SRAMs' own off-grid Metal1 pin shapes.
- The equivalence checks hold ``scan_en`` and ``test_mode`` at 0. The scan shift check covers shift mode, and capture mode has no constraints.
- Fill parasitics were not timed.
