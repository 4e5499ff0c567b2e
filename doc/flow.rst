Rovereto-CE physical flow
=========================

The block is implemented flat, in one OpenROAD database, from a Yosys netlist. The floorplan follows the data flow of the implementation plan: samples enter on the west edge into the two header buffers, the cleaned header and the decisions leave the south strip northwards into the lane band, the capture chain carries the lane results to the readout end in the north-east, and the response banks in the north strip feed the response port in the north-west corner. The soft-bit bus crosses the die from west to east in a corridor of its own below the north strip.

Each stage is one Tcl script under ``flow/scripts`` that reads the database of the stage before it and writes its own into ``build/flow``. All sizes and margins live in ``flow/settings.tcl``, grouped by stage.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make synth``
     - ``synth.tcl`` (Yosys)
     - ``synth.v``, cell counts in ``reports/synth_cells.rpt``
   * - ``make floorplan``
     - ``floorplan.tcl``
     - ``floorplan.odb``: die, rows, tracks, macros, keep-outs, pins
   * - ``make scan``
     - ``scan_swap.tcl``
     - ``scan.odb``: every flop replaced by its scan twin
   * - ``make pdn``
     - ``pdn.tcl``
     - ``pdn.odb``: power grid, checked per net
   * - ``make place``
     - ``place.tcl``, ``scan_stitch.tcl``
     - ``global_place.odb`` (stitched), ``place.odb``, timing reports
   * - ``make route-estimate``
     - ``route_estimate.tcl``
     - global route of the placed design, for its overflow
   * - ``make check-constraints``
     - ``check_constraints.tcl``
     - both SDC files read on the stitched design
   * - ``make check-floorplan``
     - ``scripts/check_floorplan.tcl``
     - the floorplan and scan targets, on ``global_place.odb``
   * - ``make flow``
     -
     - all of the above except the route estimate

Synthesis
---------

The RTL is read with ``read_slang`` from the list in ``rtl/files.f`` and flattened. The SRAMs and the clock-gate cell are black boxes from the kit's Liberty. Before the flops are mapped, their cells are renamed after the nets they drive, so that every register keeps its RTL name in the netlist.

The RTL gates every register bank that can stop through ``ce_clock_gate``, which instantiates ``sg13g2_slgcp_1`` with ``scan_en`` on its test enable. Yosys ``clockgate`` then gates the remaining inferred enables that cover at least 8 flops, because the kit has no enable flop and each enabled bit would otherwise cost a multiplexer and a feedback path. Smaller groups keep the multiplexer, since the gate cell (30.8 um2) costs more than it saves. The test enable of every inferred gate is wired to ``scan_en`` in the netlist, like the RTL's own gates.

ABC maps for delay at the ``clk_core`` period (``flow/synth/abc.script``). The buffers that ABC inserts are removed again, and the placer's repair buffers the nets from the placed loads. Constants get a tie cell per pin, so that no tie net spans the die.

Die size
--------

The plan defines the starting utilization as the standard-cell area at global placement plus the macro area, over the core area, and sets it to 46%. Global placement sees the cells after the scan swap, and timing-driven placement buffers and resizes as it goes. We measured that growth at 4.8%, 9.0% and 7.4% of the cell area on three runs of successive RTL versions, so the floorplan allowed 7% for it. Until RTL freeze the core area was computed from the synthesized netlist; for the frozen netlist (``reports/floorplan.rpt`` of ``make floorplan``):

.. list-table::
   :header-rows: 1

   * - Term
     - Area (um2)
   * - Standard cells, ties included
     - 824,986
   * - Scan swap, 7,709 flops to their scan twins
     - 111,898
   * - Growth in global placement, 7% of the two above
     - 65,582
   * - Macros (7 of 512x32, 4 of 512x16, 1 of 64x64)
     - 789,766
   * - Core area at 46%
     - 3,893,385

The die is 3:2. The core is inset by 10.08 um (21 sites) on the west and east and by 11.34 um (3 rows) on the south and north, so the die height h solves (1.5 h - 20.16)(h - 22.68) = core area. Rounded to whole rows and sites, this gave:

- die 2,443.68 x 1,629.18 um (3,981,194.6 um2),
- core 2,423.52 x 1,606.50 um (5,049 sites by 425 rows), 3,893,384.9 um2,
- 46.03% expected and 45.82% measured at global placement.

