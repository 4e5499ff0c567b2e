Compact derivative: where the power goes
========================================

The compact derivative draws 74.65 mW at the typical corner over the sign-off workload, and 40.5% of it (30.24 mW) is spent in the ``clk_core`` and ``clk_reg`` trees. This record breaks that figure down by unit, tree level, cell, clock gate and register before any power fix is made. It changes nothing in the design.

Every figure comes from the sign-off's power run of the derivative's released database at the typical corner (1.20 V, 25 C), over the workload of 2,186,022.994 ns (264,421 ``clk_core`` cycles). That run's report lists ``final.odb`` with SHA-256 ``a2b96acb…``, the database read here, whose ``final.def`` (``ac3c5880…c08f``) is the derivative of release 1.2. The per-instance power, the per-pin activity and the group figures are the run's own. The tree, gate and register structure was read from the same database, and the only new figures are the estimates in the last section.

The tables were made by these two commands, which ``make compact-power-analysis`` runs:

.. code-block:: text

   POWER_ODB=build/compact/src/build/flow/final.odb POWER_SPEF=build/compact/src/build/flow/final.spef \
       POWER_DUMP_DIR=build/compact_power/dump openroad -no_init -exit -threads 2 scripts/power/tree_dump.tcl
   python3 scripts/power/analysis.py --dump build/compact_power/dump \
       --instances build/signoff/rovereto_ce_compact/power/instances.tsv \
       --activity build/signoff/rovereto_ce_compact/activity/activity.tcl \
       --report build/signoff/rovereto_ce_compact/report.json \
       --liberty $FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

The dump walks each clock from its port through buffers, inverters, delay cells and clock gates, and writes the level, fanout, routed output wire and load of every tree cell. The analysis joins this with the power and activity files and stops on any missing file, line it cannot read, or join with more than 0.1% of its rows unmatched. On this database every join matched all of its rows:

.. code-block:: text

   instances.tsv total 74.6499 mW
   join power rows to database cells: 160541 rows, 0 unmatched (at most 160)
   join tree input pins to activity: 2623 rows, 0 unmatched (at most 2)
   join register clock and Q pins to activity: 7777 rows, 0 unmatched (at most 7)
   routed signal wire: 3810107 um
   clock tree total 30.240 mW, sign-off clock group 30.240 mW

The routed wire summed from the database's wires equals the sign-off's 3,810,107 um, and the tree cells found by the walk add up to the sign-off's clock group.

Sign-off groups
---------------

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Total
     - 74.65
   * - Internal
     - 51.77
   * - Switching
     - 22.86
   * - Leakage
     - 0.018
   * - Clock
     - 30.24
   * - Sequential
     - 26.14
   * - Combinational
     - 15.55
   * - Macro
     - 2.72

By unit
-------

Registers and macros carry their unit's prefix. Synthesis flattened the design and left most combinational cells without one (39,468 cells named ``_N_``), and the flow's buffers and hold cells have none either. Each such cell is put in the unit of the nearest named cell that it feeds, or failing that the unit that drives it. Scan, reset and clock pins, and nets with more than 64 loads, are not followed. The attributed column is therefore an estimate, and the named column is exact.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Named (mW)
     - Attributed (mW)
     - Total (mW)
     - Share
   * - Clock tree
     - 2,623
     - 30.240
     - 0
     - 30.240
     - 40.5%
   * - ``u_corr_array``
     - 37,124
     - 15.739
     - 12.974
     - 28.713
     - 38.5%
   * - ``u_softbit``
     - 744
     - 1.864
     - 3.421
     - 5.285
     - 7.1%
   * - ``u_clean_buf`` (with its SRAM)
     - 271
     - 2.299
     - 0.220
     - 2.519
     - 3.4%
   * - ``u_readout``
     - 5,653
     - 1.984
     - 0.135
     - 2.118
     - 2.8%
   * - ``u_tail_conv``
     - 516
     - 0.944
     - 0.002
     - 0.946
     - 1.3%
   * - ``u_threshold``
     - 5,624
     - 0.667
     - 0.192
     - 0.859
     - 1.2%
   * - ``u_known_seq``
     - 943
     - 0.655
     - 0.105
     - 0.760
     - 1.0%
   * - ``u_hdr_buf0`` and ``u_hdr_buf1``
     - 463
     - 0.336
     - 0.496
     - 0.831
     - 1.1%
   * - ``u_decision_in``
     - 329
     - 0.310
     - 0.161
     - 0.471
     - 0.6%
   * - ``u_sample_in``
     - 178
     - 0.259
     - 0.065
     - 0.324
     - 0.4%
   * - Spare cells
     - 568
     - 0.309
     - 0
     - 0.309
     - 0.4%
   * - ``u_tap_table``
     - 519
     - 0.007
     - 0.255
     - 0.262
     - 0.4%
   * - 18 other units
     - 3,787
     - 0.573
     - 0.442
     - 1.015
     - 1.4%
   * - Top level (tie cells and antenna diodes)
     - 2,363
     - 0
     - 0
     - 0.000
     - 0.0%

