Netlist patches of the functional ECOs
======================================

Each functional ECO changes the RTL, and the patched RTL is synthesized by the unchanged flow (``make eco1-synth``, ``make eco2-synth``). No tool works out what that change means for the routed database, so ``scripts/eco/patch.py`` computes the fewest netlist edits that make the netlist of the starting database implement the patched netlist. It writes them as an edit file, which the physical ECO stage applies (flow notes, Functional ECOs on the routed database). ECO 1 starts from the base's ``final.v`` and ECO 2 from ECO 1's.

The engine uses Python 3 with NumPy, Yosys to read both netlists into JSON, and the Z3 solver. Cell functions come from the kit's slow-corner Liberty, and the SRAM macros are black boxes.

Functional model
----------------

Both netlists are cut into combinational logic between free variables. A free variable has the same random values in both netlists when it has the same name.

.. list-table::
   :header-rows: 1

   * - Free variable
     - Matched by
   * - Input port
     - port name (``scan_en`` and ``test_mode`` are held at 0)
   * - Register output
     - instance name without Yosys' type suffix, else by function (below)
   * - SRAM output pin
     - instance and pin name
   * - Gated clock
     - never compared

Buffers, inverter pairs, delay cells and resized cells of the database need no special treatment, because they simulate to the same values. A scan flop computes its D input with ``SCE`` at 0. Each register gives four compare points, and every SRAM input pin and output port gives one.

.. list-table::
   :header-rows: 1

   * - Compare point
     - Function
   * - enable
     - AND of the enables of the clock gates above the register
   * - next
     - data where enabled, else the register's own state
   * - clear, preset
     - the asynchronous reset and set functions
   * - SRAM input, output port
     - the net's function (``scan_out`` is not compared)

Synthesis sometimes merges two registers of equal next state and keeps the other name. Such registers are paired by their enable and data values. A register whose next state reads its own output is paired by giving both candidates the same values and comparing again.

Method
------

- Both netlists are simulated bit-parallel on 16,384 patterns in 64-bit NumPy words. Half the words are uniform, a quarter lean to 0 and a quarter to 1, so that wide compares and counter end values are hit too.
- The compare points whose values differ are the first targets. The patched nets without a database twin in their fanin are the changed logic. Every other point that the changed logic reaches is proved equal with Z3, and each counterexample becomes a pattern of its own, until no such point is left.
- The fewest correction points are then searched as in SAT-based debugging ("Experimental Studies on SMT-based Debugging", sections 3.1 and 3.2). A candidate net of the database gets a free value, the patterns and counterexamples stand for the failure traces, and the net is a single-point correction when one choice of its value on every pattern makes every compare point in its fanout match. The values that it must take are looked up among the database and patched nets, alone, inverted, or combined with the old net by one two-input gate. Each correction is proved over its fanout before it is kept, and it is kept only when it costs fewer cells than patching its targets directly.
- The remaining targets are patched directly. The patched cone of each target is walked back, and the walk stops at any net whose values (or their complement, with an inverter) equal a database net's. The cells left are copied.
- The added logic is mapped again on its own by ABC for area and for the flow's default, and the smaller result is kept.
- Database cells whose outputs no longer reach anything are removed.
- The edited database is simulated on fresh patterns at every compare point, and every point that the edit reaches is proved with Z3. A counterexample starts the whole search again with it among the patterns.

Each new flop names as its reference an existing register of the same clock and the same enable, whose clock leaf it will share. Where no register has that enable, the flop takes a register on the plain clock and a hold mux. Scan pins are never rewired, so the scan chains keep their order.

Guard against false matches
---------------------------

Random patterns can make a rare difference look like a match. We guard against it with biased patterns, with the proof of every point that the changed logic reaches, and with the final proof of every point that the edit reaches. An edit file is written only when the final proof is unsatisfiable, so a time-out or an unknown result there fails the run. A time-out in the search for targets makes every point that the changed logic reaches a target, which costs cells but stays correct. Reused nets need no proof of their own, because the final proof covers every cone that contains them. A constant is the exception. A logic net that is constant in function passes every proof, yet a reset pin on it is logic that can glitch and that recovery timing sees, so a constant of the patched netlist always gets a tie cell, and a net that no pattern moves is only replaced by a database net that a tie cell drives. ECO 2's first edit file had put the new ``hold_events[2]`` register's reset on ``_08288_``, a NAND output that is constant 1 in function but built from logic.

Running
-------

``make eco1-patch`` writes ``eco/eco1/edits.tcl``, which is committed as generated, and ``build/eco1/patch/summary.txt`` (targets, corrections, cells added and removed by master, new registers with their references, reused nets and those over the fanout limit of 8, proofs and runtime). ``make eco2-patch`` does the same from ECO 1's database. The check ``make eco-patch-check`` runs in CI. It synthesizes two small designs with the kit, applies the engine's edit to the first in OpenROAD through plain edit procedures (``scripts/eco/edit_stub.tcl``), and proves the result equivalent to the second with Yosys' equivalence flow. It must also see the proof fail on a wrong edit and the engine refuse to patch from 64 patterns without refinement. The base design also holds a logic net that is always 1, which the proof cannot tell from a tie, so the check requires the reset pin of every new register without reset to be on a tie cell. It must see that rule fail when the reset is moved to the logic net.

