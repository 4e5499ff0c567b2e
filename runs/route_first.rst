First detailed route
====================

The first detailed route ran on the repaired global route of ``d9bd61e`` (``runs/grt_scan_enable.rst``), on Metal2 to Metal5 with pin access on Metal1, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
   * - 0
     - 10,236
   * - 1
     - 2,216
   * - 2
     - 1,471
   * - 3
     - 6
   * - 4, 5 (guide tiles)
     - 4
   * - 6 (stubborn tiles)
     - 0

The router's first pass took 23 minutes. ``check_antennas`` then found 13 nets over the limit, the script inserted 14 diodes and 2 jumpers, and the second routing pass (150, 9, 8, 0 violations) took 7 minutes. Two nets remain, both into SRAM data inputs on Metal2::

    Net: net18084
      Pin:   u_rsp_bank2.u_ram/A_DIN[13] (RM_IHPSG13_1P_512x32_c2_bm_bist)
        Layer: Metal2
          Partial area ratio:    1.00
          Required ratio:    0.00 (Gate area)

The SRAM's LEF gives these pins a gate area but no partial ratio, so any wire on them counts as a violation until a diode is placed beside the pin.

The run's database was lost. The route script was edited while the run was in progress, and OpenROAD reads its script as it runs, so the last lines came out shifted::

    Error: route.tcl, 91 invalid command name "t_dir/route.rpt]"
    make: *** Deleting file 'build/flow/route.odb'

The database was written after the reports, so nothing was kept. The run was repeated from the same global route, with the single-pass antenna repair that the router asks for after a detailed route. It ended with no routing violation and three antenna violations, all on SRAM data inputs. The script now writes the database before it reports. A running stage script must not be edited.

Wire after the first pass: 3.90 m (Metal2 0.93 m, Metal3 1.57 m, Metal4 0.50 m, Metal5 0.90 m), 423,690 vias.