The lane array and the tree together take 79% of the block's power.

Clock tree
----------

The tree has 2,623 cells: 2,534 on ``clk_core`` (30.05 mW) and 89 on ``clk_reg`` (0.19 mW). Level 1 is the cell on the port's net, and a register's level is one more than that of the cell driving it. The deepest ``clk_core`` registers are at level 18, below 17 tree cells, and most registers are at levels 14 and 18. Every cell at level 18 is a dummy load of the builder.

.. list-table::
   :header-rows: 1

   * - ``clk_core`` level
     - Cells
     - Wire (um)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - 1 to 9
     - 104
     - 24,722
     - 1.307
     - 0.860
     - 2.168
   * - 10
     - 39
     - 8,703
     - 0.386
     - 0.245
     - 0.630
   * - 11
     - 75
     - 15,807
     - 0.697
     - 0.439
     - 1.136
   * - 12
     - 187
     - 44,664
     - 1.218
     - 1.334
     - 2.552
   * - 13
     - 555
     - 66,178
     - 4.792
     - 2.327
     - 7.119
   * - 14
     - 434
     - 42,725
     - 2.300
     - 1.063
     - 3.363
   * - 15
     - 306
     - 36,475
     - 1.269
     - 0.666
     - 1.936
   * - 16
     - 260
     - 47,635
     - 2.487
     - 1.771
     - 4.259
   * - 17
     - 386
     - 42,530
     - 4.863
     - 1.441
     - 6.305
   * - 18 (dummy loads)
     - 188
     - 0
     - 0.582
     - 0
     - 0.582

Levels 1 to 9 are summed from the analysis's lines for each level. By cell and role, the tree is almost all ``sg13g2_buf_16``:

.. list-table::
   :header-rows: 1

   * - Cell and role
     - Cells
     - Wire (um)
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - ``sg13g2_buf_16``, leaf (drives registers or macros only)
     - 1,339
     - 180,828
     - 11.855
     - 4.349
     - 16.206
   * - ``sg13g2_buf_16``, inner
     - 623
     - 150,558
     - 6.653
     - 5.760
     - 12.414
   * - Dummy loads (56 ``buf_16``, 58 ``buf_8``, 434 inverters)
     - 548
     - 0
     - 1.219
     - 0
     - 1.219
   * - ``sg13g2_slgcp_1`` clock gates
     - 90
     - 1,115
     - 0.180
     - 0.030
     - 0.210
   * - ``sg13g2_buf_8``, leaf and inner
     - 17
     - 1,974
     - 0.110
     - 0.049
     - 0.159
   * - ``buf_2``, ``buf_4`` (SRAM branch, balance) and two ``dlygate4sd1_1`` (SRAM lead)
     - 6
     - 224
     - 0.020
     - 0.011
     - 0.031
   * - All
     - 2,623
     - 334,700
     - 20.036
     - 10.200
     - 30.240

All 2,018 ``buf_16`` in the tree take 29.28 mW. The builder was given ``buf_4``, ``buf_8`` and ``buf_16`` with clusters of 8, and it chose ``buf_16`` for nearly every leaf.

Clock gates
-----------

The enable duty is the fraction of the workload for which the gate's ``GATE`` pin is high, and the gated clock toggles in the same proportion. The mean run is the enable's average high time in cycles of its clock.