Results
-------

.. list-table::
   :header-rows: 1

   * - Patch
     - Targets
     - Cells added
     - Cells removed
     - Pins rewired
     - Nets reused
     - Proved points
     - Runtime (s)
   * - ECO 1 on the base
     - 1,674
     - 47
     - 0
     - 2
     - 32
     - 1,674
     - 105
   * - ECO 2 on ECO 1's routed database
     - 4 and 4 new registers
     - 45
     - 19
     - 4
     - 45
     - 20
     - 162
   * - ECO 3 on the derivative's routed database
     - 4
     - 3, all taken by spare cells
     - 1, left in place
     - 4
     - 5
     - 6
     - 58

ECO 1 corrects a single net of the threshold input, which reaches all 32 slot clock gates and the count. Patching its targets directly would have cost 137 cells. The run records give the details (Netlist patches of ECO 1 and ECO 2).

Mapping onto spare cells
------------------------

A change after the base layers are made can use only the cells already placed. The compact derivative carries spare cells for that (implementation plan, Compact derivative), and ``scripts/eco/spare_map.py`` turns an edit file into one that adds no cell. It reads the edit file, the kit's slow Liberty and a cell list of the routed database (``scripts/eco/spare_cells.tcl``: every cell's centre, the pins of the spare and tie cells, each flop's clock port, and the loads and Metal2 and Metal3 segments of the nets in buffer trees).

- Each new gate is placed by the database cells that drive its inputs and take its output, or by the patch gates mapped before it.
- Its function, as a truth table over its inputs, is matched by the cheapest tree of spare gates, at most three, whose pins take the gate's inputs, a constant or a smaller tree. A free spare of the same function costs one cell. Otherwise the search finds compositions such as an OR as a multiplexer whose select and one data input take the same net, or a NAND of four inputs as an AND-OR-invert, a multiplexer and a second AND-OR-invert. A tree is used only if enough spares of each kind are free.
- The root of the tree takes the free spare of its kind nearest to the gate's place, and the rest of the tree the spares nearest to the root. The spare plan lists every chosen spare with its distance.
- An input net that lies in a buffer tree may be replaced by the tree's net whose Metal2 or Metal3 wire passes nearest to the spare, since every net of the tree carries the same value. This keeps a long branch off a weak driver far away, which the patch engine's net choice cannot see because it does not look at placement.
- A constant comes from the existing tie cell of its level nearest to its loads, with room under the fanout limit of 8. A spare pin that the tree leaves unused keeps its tie cell, and a tree that needs the other level moves it.
- A new register takes a free spare flop on the clock of its reference register. Its clock, scan input and scan enable stay, so the flop keeps its place in its chain, and its output net, which already feeds the next scan input, takes the register's loads.
- A cell that the patch removes stays placed. Its output is opened and its inputs stay on their nets.

The mapped file holds only ``eco_new_net``, ``eco_connect`` and ``eco_disconnect``. Before it is written, the mapper checks it: from each patch gate's output net it walks back through the spare cells that the file connects, to the gate's input nets (or their buffer-tree copies) and the tie nets, and compares the function with the gate's. A spare of another function fails this check.

``make spare-map-check`` runs in CI. It synthesizes the small designs of the netlist patch check, adds eight sets of the derivative's spare kinds with their tie cells, patches and maps the change, applies the mapped edit through ``scripts/eco/edit_stub.tcl``, and proves the result equivalent to the patched netlist with Yosys. It then swaps one mapped spare gate for a free spare of another function with the same pins, and requires both the mapper's check and the proof to fail. On its last run the small patch took 14 spare cells and added none.

Limits
------

- A difference that the changed logic does not reach and that random patterns miss is not found here. The sign-off equivalence check is the final judge.
- A changed output port, a register behind nested clock gates and a register that changes its clock stop the engine with a message, since neither revision needs them.
- A reused net may end above the fanout limit of 8. The summary lists those nets, and the physical stage moves the new pin to a leaf with room or adds a buffer.
- Net and cell choices do not look at placement.
- ``scan_en`` is held at 0 while patching, because the database's scan muxes are not in the patched synthesis, and it counts as a constant. New logic that read it directly would get a tie-low cell in its place. Neither revision reads it. ``test_mode`` stays free. With it held as well, ECO 2's first edit put two new registers' resets on the second stage of their reset synchronizers instead of the bypassed reset (``crossing_reg_rst_n`` and ``reg_rst_n``), equal only while ``test_mode`` is 0, and the scan shift check failed on chain 8, whose shifted data then reset them.