At RTL freeze this outline was fixed in the settings (``fixed_die``), and the floorplan script now takes it from there instead of sizing the die. The floorplan it gives is the one it had computed.

Macros
------

Each macro is found by its master and by a pattern on its instance name, so the scripts do not depend on the wrappers' exact paths. The signal pins of every SRAM are on one long edge, which faces the logic that uses it.

.. list-table::
   :header-rows: 1

   * - Role
     - Instances
     - Orientation
     - Pins face
     - Place (x, y of the lower-left corner, um)
   * - Response banks
     - ``u_rsp_bank0`` to ``u_rsp_bank3``
     - R0
     - south
     - north strip, flush with the north-east corner: x 706.56 to 2,433.60, y 1,425.06 to 1,616.40
   * - Cleaned header
     - ``u_clean_buf``
     - MX
     - north
     - south strip, west end: 261.60, 11.34
   * - Decision banks
     - ``u_dec_bank0`` to ``u_dec_bank3``
     - MX
     - north
     - south strip, east of the cleaned header: x 698.40 to 1,705.60, y 11.34
   * - Header buffers
     - ``u_hdr_buf0``, ``u_hdr_buf1``
     - R90
     - east
     - west column: 10.08, 11.34 and 10.08, 487.62
   * - Sparse-tap table
     - ``u_tap_table``
     - R270
     - west
     - east edge: 2,368.80, 487.62

The strips are laid out from these rules:

- The north strip holds four 416.64 um banks and three channels of 20.16 um, 1,727 um in all. Placed against the north-east corner, it leaves 696 um of the north edge free in the north-west corner for the equalizer's ports and the response port logic.
- The south strip starts 60.48 um east of the west column, because the lower header buffer's pins face that gap and its capture registers sit there. It holds the cleaned-header buffer and the four decision banks, 1,444 um in all, and ends at x = 1,705.60, which leaves 728 um of the south edge for the register port.
- The header buffers are 60.48 um apart (rounded to rows), and the sample pins enter between them.
- The tap table's top lies 151.2 um below the north strip, so that the soft-bit outputs reach the east edge above it.

Keep-outs and corridor
^^^^^^^^^^^^^^^^^^^^^^

- Rows are cut 8 um around every macro, and row pieces shorter than 30 um are dropped, so no cell sits in a halo or in a channel that only a few cells would fill.
- The seven channels between neighbours in a strip carry a hard placement blockage. Cells there would choke the escape of the neighbouring pins.
- The soft-bit corridor is a band of plain rows 75.6 um high (20 rows), from the west edge to the east edge, directly below the north strip's halo (y 1,341.46 to 1,417.06). No macro lies under it. An inclusive region fences the bus registers and their clock gates (``u_softbit``, and the exit register named after ``sb_out_*``) into it, and other cells may share it. The placer then puts the entry register by the west pins, the exit register by the east pins and the middle register between them. A partial blockage was tried first, but the placers kept every cell out of it.
- The flops of the readout (``u_readout``), the decision port (``u_decision_in``) and the status crossing (``u_cdc_status``) are padded by 2 sites on each side, which keeps the density low beside them for the ECO cells. Every later legalization has to set the same padding.

Pins
^^^^

Pins lie on Metal2 and Metal4 along the north and south edges, and on Metal3 and Metal5 along the west and east edges, at least 0.84 um apart.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Span (um)
   * - ``smp_*``
     - west
     - 429.98 to 485.62, between the header buffers
   * - ``sb_in_*``
     - west
     - 1,267.86 to 1,423.06, at the corridor's west end
   * - ``sb_out_*``
     - east
     - 1,274.10 to 1,423.06, at the corridor's east end, above the tap table
   * - ``dec_*``, ``rsp_*``
     - north
     - 12.08 to 704.56, west of the north strip
   * - ``reg_*``, ``clk_*``, ``rst_*``, ``scan_*``, ``test_mode``
     - south
     - 1,707.60 to 2,431.60, east of the south strip

Power grid
----------

The grid uses Metal1, Metal5 and TopMetal1 only, and TopMetal2 stays empty. The block's supply pins are the TopMetal1 straps of the core grid.

