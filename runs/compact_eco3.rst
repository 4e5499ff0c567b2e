ECO 3 on the compact derivative: the stop at E + 2 in metal only
================================================================

ECO 3 changes the compact derivative as released in release 1.1 so that a stop at E + 2 gives the outcome of a stop at E + 3 (interface note, ECO 3). It starts from the derivative's routed final database (``final.def`` SHA-256 ``ac3c5880…c08f``) and uses only the spare cells already placed there, so no cell is added, removed, moved or resized, and the filler stays. ``make compact-eco3`` rebuilds it from the committed edit and mapping files, and ``make compact-eco3-patch`` makes those again.

The change
----------

The RTL patch (``eco/eco3/rtl.patch``, over ECO 2's RTL) gates the sequencer's start on ``run`` in the cycle after the header end: the state machine leaves ``IDLE`` on ``launch && run``, and ``tail_start`` takes ``launch & run & ~abort``. ``launch`` itself, the settings copy and the count are unchanged, so ``DEC_COUNT`` still shows the count of a frame stopped at E + 2.

The bench patch (``eco/eco3/bench.patch``, over ECO 2's bench) changes ``stop_limit`` and ``stop_sweep`` only. On ECO 3's RTL every run of the bench passed (16 of 16 items, frame figure 54,286). Built against ECO 2's RTL, the two changed tests failed as they must: ``stop_limit`` with 8 failed checks (``STATUS`` 0008 after the stop at E + 2, a response 54,281 cycles after the header, ``KEPT`` and ``STRONGEST`` of the delivered frame, and ``LATE`` with ``STARVED`` at the next header), and ``stop_sweep`` with 6 at its E + 2 point, while its E + 1, E + 3 and E + 4 points passed.

Netlist patch
-------------

``scripts/eco/patch.py`` on the derivative's ``final.v`` and ECO 3's synthesis (``build/compact_eco3/patch/summary.txt``):

.. code-block:: text

   targets            4
   cells added        3
   cells removed      1
   pins rewired       4
   nets reused        5
   guard              unsat (SMT proof of 6 points that the edit reaches)
   runtime            58 s

The four targets are the next states of ``u_sequencer.state[0]``, ``u_sequencer.second``, ``tail_start`` and ``tail_empty``. The edit adds an ``a21oi``, a ``nor2b`` and an ``or2``, and its ``nor2`` ``_80393_`` loses every load.

Spare mapping
-------------

``scripts/eco/spare_map.py`` maps the three gates onto the sequencer's spare set 2 (``eco/eco3/spare_plan.txt``):

.. list-table::
   :header-rows: 1

   * - Patch gate
     - As
     - Spare cell
     - Distance (um)
   * - ``eco3_cell__34915`` (``a21oi_1``)
     - the same function
     - ``spare_sequencer_2_sg13g2_a21oi_2_0``
     - 6.2
   * - ``eco3_fix__00678`` (``nor2b_1``)
     - multiplexer, select on A, data 0 on A1
     - ``spare_sequencer_2_sg13g2_mux2_2_1``
     - 3.8
   * - ``eco3_fix__04499`` (``or2_1``)
     - multiplexer, select and A1 on the OR's first input, A0 on its second
     - ``spare_sequencer_2_sg13g2_mux2_2_0``
     - 36.0

The distance is from the spare to the centre of the cells that drive and take the gate's nets. The OR's second input is taken from ``net12761``, the buffered copy of the patch's ``_34431_`` whose wire passes 18.7 um from the gate's place, against 155.1 um for ``_34431_``, and it takes that net once, so that ``net12761`` ends at 8 loads, the kit's limit. ``_80393_`` stays placed with its output open and its inputs on their nets. The mapper's own check walked every mapped gate back to its inputs and found the spare cells' function equal to the patch's. 445 of the 448 spare cells stay free.

Route in metal only
-------------------

``scripts/eco/metal_run.sh`` applies the mapped edit to the start database and lists the changed nets. In a scratch session read from the patched DEF, every other net becomes a special net with its wires as special wires, so the router keeps them as they are. A net that only gained pins keeps its wire too: its new pins form a branch net whose other end is a pin laid over the old wire's Metal2 and Metal3 segments near them. The router then routes the changed nets and the branches on Metal1 to Metal3, and their wiring is spliced into the patched DEF, from which the final database is read.

The route method and the mapping's net choice were developed on this edit in eight runs. Each failure below was traced to its cause, and the next run carried the fix:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result
   * - Grown nets kept as plain wires
     - The router rerouted 18 of ``net14285``'s 69 segments, among them its Metal5 trunk, and left the new pins of two grown nets unconnected. Rejected.
   * - Branch to the nearest old pin
     - 9 shorts left, each between a net and its own branch, among them two Via1 cuts 55 nm apart on one pin, which merge into a cut of the wrong size. Rejected.
   * - Branch to a pin over the nearest old segment
     - One short between a net and its own branch. Spliced: Metal1, Via1, Metal2, Via2 and Metal3 changed, Via3 and up unchanged. Setup -0.415 ns at ``u_sequencer.state[0]/D`` (slow): the patch took the OR's input from ``_34431_``, an ``inv_1`` output on the path from ``run`` to ``state[0]``, and its branch of 214 um added 0.47 ns there.
   * - Inputs from the nearest buffered copy, by pins
     - The copy ``net12761`` was reached through a single short segment, and the branch shorted a neighbour on Metal3. The splice refused it.
   * - Pins over every segment within 20 um of the nearest, distance to segments of 1 um or more
     - No violation. Setup -0.061 ns: the A1 input was moved to ``run``, the register's own output, whose 57 um branch slowed the whole buffer tree below it by 0.13 ns.
   * - The tree's root never taken
     - No violation, setup +0.093 ns in the stage's extracted view. A sign-off run, stopped once its result was clear, had failed only its fanout items among the checks that had ended: the OR multiplexer took ``net12761`` on two pins, which left it at 9 loads.
   * - Inputs within the fanout limit, the OR with a constant 1
     - A sign-off run, stopped once its result was clear, had failed only two Metal2 spacing items of its routing check among the checks that had ended, where a 275 um branch from the nearest tie-high net with room passed the minimum-area patches of two held nets. The wire iterator that the route session reads the held wires with leaves those patches (RECT in the DEF) out, so the router could not see them.
   * - Patches held, constant 1 only from a tie-high net within 50 um
     - No violation, setup +0.102 ns in the stage's extracted view. Carried to sign-off.

The routed change (``build/compact_eco3/flow/reports/route_nets.rpt``):

.. code-block:: text

   net                                      kind       wire added (um)
   _00678_                                  rerouted              20.1
   _04499_                                  rerouted              56.6
   _34595_                                  grown                 41.1
   eco3_fix__04499_2                        new                   59.6
   eco3_fix__00678_2                        new                    4.2
   eco3_net__34915                          new                   48.9
   spare_sequencer_tie_13_net               rerouted              46.4
   spare_sequencer_tie_12_net               rerouted              43.5
   u_sequencer.launch                       grown                 80.0
   net12761                                 grown                 60.5
   net14285                                 grown                 99.2
   total                                                         560.2

In the last run the route session held 60,673 nets. Global routing took the 11 nets (seven changed nets and four branches) on Metal1 to Metal3 with 730 um of estimated wire and no overflow, and detailed routing ended with 560 um and no violation. Eleven nets were routed (three new, four grown by a branch, four routed again because they lost pins), and ``_35052_``, the output of ``_80393_``, went with its last pin. The router ended with no violation.

Masks
-----

``scripts/eco/mask_diff.py`` compares the two GDS files layer by layer: the placed cells and macros must be alike, and the top cell's own shapes and via cells are merged per layer and compared by XOR (``reports/masks.rpt``):

.. code-block:: text

      8/0   Metal1 NET,SPNET,PIN,LEFPIN,VIA  changed         2.112 um2 differ
     10/0   Metal2 NET,SPNET,PIN,LEFPIN,VIA  changed        29.234 um2 differ
     19/0   Via1 PIN                         changed         0.365 um2 differ
     29/0   Via2 PIN                         changed         2.094 um2 differ
     30/0   Metal3 NET,SPNET,PIN,LEFPIN,VIA  changed        84.401 um2 differ
   changed masks: Metal1 Metal2 Via1 Via2 Metal3

Every other layer of the 36 in the two files is the same, Via3, Metal4, Via4, Metal5, TopVia1 and TopMetal1 among them, so the change needs the five masks of Metal1 to Metal3 and their vias. The aim was met on the first route that completed, and no layer had to be widened.

Timing in the stage
-------------------

The stage times the start and the final database on their own extraction, with capacitance scaled as sign-off does (``reports/before_timing.rpt``, ``reports/after_timing.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.1 derivative
     - ECO 3
   * - Setup, slow
     - +0.146
     - +0.102
   * - Hold, slow
     - +0.144
     - +0.144
   * - Setup, fast
     - +2.815
     - +2.815
   * - Hold, fast
     - +0.055
     - +0.055

The new worst setup path is the one the change reaches: from ``run`` through its buffer tree, the frame-end logic and ``_80406_`` into ``spare_sequencer_2_sg13g2_mux2_2_1`` and ``u_sequencer.state[0]``'s D pin, where the spare multiplexer adds 0.233 ns at the slow corner. Before the change that path had +0.379 ns. No spare buffer or inverter was needed for timing.

Sign-off
--------

``signoff/rovereto_ce_compact_eco3.toml`` includes the derivative's locked limits unchanged, names the patched design and both modes as the derivative's configuration does, and holds ports, pins, pin order, outline, clock tree and base layers of the release 1.1 database, with Via3 to TopMetal2 as held layers. Its goals are no cell added, removed, moved or resized, and the frame figure of at most 54,286 cycles.

ECO 3's own run at ``ec60a74`` ran every check but ``drc`` with ``--record`` and passed 29 of them. A second run on the same database ran ``drc`` alone, with the kit's extra rules that a release leaves out at this size, and passed it (3 of 3 items, 34 minutes, density not checked, the SRAMs black boxes). ``frozen`` passed 14 of 14 items, and the goals 7 of 7 (0 cells added, removed, moved and resized). ``equiv`` and ``rtl`` proved the final netlist against ECO 3's resynthesized RTL, and ``routing`` found no open, short or spacing error. Against the derivative's release 1.1 figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivative
     - ECO 3
   * - Setup slack (ns)
     - +0.1457
     - +0.1024
   * - Hold slack (ns)
     - +0.0547
     - +0.0547
   * - Power (mW)
     - 74.65
     - 74.65
   * - IR drop
     - 0.207%
     - 0.207%
   * - Wire length (m)
     - 3.8101
     - 3.8105
   * - Vias
     - 438,605
     - 438,634
   * - Cell area (um2)
     - 1,094,519
     - 1,094,519
   * - Synthesized cells of the RTL
     - 55,696
     - 55,627
   * - Mutants caught, all and control
     - 96.7%, 90%
     - 96.7%, 95%

The worst setup path is the one that ECO 3 reaches, from ``run`` through its buffer tree and the frame-end logic into the spare multiplexer ``spare_sequencer_2_sg13g2_mux2_2_1`` (0.233 ns) and ``u_sequencer.state[0]`` (functional mode, slow corner). The worst hold path is the derivative's, ``frame_count[15]`` into ``u_cdc_status.hold_status[25]`` (fast corner, +0.0547 ns in both modes).

The own checks on the same database passed: the scan shift through every chain against the derivative's chain lengths (SCAN PASS, the spare flops included, used or not), the four-state run on the RTL with all three patches (XCHECK PASS), and the measurement at the derivative's targets (soft-bit latency 3 cycles, routed utilization 64.84%, ``clk_core`` spread 0.431 ns).