.. list-table::
   :header-rows: 1

   * - Gates
     - Count
     - Registers
     - Enable duty
     - Mean run (cycles)
     - Registers (mW)
     - Gates and subtrees (mW)
   * - ``u_corr_array`` lane pipe gates
     - 4
     - 2,622
     - 0.8207
     - 27,125
     - 14.087
     - 11.800
   * - ``u_softbit`` entry, middle and exit
     - 3
     - 384
     - 0.7900 to 0.7905
     - 12
     - 3.141
     - 2.921
   * - ``u_corr_array`` lane capture gates
     - 4
     - 1,140
     - 0.0431
     - 1
     - 0.582
     - 0.342
   * - Inferred by synthesis, ``clk_core``
     - 25
     - 588
     - 0 to 0.7122
     -
     - 0.206
     - 0.172
   * - ``u_clean_buf`` capture gate
     - 1
     - 32
     - 0.7117
     - 23,520
     - 0.205
     - 0.163
   * - ``u_threshold`` slot gates
     - 32
     - 832
     - 0
     -
     - 0.068
     - 0.059
   * - ``u_corr_array`` shadow gate
     - 1
     - 135
     - 0.0259
     - 15
     - 0.065
     - 0.045
   * - SRAM capture gates (decision, response, header banks and tap table)
     - 11
     - 282
     - 0.0032 to 0.0749
     -
     - 0.080
     - 0.059
   * - Inferred by synthesis, ``clk_reg``
     - 5
     - 56
     - 0.0003 to 0.9789
     -
     - 0.021
     - 0.032
   * - ``u_cdc_status`` and ``u_cdc_config`` gates
     - 4
     - 198
     - 0.0005 to 0.3331
     -
     - 0.043
     - 0.049

Gated registers number 6,269 and take 18.50 mW. The lane pipe gates alone carry 25.9 mW of registers and subtree at a duty of 0.82, and no other group reaches 7 mW. Each gate is listed on its own in the analysis's output.

Ungated registers
-----------------

1,508 registers (7.64 mW) sit behind no gate, and 433 tree cells (10.98 mW) clock nothing else. Q toggles are counted per rising clock edge. Every register in the table is on ``clk_core`` and clocked on every cycle.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Q per edge
     - mW
   * - ``u_corr_array.spine[0]``
     - 32
     - 0.3334
     - 0.250
   * - ``u_corr_array.spine[1]``
     - 32
     - 0.3334
     - 0.244
   * - ``u_corr_array.spine[3]``
     - 32
     - 0.3334
     - 0.243
   * - ``u_corr_array.spine[2]``
     - 32
     - 0.3334
     - 0.242
   * - ``header_buffer_wdata``
     - 24
     - 0.4997
     - 0.215
   * - ``u_readout.rounded``
     - 40
     - 0.0279
     - 0.191
   * - ``table_wdata``
     - 42
     - 0.0001
     - 0.191
   * - ``u_readout.shifted``
     - 40
     - 0.0282
     - 0.191
   * - ``u_readout.gained``
     - 39
     - 0.0267
     - 0.187
   * - ``u_readout.gained_low``
     - 36
     - 0.0266
     - 0.172
   * - ``u_readout.gained_high``
     - 35
     - 0.0265
     - 0.167
   * - ``clean_wdata``
     - 32
     - 0.0281
     - 0.150
   * - ``tail_code``
     - 32
     - 0.0312
     - 0.149
   * - ``u_readout.total``
     - 31
     - 0.0271
     - 0.147
   * - ``u_decision_in.write_data[0]``
     - 32
     - 0.0030
     - 0.144
   * - ``u_readout.accum_1``
     - 30
     - 0.0271
     - 0.143
   * - ``u_tail_conv.tap_6``
     - 32
     - 0.0067
     - 0.138
   * - ``u_tail_conv.tap_4``
     - 32
     - 0.0067
     - 0.136
   * - ``u_tail_conv.tap_5``
     - 32
     - 0.0067
     - 0.136
   * - ``u_tail_conv.tap_3``
     - 32
     - 0.0067
     - 0.136
   * - ``u_readout.part_high``
     - 25
     - 0.0001
     - 0.131
   * - Spare flops of the lane groups
     - 24
     - 0
     - 0.130
   * - ``u_readout.part_low``
     - 24
     - 0.0001
     - 0.126
   * - ``u_readout.tail_sum``
     - 24
     - 0.0275
     - 0.109
   * - ``u_tail_conv.tag_block[0]``
     - 21
     - 0.0009
     - 0.104

.. list-table::
   :header-rows: 1

   * - Ungated registers
     - Bits
     - Registers (mW)
     - Tree cells that clock only them
     - Those cells (mW)
   * - All
     - 1,508
     - 7.639
     - 433
     - 10.975
   * - Q under 5% of edges (64 spare flops included)
     - 1,237
     - 5.658
     - 233
     - 5.534

The 64 spare flops (``sg13g2_sdfrbp_1``) take 0.309 mW, and 11 tree cells that clock only spare flops take 0.223 mW more.

SRAMs
-----

The duty is the fraction of the workload for which the pin is high.