.. list-table::
   :header-rows: 1

   * - Shapes
     - Layer
     - Width (um)
     - Pitch (um)
     - Connects to
   * - Standard-cell rails
     - Metal1
     - 0.44
     - rows
     - TopMetal1, by stacked vias
   * - Core straps, vertical, block pins
     - TopMetal1
     - 2.2
     - 75.6
     - rails, Metal5 macro straps
   * - Straps over the rotated macros, vertical
     - TopMetal1
     - 1.8
     - 8.0
     - rails, Metal4 bars of the rotated macros
   * - Straps over the upright macros, horizontal
     - Metal5
     - 2.0
     - 20.0
     - Metal4 bars, TopMetal1

The SRAMs' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) are Metal4 bars that run across the macro from its pin edge. On the nine upright macros they run north to south, so the horizontal Metal5 straps of a macro grid cross them, and the core's TopMetal1 straps pass over the macros and pick up the Metal5 straps.

On the three rotated macros the bars run east to west, parallel to Metal5, so only vertical TopMetal1 straps can reach them, through stacked vias. These straps are part of the core grid, with their own pitch over the west column and the east edge, because a macro grid clips its straps to the macro, and such straps would touch nothing else. In the core grid they run the full height and meet the rails above and below each rotated macro. A macro grid with vias only joins them to the bars. The narrowest supply band is the ``VDDARRAY!`` band of the 64x64 macro, 18.9 um wide, so a pitch of 8 um puts at least two straps of each net across every band.

The pdn stage fails unless every supply pin is on its net and ``check_power_grid`` passes for ``VDD`` and ``VSS``.

Scan
----

Every flop is replaced by its scan twin before the grid is built, because ``scan_replace`` crashes on this kit once the grid exists. Each twin's ``SCE`` joins ``scan_en`` at once, and its ``SCD`` holds the flop's own output until the stitch, so that timing stays fully constrained in between.

After global placement the flops are grouped by the clock port that their clock traces back to, through the clock gates. A flop whose output feeds only the D input of one other flop of its domain is kept directly ahead of that flop in the chain, so that a synchronizer's first stage feeds only its second stage and never ends a chain. These segments are ordered along a serpentine over 40 um bands of the core and cut into chains of nearly equal length. ``scan_out`` is tied low in the RTL, and the stitch replaces each tie by the chain's last flop.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[7:0]`` to ``scan_out[7:0]``
     - ``clk_core``
     - 861 to 865
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``clk_reg``
     - 207

Constraints
-----------

``flow/constraints/func.sdc`` and ``flow/constraints/shift.sdc`` hold one mode each and are arranged by clock and interface. Both bound the crossings between ``clk_reg`` and ``clk_core`` and the asynchronous resets with ``set_max_delay -ignore_clock_latency`` at one ``clk_core`` period (8.2672 ns) and remove only their hold checks. Port budgets count from the mean clock arrival at the port registers (``at_mean_arrival``), so after the clock tree is built the flow sets ``clock_tree_built`` to 1 and reads the SDC again.

In functional mode the scan ports get half a period (4.0 ns) each way. The tester holds them still, but the ``SCD`` setup and hold checks of the kit's scan flops hold in every mode, so the first and last flop of each chain stay timed without an exception. In shift mode the tester's budget is 10.0 ns outside the block on each side of the 40 ns cycle, for ``scan_in``, ``scan_out`` and ``scan_en``, and the functional ports keep their functional budgets.

Checks that stop the flow
-------------------------

- An SDC command whose object pattern matches nothing is an error, not a warning (``read_constraints`` in ``flow/scripts/common.tcl``).
- ``check_setup`` must report no unconstrained endpoint, unclocked register, missing clock or loop, before global placement and again after the stitch.
- A macro that is not fixed, lies outside the core, is off the manufacturing grid, is turned against its master's symmetry or overlaps another stops the floorplan and the placement.
- A macro role that finds a different number of instances than planned, or a strip that runs into another, stops the floorplan.
- A supply pin off its net, or a failed ``check_power_grid``, stops the pdn stage.
- A flop without a scan twin, or a flop clocked from a port that has no chain, stops the scan stages.

``make check-constraints`` reads both SDC files on the stitched design with the same two checks, and ``make check-constraint-cases`` fails unless both bad inputs in ``tests/cases`` are rejected: an SDC that names a port the block does not have, and one with clocks but no port budgets.

