Release 1.0
===========

Release 1.0 is the base, ECO 1 and ECO 2 rebuilt from a fresh clone in one run and signed off with the release bars, ECO 2's sign-off in a second run on the same build. We cloned the repository into an empty folder beside the locked limits, with an empty build folder, and ran::

    make -k -j3 signoff SIGNOFF_FLAGS=--release

The clone was made at ``3b3e244`` at 21:11 UTC. While the base was being built, a fault of the ECO stage was found on the ECO 2 database of the working tree (a diode that a repair route had added blocked the next round's repair), and its fix (``b782468``) came in before the ECO 1 stage started. ECO 2's recorded figures (``02cca0a``) came in before ECO 2's stage had finished and before its sign-off. Both times the clone was brought forward with ``git pull --ff-only``, and once more to ``ab2b361`` for ECO 2's second sign-off run (below). No stage read a file that changed after it ran, so every database and view is what ``ab2b361`` builds, and that is the release commit. It is not a single clean run at one commit, and we say so wherever the release is named.

Results
-------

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
   * - ECO 2, first run
     - SIGNOFF FAIL
     - 30, crossings failed
     - 17 of 17
     - +0.0774
     - +0.0266
     - 74.32
     - 60
   * - ECO 2, second run
     - SIGNOFF PASS
     - 31, with rebuilt, levels and faults not applicable
     - 17 of 17
     - +0.0774
     - +0.0266
     - 74.32
     - 60

ECO 2's first sign-off failed in the crossings check only::

    unlisted/func: 1 crossings with no [[crossing]] entry: eco2_u_cdc_status_hold_events_2__reg (clk_core)
    to eco2_status_events_2__reg (clk_reg)

The new starved event crosses from the core side to the register side in the status crossing's event word, beside the bits of the base, through the same gated load. The qualified entry of that crossing named only the base's registers, and the ECO's registers carry their own names in the database. ``ab2b361`` adds them to the entry, and we ran ECO 2's sign-off again on the same build with ``make signoff-eco2 SIGNOFF_FLAGS="--release -j 12"`` (the second ``-j`` gives the command 12 threads, since nothing else was running). The partial recording run on the working tree had not included crossings, which is why this was first seen here.

Each level's own checks ran after its sign-off in the same target:

.. list-table::
   :header-rows: 1

   * - Check
     - Base
     - ECO 1
     - ECO 2
   * - Floorplan and constraints (``make check-floorplan``, ``make check-constraints``)
     - all passed, both SDC files clean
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
     - MEASURE PASS: soft-bit latency 3 cycles, ``clk_core`` spread 0.787 ns, every register within 0.462 ns of the mean
     - MEASURE PASS, the same figures
     - MEASURE PASS, the same figures (every register within 0.461 ns of the mean)

Base and ECO 1 came out bit for bit as the databases of the working tree on which ECO 1's edit file and ECO 2's start were made (``final.v`` of equal hash), and so did ECO 2 as the database of its recorded figures. The flow repeats exactly at its pinned thread counts.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
   * - Synthesis, floorplan, scan swap, grid and placement
     - 7
   * - Clock tree
     - 6
   * - Global route
     - 3
   * - Detailed route
     - 15
   * - Extraction and the base's ECO round
     - 11
   * - Fill, final database, GDS and views
     - 5
   * - Base sign-off and own checks
     - 24
   * - ECO 1 stage (beside the base's sign-off)
     - 35
   * - ECO 1 sign-off and own checks
     - 34
   * - ECO 2 stage (beside ECO 1's sign-off)
     - 51
   * - ECO 2 sign-off and own checks
     - 39
   * - Whole run, to the end of ECO 2's first sign-off
     - 173
   * - ECO 2's second sign-off and own checks, at 12 threads
     - 22

With ``--release`` on a design of over 10,000 cells, DRC leaves out the kit's extra rules, so the base's sign-off took 22 minutes where the clean run at ``2aa8c9a`` had taken 61.

Afterwards, a ``make -n signoff`` in the clone, meant to list what was up to date, started the base's sign-off without ``--release``, because make runs a recipe line that calls ``$(MAKE)`` even with ``-n``. It was stopped after 46 minutes, unfinished, but it had emptied the base's report folder of the release run first. The base's figures above are those that the release run printed to its log before then, and the README and integration notes took them from its report before it was emptied.

Not checked
-----------

- DRC did not check density or the kit's extra rules, and the SRAMs are black boxes in DRC and LVS.
- The equivalence checks hold ``scan_en`` and ``test_mode`` at 0. The scan shift check covers shift mode, and capture mode has no constraints.
- Fill parasitics were not timed.