.. list-table::
   :header-rows: 1

   * - Macro
     - ``A_MEN`` duty
     - ``A_REN`` duty
     - ``A_WEN`` duty
     - mW
   * - ``u_clean_buf.u_ram``
     - 0.7244
     - 0.7117
     - 0.0127
     - 2.295
   * - ``u_hdr_buf0.u_ram``, ``u_hdr_buf1.u_ram`` (each)
     - 0.0095
     - 0.0064
     - 0.0032
     - 0.162
   * - ``u_dec_bank0.u_ram``, ``u_dec_bank1.u_ram`` (each)
     - 0.078
     - 0.075
     - 0.0032
     - 0.020, 0.021
   * - ``u_dec_bank2.u_ram``, ``u_dec_bank3.u_ram`` (each)
     - 0.041
     - 0.038
     - 0.0032
     - 0.008
   * - ``u_rsp_bank0`` to ``u_rsp_bank3`` (each)
     - 0.0096
     - 0.0032
     - 0.0064
     - 0.010
   * - ``u_tap_table.u_ram``
     - 0.0130
     - 0.0128
     - 0.0002
     - 0.002

The twelve macros take 2.718 mW, against the sign-off's macro group of 2.721 mW. The cleaned-header buffer, read on every correlation cycle, takes 84% of it.

Hold delay cells
----------------

Hold repair names its cells ``hold<N>``, and all 1,728 of them are ``sg13g2_dlygate4sd3_1``. The scan-input hold repair left none in this database. The two ``sg13g2_dlygate4sd1_1`` set the SRAM clock lead and are counted in the tree.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share of power
   * - Hold repair, ``dlygate4sd3_1``
     - 1,728
     - 0.387
     - 0.132
     - 0.520
     - 0.70%
   * - SRAM clock lead, ``dlygate4sd1_1``
     - 2
     - 0.006
     - 0.001
     - 0.007
     - 0.01%

What the figures point to
-------------------------

- Leaf buffers. The 1,339 leaves are ``buf_16`` and take 16.2 mW. As ``buf_4`` they would save an estimated 10.4 mW: 8.8 mW of internal power and 1.6 mW on the driving nets, from the smaller input capacitance. With ``buf_4`` every leaf load stays under the cell's maximum capacitance. Three leaves would exceed the plan's clock pin slew of 150 ps at the typical corner (worst 0.215 ns), so ``buf_8`` would be kept there. As ``buf_8`` throughout, the estimate is 6.8 mW. The estimate uses the typical Liberty's internal energy at each leaf's own input slew and load, and this model gives 11.849 mW for the present leaves against the run's 11.855 mW. It does not model the registers' clock pin energy at the slower edges, the change in insertion delay and skew, or any timing.
- Lane pipe gates. Their enable ``array_active`` is high in the sequencer's ``TAIL``, ``CORR`` and ``DRAIN`` states, for a mean 27,125 cycles per iteration, while the lanes correlate for 22,260 cycles (53 passes of 420). Stopping the pipes during the 3,360-cycle tail phase would bring the duty from 0.821 to about 0.719. Scaled by duty, that saves about 3.2 mW of the 25.9 mW that these registers and subtrees take. This is an estimate, and the window preload before pass 0 must keep its clock.
- Ungated registers with little activity. 1,237 of them change on fewer than 5% of edges and take 5.66 mW, and the 233 tree cells that clock only them take 5.53 mW. The largest are the readout datapath (``rounded``, ``shifted``, ``gained``, ``total``) at about 0.027 toggles per edge, ``table_wdata``, ``clean_wdata``, ``tail_code`` and the tail convolver's taps. These registers have no enable in the RTL, so synthesis cannot gate them. With an enable, synthesis can gate groups of 8 bits or more, and 11.2 mW is the upper bound. The saving depends on each enable's duty and was not estimated.
- Spare flops. The 64 spare flops and the 11 tree cells that serve only them take 0.53 mW.
- Dummy loads. The builder's 548 balancing loads take 1.22 mW. Taking them out changes the tree's balance, so no saving was estimated.
- The SRAMs (2.7 mW) and the hold delay cells (0.52 mW) offer little.

Not run or not checked:

- No changed tree, gate or RTL was built, and no power run was made on one. Every saving above is an estimate from this run's figures.
- The typical corner and the one sign-off workload were the only conditions. The activity of another workload was not read.
- The unit attribution of unnamed logic is a connectivity rule, not the synthesis hierarchy.
- The dump reads ``final.spef`` with the typical Liberty only for the input slews and loads in the leaf estimate. The sign-off's own parasitics were not read.