``scripts/check_floorplan.tcl`` then holds the stitched database and the settings to the targets: utilization 46% within 2 points, a 3:2 die, each macro role in the orientation whose pins face its planned side, the halos and channel blockages, the corridor with the soft-bit registers inside it, every signal pin on its planned edge and on Metal2 to Metal5, supply pins on TopMetal1 only, nothing on TopMetal2, and eight chains on ``clk_core`` and one on ``clk_reg`` that cover every scan flop. ``make check-floorplan-cases`` runs it on two bad inputs in ``tests/cases`` (the tap table turned R90, and the soft-bit outputs expected on the west edge) and fails unless the check rejects both.

Clock tree, routing and ECO
---------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Writes
   * - ``make cts``
     - ``cts.tcl``
     - ``cts.odb``: the tree, the SRAM branch and its lead, repaired setup and hold
   * - ``make grt``
     - ``route.tcl`` (global step)
     - ``grt.odb``: SRAM input diodes, global route, repair on its parasitics, antenna diodes
   * - ``make route``
     - ``route.tcl`` (detailed step)
     - ``route.odb``: detailed route, one antenna round
   * - ``make eco``
     - ``extract.tcl``, ``eco.tcl``
     - ``route.spef``, ``eco.odb``: repair on extracted parasitics, incremental route
   * - ``make finish``, ``make gds``
     - ``finish.tcl``, ``gds.py``
     - filler cells, ``final.odb``, DEF, netlist, SPEF; the GDS stream
   * - ``make views``
     - ``views.tcl``
     - LEF, Liberty at slow, typical and fast (one corner a session), netlist, SPEF, SDC of each mode

The tree is built with clusters of 8 and buffers every 200 um. The SRAM clock pins go on a branch of their own, moved ahead of the tree to the clock port, with delay cells until they lead the registers' mean arrival by 0.5 ns at the slow corner. Clock nets that still carry more than 8 loads are regrouped behind buffers of their own. The SDC is then read again with ``clock_tree_built`` set, so that the port budgets count from the measured mean arrival, and setup (with a margin of 0.3 ns, for the slow corner's maximum RC at sign-off) and hold (margin 0.1 ns) are repaired at both corners.

Two tool behaviours are worked around in every repair stage (``flow/scripts/repair.tcl``, ``flow/scripts/common.tcl``):

- Setup repair strings chains of ``rebuffer`` cells on some paths, 50 on one lane path after the tree. Chains of four or more are removed again and a sizing-only pass follows.
- Hold repair declines to buffer a scan-in net whose driver also feeds setup-critical logic, such as a spine register of the correlator. A delay cell goes in right before each such ``SCD`` pin instead.

Before global routing a diode is placed beside each SRAM input that logic drives, since the macros' abstracts carry no antenna areas. Global routing uses adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above and must end without overflow; ``repair_design`` (15% slew and 20% load margins), setup and hold repair and the antenna repair follow on its parasitics.

The ECO stage starts from the routed database. It is extracted in a session of its own, because OpenRCX rewrites the routed wires of the database that it reads, and the router then rejects them (DRT-1010). The SPEF's capacitances are scaled to the sign-off corners, by 1.12 for the slow corner's maximum RC and 0.88 for the fast corner's minimum RC, as sign-off takes them (``flow/scripts/scale_spef.py``). On that timing the stage puts far clock pins and far or slow SRAM inputs behind buffers of their own, runs ``repair_design`` and setup repair, puts a buffer beside each weak driver (over 0.8 ns of slew) of a long net on a path short of the setup margin, runs hold repair, locks every cell it did not change while the new ones are legalized, removes the wires of each net whose pins changed or moved, and routes those again incrementally, with up to three more antenna rounds while the router reports any (one was enough until the low-power revision left one net after it). Nets that share a name with a cell, which ``insert_buffer`` can create, are renamed before the database is written. A second round on the first round's extraction was tried once and is not part of the flow (run record, Second pass to GDS).

Functional ECOs on the routed database
--------------------------------------

A functional ECO is applied to the routed database of the revision before it: ECO 1 to the base's ``final.odb`` and ECO 2 to ECO 1's. The netlist patch of a revision comes as an edit file, which is Tcl that calls only the procedures below. ``make eco1`` and ``make eco2`` (``scripts/eco/run.sh``) apply it and write the database, DEF, netlist, SPEF, GDS and views into ``build/ecoN/flow``. The base's scripts are sourced or run as they are.

