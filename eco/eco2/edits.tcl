# Written by scripts/eco/patch.py from build/eco1/flow/final.v and build/eco2/src/build/flow/synth.v. Do not edit.
eco_new_net {eco2_fix__03676_2}
eco_new_net {eco2_fix__00270_2}
eco_new_net {eco2_net__34683}
eco_new_net {eco2_u_regs_starved}
eco_new_net {eco2_net__02035}
eco_new_net {eco2_status_events_2}
eco_new_net {eco2_u_cdc_status_hold_events_2}
eco_new_net {eco2_u_cdc_status_pending_2}
eco_new_net {eco2_net__02085}
eco_new_net {eco2_net_tie_1}
eco_new_net {eco2_net__03447}
eco_new_net {eco2_resynthesized_net}
eco_new_net {eco2_resynthesized_net_2}
eco_new_net {eco2_resynthesized_net_3}
eco_new_net {eco2_resynthesized_net_4}
eco_new_net {eco2_resynthesized_net_5}
eco_new_net {eco2_resynthesized_net_6}
eco_new_net {eco2_resynthesized_net_7}
eco_new_net {eco2_resynthesized_net_8}
eco_new_net {eco2_resynthesized_net_9}
eco_new_net {eco2_resynthesized_net_10}
eco_new_net {eco2_resynthesized_net_11}
eco_new_net {eco2_resynthesized_net_12}
eco_new_net {eco2_resynthesized_net_13}
eco_new_net {eco2_resynthesized_net_14}
eco_new_net {eco2_resynthesized_net_15}
eco_new_net {eco2_resynthesized_net_16}
eco_new_net {eco2_resynthesized_net_17}
eco_new_net {eco2_resynthesized_net_18}
eco_new_net {eco2_resynthesized_net_19}
eco_new_net {eco2_resynthesized_net_20}
eco_new_net {eco2_resynthesized_net_21}
eco_new_net {eco2_resynthesized_net_22}
eco_new_net {eco2_resynthesized_net_23}
eco_new_net {eco2_resynthesized_net_24}
eco_new_net {eco2_resynthesized_net_25}
eco_new_net {eco2_resynthesized_net_26}
eco_new_net {eco2_resynthesized_net_27}
eco_new_net {eco2_resynthesized_net_28}
eco_new_net {eco2_resynthesized_net_29}
eco_new_net {eco2_resynthesized_net_30}
eco_new_net {eco2_resynthesized_net_31}
eco_new_net {eco2_resynthesized_net_32}
eco_new_net {eco2_resynthesized_net_33}
eco_new_net {eco2_resynthesized_net_34}
eco_new_register {eco2_u_regs_starved_reg} sg13g2_dfrbpq_1 {u_regs.write_q$_DFF_P_}
eco_new_register {eco2_status_events_2__reg} sg13g2_dfrbpq_1 {status_events\[1\]$_DFF_PN0_}
eco_new_register {eco2_u_cdc_status_hold_events_2__reg} sg13g2_dfrbpq_1 {u_cdc_status.hold_events\[1\]$_DFF_P_}
eco_new_register {eco2_u_cdc_status_pending_2__reg} sg13g2_dfrbpq_1 {u_cdc_status.pending\[1\]$_DFF_PN0_}
eco_new_cell {eco2_tie_1} sg13g2_tiehi
eco_new_cell {eco2_resynthesized} sg13g2_nand3b_1
eco_new_cell {eco2_resynthesized_2} sg13g2_nand2_1
eco_new_cell {eco2_resynthesized_3} sg13g2_nand4_1
eco_new_cell {eco2_resynthesized_4} sg13g2_nor3_1
eco_new_cell {eco2_resynthesized_5} sg13g2_nand3_1
eco_new_cell {eco2_resynthesized_6} sg13g2_nor4_1
eco_new_cell {eco2_resynthesized_7} sg13g2_or4_1
eco_new_cell {eco2_resynthesized_8} sg13g2_nand2b_1
eco_new_cell {eco2_resynthesized_9} sg13g2_o21ai_1
eco_new_cell {eco2_resynthesized_10} sg13g2_o21ai_1
eco_new_cell {eco2_resynthesized_11} sg13g2_nand2_1
eco_new_cell {eco2_resynthesized_12} sg13g2_mux2_1
eco_new_cell {eco2_resynthesized_13} sg13g2_and2_1
eco_new_cell {eco2_resynthesized_14} sg13g2_nand3_1
eco_new_cell {eco2_resynthesized_15} sg13g2_nand3_1
eco_new_cell {eco2_resynthesized_16} sg13g2_nor3_1
eco_new_cell {eco2_resynthesized_17} sg13g2_xnor2_1
eco_new_cell {eco2_resynthesized_18} sg13g2_nand4_1
eco_new_cell {eco2_resynthesized_19} sg13g2_a21o_1
eco_new_cell {eco2_resynthesized_20} sg13g2_nand3_1
eco_new_cell {eco2_resynthesized_21} sg13g2_xor2_1
eco_new_cell {eco2_resynthesized_22} sg13g2_nand2_1
eco_new_cell {eco2_resynthesized_23} sg13g2_a22oi_1
eco_new_cell {eco2_resynthesized_24} sg13g2_a221oi_1
eco_new_cell {eco2_resynthesized_25} sg13g2_nand4_1
eco_new_cell {eco2_resynthesized_26} sg13g2_and2_1
eco_new_cell {eco2_resynthesized_27} sg13g2_o21ai_1
eco_new_cell {eco2_resynthesized_28} sg13g2_nor4_1
eco_new_cell {eco2_resynthesized_29} sg13g2_nand3b_1
eco_new_cell {eco2_resynthesized_30} sg13g2_nand3_1
eco_new_cell {eco2_resynthesized_31} sg13g2_a21oi_1
eco_new_cell {eco2_resynthesized_32} sg13g2_nand2b_1
eco_new_cell {eco2_resynthesized_33} sg13g2_nand3_1
eco_new_cell {eco2_resynthesized_34} sg13g2_o21ai_1
eco_new_cell {eco2_resynthesized_35} sg13g2_o21ai_1
eco_new_cell {eco2_resynthesized_36} sg13g2_nand2_1
eco_new_cell {eco2_resynthesized_37} sg13g2_nand2_1
eco_new_cell {eco2_resynthesized_38} sg13g2_a22oi_1
eco_new_cell {eco2_resynthesized_39} sg13g2_and2_1
eco_new_cell {eco2_resynthesized_40} sg13g2_and2_1
eco_connect {eco2_u_cdc_status_pending_2__reg} D {eco2_net__02085}
eco_connect {eco2_u_cdc_status_pending_2__reg} RESET_B {crossing_core_rst_n}
eco_connect {eco2_u_cdc_status_pending_2__reg} Q {eco2_u_cdc_status_pending_2}
eco_connect {eco2_u_cdc_status_hold_events_2__reg} D {eco2_u_cdc_status_pending_2}
eco_connect {eco2_tie_1} L_HI {eco2_net_tie_1}
eco_connect {eco2_u_cdc_status_hold_events_2__reg} RESET_B {eco2_net_tie_1}
eco_connect {eco2_u_cdc_status_hold_events_2__reg} Q {eco2_u_cdc_status_hold_events_2}
eco_connect {eco2_status_events_2__reg} D {eco2_u_cdc_status_hold_events_2}
eco_connect {eco2_status_events_2__reg} RESET_B {crossing_reg_rst_n}
eco_connect {eco2_status_events_2__reg} Q {eco2_status_events_2}
eco_connect {eco2_u_regs_starved_reg} D {eco2_net__02035}
eco_connect {eco2_u_regs_starved_reg} RESET_B {net13751}
eco_connect {eco2_u_regs_starved_reg} Q {eco2_u_regs_starved}
eco_connect {eco2_resynthesized} A_N {_34242_}
eco_connect {eco2_resynthesized} B {_04164_}
eco_connect {eco2_resynthesized} C {_33854_}
eco_connect {eco2_resynthesized} Y {eco2_resynthesized_net}
eco_connect {eco2_resynthesized_2} A {_33862_}
eco_connect {eco2_resynthesized_2} B {dec_count\[3\]}
eco_connect {eco2_resynthesized_2} Y {eco2_resynthesized_net_2}
eco_connect {eco2_resynthesized_3} A {dec_count\[8\]}
eco_connect {eco2_resynthesized_3} B {dec_count\[6\]}
eco_connect {eco2_resynthesized_3} C {_04171_}
eco_connect {eco2_resynthesized_3} D {_34028_}
eco_connect {eco2_resynthesized_3} Y {eco2_resynthesized_net_3}
eco_connect {eco2_resynthesized_4} A {eco2_resynthesized_net}
eco_connect {eco2_resynthesized_4} B {eco2_resynthesized_net_2}
eco_connect {eco2_resynthesized_4} C {eco2_resynthesized_net_3}
eco_connect {eco2_resynthesized_4} Y {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_5} A {_04251_}
eco_connect {eco2_resynthesized_5} B {eco1_slow19739}
eco_connect {eco2_resynthesized_5} C {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_5} Y {eco2_resynthesized_net_5}
eco_connect {eco2_resynthesized_6} A {_04511_}
eco_connect {eco2_resynthesized_6} B {eco2_resynthesized_net}
eco_connect {eco2_resynthesized_6} C {eco2_resynthesized_net_2}
eco_connect {eco2_resynthesized_6} D {eco2_resynthesized_net_3}
eco_connect {eco2_resynthesized_6} Y {eco2_resynthesized_net_6}
eco_connect {eco2_resynthesized_7} A {_04511_}
eco_connect {eco2_resynthesized_7} B {eco2_resynthesized_net}
eco_connect {eco2_resynthesized_7} C {eco2_resynthesized_net_2}
eco_connect {eco2_resynthesized_7} D {eco2_resynthesized_net_3}
eco_connect {eco2_resynthesized_7} X {eco2_resynthesized_net_7}
eco_connect {eco2_resynthesized_8} A_N {u_threshold.table_count\[5\]}
eco_connect {eco2_resynthesized_8} B {read_half}
eco_connect {eco2_resynthesized_8} Y {eco2_resynthesized_net_8}
eco_connect {eco2_resynthesized_9} A1 {read_half}
eco_connect {eco2_resynthesized_9} A2 {u_threshold.table_count\[11\]}
eco_connect {eco2_resynthesized_9} B1 {eco2_resynthesized_net_8}
eco_connect {eco2_resynthesized_9} Y {eco2_resynthesized_net_9}
eco_connect {eco2_resynthesized_10} A1 {eco2_resynthesized_net_7}
eco_connect {eco2_resynthesized_10} A2 {eco2_resynthesized_net_9}
eco_connect {eco2_resynthesized_10} B1 {u_readout.pointer\[5\]}
eco_connect {eco2_resynthesized_10} Y {eco2_resynthesized_net_10}
eco_connect {eco2_resynthesized_11} A {_04257_}
eco_connect {eco2_resynthesized_11} B {eco2_resynthesized_net_6}
eco_connect {eco2_resynthesized_11} Y {eco2_resynthesized_net_11}
eco_connect {eco2_resynthesized_12} A0 {u_threshold.table_count\[10\]}
eco_connect {eco2_resynthesized_12} A1 {u_threshold.table_count\[4\]}
eco_connect {eco2_resynthesized_12} S {read_half}
eco_connect {eco2_resynthesized_12} X {eco2_resynthesized_net_12}
eco_connect {eco2_resynthesized_13} A {_04254_}
eco_connect {eco2_resynthesized_13} B {_37731_}
eco_connect {eco2_resynthesized_13} X {eco2_resynthesized_net_13}
eco_connect {eco2_resynthesized_14} A {_04262_}
eco_connect {eco2_resynthesized_14} B {eco1_slow19739}
eco_connect {eco2_resynthesized_14} C {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_14} Y {eco2_resynthesized_net_14}
eco_connect {eco2_resynthesized_15} A {_04254_}
eco_connect {eco2_resynthesized_15} B {eco1_slow19739}
eco_connect {eco2_resynthesized_15} C {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_15} Y {eco2_resynthesized_net_15}
eco_connect {eco2_resynthesized_16} A {u_readout.pointer\[5\]}
eco_connect {eco2_resynthesized_16} B {eco2_resynthesized_net_7}
eco_connect {eco2_resynthesized_16} C {eco2_resynthesized_net_9}
eco_connect {eco2_resynthesized_16} Y {eco2_resynthesized_net_16}
eco_connect {eco2_resynthesized_17} A {_35805_}
eco_connect {eco2_resynthesized_17} B {eco2_resynthesized_net_5}
eco_connect {eco2_resynthesized_17} Y {eco2_resynthesized_net_17}
eco_connect {eco2_resynthesized_18} A {u_readout.pointer\[4\]}
eco_connect {eco2_resynthesized_18} B {eco1_slow19739}
eco_connect {eco2_resynthesized_18} C {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_18} D {eco2_resynthesized_net_12}
eco_connect {eco2_resynthesized_18} Y {eco2_resynthesized_net_18}
eco_connect {eco2_resynthesized_19} A1 {eco2_resynthesized_net_6}
eco_connect {eco2_resynthesized_19} A2 {eco2_resynthesized_net_12}
eco_connect {eco2_resynthesized_19} B1 {u_readout.pointer\[4\]}
eco_connect {eco2_resynthesized_19} X {eco2_resynthesized_net_19}
eco_connect {eco2_resynthesized_20} A {_35806_}
eco_connect {eco2_resynthesized_20} B {_04257_}
eco_connect {eco2_resynthesized_20} C {eco2_resynthesized_net_6}
eco_connect {eco2_resynthesized_20} Y {eco2_resynthesized_net_20}
eco_connect {eco2_resynthesized_21} A {u_readout.pointer\[2\]}
eco_connect {eco2_resynthesized_21} B {eco2_resynthesized_net_14}
eco_connect {eco2_resynthesized_21} X {eco2_resynthesized_net_21}
eco_connect {eco2_resynthesized_22} A {eco2_resynthesized_net_17}
eco_connect {eco2_resynthesized_22} B {eco2_resynthesized_net_21}
eco_connect {eco2_resynthesized_22} Y {eco2_resynthesized_net_22}
eco_connect {eco2_resynthesized_23} A1 {eco2_resynthesized_net_6}
eco_connect {eco2_resynthesized_23} A2 {eco2_resynthesized_net_13}
eco_connect {eco2_resynthesized_23} B1 {eco2_resynthesized_net_15}
eco_connect {eco2_resynthesized_23} B2 {u_readout.pointer\[0\]}
eco_connect {eco2_resynthesized_23} Y {eco2_resynthesized_net_23}
eco_connect {eco2_resynthesized_24} A1 {u_readout.pointer\[1\]}
eco_connect {eco2_resynthesized_24} A2 {eco2_resynthesized_net_11}
eco_connect {eco2_resynthesized_24} B1 {eco2_resynthesized_net_18}
eco_connect {eco2_resynthesized_24} B2 {eco2_resynthesized_net_19}
eco_connect {eco2_resynthesized_24} C1 {eco2_resynthesized_net_16}
eco_connect {eco2_resynthesized_24} Y {eco2_resynthesized_net_24}
eco_connect {eco2_resynthesized_25} A {eco2_resynthesized_net_10}
eco_connect {eco2_resynthesized_25} B {eco2_resynthesized_net_20}
eco_connect {eco2_resynthesized_25} C {eco2_resynthesized_net_23}
eco_connect {eco2_resynthesized_25} D {eco2_resynthesized_net_24}
eco_connect {eco2_resynthesized_25} Y {eco2_resynthesized_net_25}
eco_connect {eco2_resynthesized_26} A {net14242}
eco_connect {eco2_resynthesized_26} B {u_readout.step_q}
eco_connect {eco2_resynthesized_26} X {eco2_resynthesized_net_26}
eco_connect {eco2_resynthesized_27} A1 {eco2_resynthesized_net_22}
eco_connect {eco2_resynthesized_27} A2 {eco2_resynthesized_net_25}
eco_connect {eco2_resynthesized_27} B1 {eco2_resynthesized_net_26}
eco_connect {eco2_resynthesized_27} Y {eco2_resynthesized_net_27}
eco_connect {eco2_resynthesized_28} A {_04251_}
eco_connect {eco2_resynthesized_28} B {_04254_}
eco_connect {eco2_resynthesized_28} C {_04262_}
eco_connect {eco2_resynthesized_28} D {_04257_}
eco_connect {eco2_resynthesized_28} Y {eco2_resynthesized_net_28}
eco_connect {eco2_resynthesized_29} A_N {eco2_resynthesized_net_12}
eco_connect {eco2_resynthesized_29} B {eco2_resynthesized_net_28}
eco_connect {eco2_resynthesized_29} C {eco2_resynthesized_net_9}
eco_connect {eco2_resynthesized_29} Y {eco2_resynthesized_net_29}
eco_connect {eco2_resynthesized_30} A {corr_start}
eco_connect {eco2_resynthesized_30} B {eco2_resynthesized_net_6}
eco_connect {eco2_resynthesized_30} C {eco2_resynthesized_net_29}
eco_connect {eco2_resynthesized_30} Y {eco2_resynthesized_net_30}
eco_connect {eco2_resynthesized_31} A1 {eco2_resynthesized_net_27}
eco_connect {eco2_resynthesized_31} A2 {eco2_resynthesized_net_30}
eco_connect {eco2_resynthesized_31} B1 {net15319}
eco_connect {eco2_resynthesized_31} Y {eco2_net__03447}
eco_connect {eco2_resynthesized_32} A_N {u_cdc_status.launch}
eco_connect {eco2_resynthesized_32} B {eco2_u_cdc_status_pending_2}
eco_connect {eco2_resynthesized_32} Y {eco2_resynthesized_net_31}
eco_connect {eco2_resynthesized_33} A {net15288}
eco_connect {eco2_resynthesized_33} B {_35027_}
eco_connect {eco2_resynthesized_33} C {eco1_slow19739}
eco_connect {eco2_resynthesized_33} Y {eco2_resynthesized_net_32}
eco_connect {eco2_resynthesized_34} A1 {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_34} A2 {eco2_resynthesized_net_32}
eco_connect {eco2_resynthesized_34} B1 {eco2_resynthesized_net_31}
eco_connect {eco2_resynthesized_34} Y {eco2_net__02085}
eco_connect {eco2_resynthesized_35} A1 {_00347_}
eco_connect {eco2_resynthesized_35} A2 {_04635_}
eco_connect {eco2_resynthesized_35} B1 {eco2_u_regs_starved}
eco_connect {eco2_resynthesized_35} Y {eco2_resynthesized_net_33}
eco_connect {eco2_resynthesized_36} A {status_load}
eco_connect {eco2_resynthesized_36} B {eco2_status_events_2}
eco_connect {eco2_resynthesized_36} Y {eco2_resynthesized_net_34}
eco_connect {eco2_resynthesized_37} A {eco2_resynthesized_net_33}
eco_connect {eco2_resynthesized_37} B {eco2_resynthesized_net_34}
eco_connect {eco2_resynthesized_37} Y {eco2_net__02035}
eco_connect {eco2_resynthesized_38} A1 {eco2_u_regs_starved}
eco_connect {eco2_resynthesized_38} A2 {_34795_}
eco_connect {eco2_resynthesized_38} B1 {u_regs.rsp_shift\[3\]}
eco_connect {eco2_resynthesized_38} B2 {_34772_}
eco_connect {eco2_resynthesized_38} Y {eco2_net__34683}
eco_connect {eco2_resynthesized_39} A {_00270_}
eco_connect {eco2_resynthesized_39} B {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_39} X {eco2_fix__00270_2}
eco_connect {eco2_resynthesized_40} A {_03676_}
eco_connect {eco2_resynthesized_40} B {eco2_resynthesized_net_4}
eco_connect {eco2_resynthesized_40} X {eco2_fix__03676_2}
eco_connect {tail_table_en$_DFF_PN0_} D {eco2_fix__03676_2}
eco_connect {u_tail_conv.tag_live\[0\]$_DFF_P_} D {eco2_fix__00270_2}
eco_connect {_79974_} B1 {eco2_net__34683}
eco_connect {readout_table_en$_DFF_PN0_} D {eco2_net__03447}
eco_remove_cell {_79973_}
eco_remove_cell {_85906_}
eco_remove_cell {_85907_}
eco_remove_cell {_85908_}
eco_remove_cell {_85909_}
eco_remove_cell {_85910_}
eco_remove_cell {_85911_}
eco_remove_cell {_85912_}
eco_remove_cell {_85913_}
eco_remove_cell {_85914_}
eco_remove_cell {_85916_}
eco_remove_cell {_85917_}
eco_remove_cell {_85918_}
eco_remove_cell {_85919_}
eco_remove_cell {_85920_}
eco_remove_cell {_85921_}
eco_remove_cell {_85922_}
eco_remove_cell {_85923_}
eco_remove_cell {_85924_}