.. list-table::
   :header-rows: 1

   * - Procedure
     - Effect
   * - ``eco_new_net NAME``
     - a new net
   * - ``eco_new_cell NAME MASTER``
     - a new combinational cell, placed by the stage
   * - ``eco_new_register NAME MASTER REFREG``
     - a new flop, clocked like the existing register ``REFREG`` (same clock, same gate)
   * - ``eco_connect INST PIN NET``
     - connects the pin, after disconnecting it
   * - ``eco_disconnect INST PIN``
     - disconnects the pin
   * - ``eco_remove_cell NAME``
     - removes the cell

New names begin with the revision's name (``eco1_``, ``eco2_``). The stage then does the following, and stops on the first failure:

- Each new flop is created as its scan twin. Its scan enable comes from its reference register's net, and a reset pin that the edit leaves open gets a tie cell of its own, as synthesis ties every flop without reset.
- The fillers are removed. Each new cell is put at the centre of the cells and ports on its nets and legalized with every other cell locked, so no start cell moves. The padding beside the readout, the decision port and the status crossing is not set here, because that room was kept for these cells.
- A new pin on a buffered net at the fanout limit moves to the nearest leaf of the same tree with room (a scan enable leaf, for instance). On a net without such a tree a buffer takes the new loads, and the nearest existing loads as well when the buffer's own input would otherwise leave the net over the limit. Every net that the edit changed must end at 8 loads or fewer.
- Each new flop hangs on the nearest clock leaf of its reference register's tree that has fewer than 8 loads, so it shares the clock, the gate and the arrival of its neighbours. It joins the scan chain of its clock domain that passes nearest, just ahead of that chain's nearest flop. A register that the edit removes leaves its chain closed, because whatever its output fed on the chain takes its scan input instead. The new chain lengths go to ``reports/scan_chains.rpt``, and ``make eco1-scan`` shifts every chain against them.
- The nets whose pins changed lose their wires and are routed again incrementally on the flow's layers, with up to three antenna repair rounds if the router's check finds any.
- The database is extracted in a session of its own and timed at both corners, with the capacitance scaled as in the base's ECO stage. Paths through a touched net, or from and to a register of a touched clock leaf, are held to the ECO margins (0.10 ns setup, 0.05 ns hold). A touched net whose driver's slew exceeds 0.8 ns at the slow corner (a new gate between far ends of the change, for instance) first gets a strong buffer beside the driver, as in the base's ECO stage, and the rest of that round is then timed on placement estimates, since the extracted parasitics of the buffered net still load the driver with the whole wire. ``repair_design`` and setup repair run with every other cell and net held, so that it can only resize new cells and buffer touched nets. The kit has a single size of many complex gates, so a touched path can stay short after that. A logic cell of the start on such a path is then sized up in place, where the larger cell fits into free sites at its own origin, and the size is kept if the endpoint gains and the design's worst setup slack does not lose. Hold repair over the whole design stops on held nets (RSZ-3009), so a touched endpoint short of the hold margin gets a delay cell right before it instead, as the flow does for scan inputs. A repair route with antenna violations gets up to three antenna repair rounds, as the first route does, and the diodes count among the new cells of the next round, so that its repair can still buffer their nets. Two rounds may repair and a third only reports.
- After the fill the final database is compared with the start. Every start cell must keep its place and orientation, only logic cells may change size, the ports, pin shapes and outline must stay, no new cell may sit on a clock net except as a flop's clock pin, and at most 250 cells may be added or moved.
- ``flow/scripts/views.tcl`` writes the views in a folder of its own in which ``build/flow`` is the revision's folder.

``make eco-survey`` reports, on a routed database, the free sites within 100 um of the four ECO sites (the floor compare of the threshold stage, the decision counter, the tail-subtraction select and the status crossing), the clock leaves of both clocks near them with fewer than 8 loads, and the scan chains that pass within 100 um. ``make eco-cases`` runs three bad inputs that must stop the stage, each with its own message: a new name without the prefix, a flop whose reference is a gate, and the trial edit against a budget of 3 cells. The trial of the stage is in the run record ECO stage trial.

Metal-only ECOs on the derivative
---------------------------------

A change of the compact derivative after its base layers are made may use only the spare cells already placed, and should need as few masks as possible. ``make compact-eco3`` (``scripts/eco/metal_run.sh``) applies ECO 3's mapped edit (Netlist patches of the functional ECOs, Mapping onto spare cells) to the derivative's routed ``final.odb`` and writes the database, DEF, netlist, SPEF, GDS, mask report and views into ``build/compact_eco3/flow``. It runs these steps, and stops on the first failure:

- The edit is applied with ``eco_new_net``, ``eco_connect`` and ``eco_disconnect`` alone. The other procedures stop the stage, and so does any change of a cell's master, place, orientation or placement status. Each net whose pins changed is listed: new, grown (pins gained, none lost) or rerouted (pins lost). A net left without pins is removed. The patched database is written as DEF.
- A scratch session reads that DEF. Every net that did not change becomes a special net whose shapes are special wires of the same shapes, among them the minimum-area patches that the wire iterator leaves out, which are read from the DEF. The router then takes them as fixed and routes nothing else. A rerouted net loses its wire. A grown net keeps its wire as special shapes too, and its new pins form a branch net whose other end is a block pin laid over the net's Metal2 and Metal3 segments of 1 um or more within 20 um of the nearest one, taken out of the held shapes for this session.
- The changed nets and branches are routed globally and in detail on Metal1 to Metal3 only (``set_routing_layers``). Each branch pin overlaps the held wire where a segment meets the next shape, which the router reports as a short of the two nets. Those shorts vanish in the final layout, where branch and net are one net, so the splice accepts only violations between a net and its own branch.
- The changed nets' routes are spliced into the patched DEF, a grown net with its branch's route appended to its own, and the final database is read from that DEF. The final database must have every cell of the start, filler included, in the same place with the same master, and the same ports, pin shapes and outline.
- Extraction, timing at both corners with the paths through the changed nets, GDS, and the views follow as in the revisions' stage. No repair runs. Timing closes by the mapping's choices alone, or the stage is repeated with a different mapping.
- ``scripts/eco/mask_diff.py`` compares the GDS with the derivative's layer by layer: the placed cells and macros must be alike, and the top cell's own shapes and via cells are merged per layer and compared by XOR. The changed layers make the ECO's mask list.

The route of ECO 3 took 2 to 4 minutes at 8 threads, and the mask comparison 9 minutes.

Compact derivative
------------------

The compact derivative, level ``rovereto_ce_compact``, runs this flow on the released revision's RTL with settings of its own (plan, Compact derivative). ``make compact-src`` copies ``build/eco2/src``, the frozen sources with both ECO patches applied, to ``build/compact/src`` and writes its design description to ``build/compact/design.json``. Only files whose content changed are replaced, so make's timestamps in the copy hold. Every other target runs the copy's own Makefile with ``FLOW_VARIANT=compact``, so synthesis starts from the patched RTL and every stage writes into ``build/compact/src/build/flow``.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs in the copy
   * - ``make compact-synth``
     - synthesis
   * - ``make compact-place``
     - through placement
   * - ``make compact-grt``
     - through the clock tree and global route, where an outline is judged
   * - ``make compact``
     - through the views
   * - ``make signoff-compact``
     - the sign-off command with ``signoff/rovereto_ce_compact.toml``, the floorplan and constraint checks, the scan shift on ``final.odb``, the four-state run on the patched RTL and the measurement, each run even when one before it fails
   * - ``make compact-bench``, ``make compact-early``
     - the lock, design and bench checks, and the early sign-off on the synthesized netlist, both in CI

With ``FLOW_VARIANT`` set, ``flow/settings.tcl`` sources ``flow/variants/compact.tcl`` after its own settings, and ``scripts/check_floorplan.tcl`` and ``scripts/measure/measure.tcl`` source ``flow/variants/compact_targets.tcl`` after their targets (60% at global placement, at most 70% routed). Without it nothing more is read, and every new step below waits for a setting that only the variant makes, so the base builds as before. The variant sets:

- ``target_utilization`` 0.60 and ``fixed_die`` 2114.88 x 1409.94 um, the outline that the floorplan sized once from the derivative's netlist as it did for the base before RTL freeze (Die size),
- ``tie_share_fanout`` 8, so that after global placement ``share_ties`` (``flow/scripts/common.tcl``) puts the loads of each tie kind behind one tie cell per group of at most 8, grouped by location,
- ``spare_kinds``, ``spare_groups`` and ``spare_high_pins``, so that ``place_spares`` then places the spare sets among each unit's cells and writes ``reports/spare_cells.rpt``, before the scan stitch takes the spare scan flops into the chains,
- ``place_density`` 0.65 and ``eco_room_sites`` 0.

The floorplan counts the tie saving and the spare cells in its area estimate, and its report gives both on lines of their own. The floorplan check then holds the placed design to 60% within 2 points and checks that no tie cell drives more than 8 loads, that the planned number of spare cells is there, that each of their inputs is tied, on its clock or on the scan path, and that every output is open except a spare flop's ``Q`` on its chain. Two cases (``make compact-floorplan-cases``) must make the tie and the spare lines fail.

Low-power revision
------------------

The low-power revision runs in its own patched copy (``build/compact_lp/src``, ``make compact-lp``) with ``FLOW_VARIANT=compact_lp``, whose settings (``flow/variants/compact_lp.tcl``) are the derivative's with two more. The clock tree builder is given ``sg13g2_buf_4`` for its cluster buffers and ``sg13g2_buf_8`` for its trunk (``cts_sink_buffer`` and ``cts_tree_buffer``, which ``flow/scripts/cts.tcl`` passes on as ``-sink_clustering_buffer`` and ``-tree_buf`` only where a level sets them), while the root stays ``sg13g2_buf_16``. The fanout limit of 8, the cluster size and the buffer distance are the derivative's. The flow's own power report (``make compact-lp-power POWER_STAGE=place``, ``cts``, ``grt`` or ``final``) reads a stage's database at the typical corner with the workload's activity from the derivative's sign-off run, for comparing attempts before routing (run record of the low-power revision).

Results at placement
--------------------

The figures below come from ``make flow`` and ``make route-estimate`` on the RTL of ``d9bd61e``, before RTL freeze. Those of the frozen RTL, through every stage, are in the run record Second pass to GDS. Timing is for functional mode at the slow corner (1.08 V, 125 C) with the SRAMs' slow Liberty, 5% derates, ideal clocks and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
     - Target
   * - Cells after synthesis, without buffers and ties
     - 45,735 (53,622 with 7,866 ties and 9 pass buffers; ABC had inserted 49,174 buffers)
     -
   * - Flops, clock gates
     - 7,109, 90 (60 from the RTL, 30 inferred over 644 flops)
     -
   * - Utilization at global placement
     - 46.32%
     - 46% within 2 points
   * - Setup WNS, TNS after placement repair
     - -0.180 ns, -0.180 ns (one endpoint)
     - WNS no worse than -0.41 ns
   * - Hold WNS (ideal clocks, not yet repaired)
     - -0.439 ns
     - repaired after the clock tree
   * - Global route overflow
     - 0, after 26 extra iterations of the router; 4.66 m of wire, Metal2 and Metal3 at 44% of their capacity
     - 0
   * - Setup WNS, TNS on global-route parasitics, no further repair
     - -0.707 ns, -10.678 ns
     - repaired after the clock tree

The worst setup paths run from the window symbol registers and the broadcast spine registers of the lane array (``u_corr_array``) through a lane's complex multiplier into its product register. They are 30 to 40 gates deep with short wires, so logic depth and not distance sets them. The one failing endpoint also has a weak driver on a 79 fF net, with a 1.03 ns slew, that repair left in place. The global route used adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5.

Open at that point, and settled since:

- Static IR drop is judged at sign-off, which passes it on the frozen design.
- Hold is repaired after the clock tree and again in the ECO stage, and the port budgets are read against the measured mean clock arrival after the tree.
- The 64x64 Liberty in the platform folder gives ``A_DOUT`` a max_capacitance of 6.4e-14 pF. The flow reads the kit's copy, whose value is 0.064 pF; sign-off's electrical check read the SRAM outputs against 64 fF.
- The outline is fixed at RTL freeze (Die size above).

ECO start
---------

Both ECOs start from the routed base database that ``make`` builds at commit ``577dfa0``: the RTL of ``0becc39`` with the clock tree rebuilt at ``96268a8`` and the SRAM output repair of the ECO stage. The base's RTL and flow scripts stay as they are from then on, so that ``make`` rebuilds that database, and ECO work goes into new files. The run record ECO start gives the free sites, clock leaves and scan chains around the changed logic.
