# Written by scripts/eco/patch.py from build/compact_lp_eco4/flow/final.v and build/compact_lp_eco5/src/build/flow/synth.v. Do not edit.
eco_new_net {eco5_net_u_cdc_status_load}
eco_new_net {eco5_u_cdc_status_hold_load}
eco_new_net {eco5_net_u_cdc_status_launch}
eco_new_net {eco5_net__04555}
eco_new_net {eco5_net__33835}
eco_new_net {eco5_u_cdc_status_released}
eco_new_net {eco5_net_tie_1}
eco_new_net {eco5_net_u_cdc_config_load}
eco_new_net {eco5_net__04295}
eco_new_net {eco5_net__04294}
eco_new_net {eco5_u_cdc_config_released}
eco_new_net {eco5_net_tie_1_2}
eco_new_net {eco5_u_cdc_config_hold_load}
eco_new_net {eco5_net_u_cdc_config_launch}
eco_new_net {eco5_net__02028}
eco_new_net {eco5_net__04563}
eco_new_net {eco5_net__04562}
eco_new_net {eco5_net__02027}
eco_new_cell {eco5_cell_u_cdc_status_load} sg13g2_nand2b_1
eco_new_register {eco5_u_cdc_status_hold_load_reg} sg13g2_dfrbpq_1 {u_cdc_status.u_ack_sync.stage1$_DFF_PN0_}
eco_new_cell {eco5_cell_u_cdc_status_launch} sg13g2_nor2_1
eco_new_cell {eco5_cell__04555} sg13g2_xor2_1
eco_new_cell {eco5_cell__33835} sg13g2_nand2b_1
eco_new_register {eco5_u_cdc_status_released_reg} sg13g2_dfrbpq_1 {u_cdc_status.req_toggle$_DFFE_PN0N_}
eco_new_cell {eco5_tie_1} sg13g2_tiehi
eco_new_cell {eco5_cell_u_cdc_config_load} sg13g2_inv_1
eco_new_cell {eco5_cell__04295} sg13g2_a21oi_1
eco_new_cell {eco5_cell__04294} sg13g2_inv_1
eco_new_register {eco5_u_cdc_config_released_reg} sg13g2_dfrbpq_1 {u_cdc_config.req_toggle$_DFFE_PN0P_}
eco_new_cell {eco5_tie_1_2} sg13g2_tiehi
eco_new_register {eco5_u_cdc_config_hold_load_reg} sg13g2_dfrbpq_1 {u_cdc_config.u_ack_sync.stage1$_DFF_PN0_}
eco_new_cell {eco5_cell_u_cdc_config_launch} sg13g2_nor3_1
eco_new_cell {eco5_cell__02028} sg13g2_a21oi_1
eco_new_cell {eco5_cell__04563} sg13g2_nand2_1
eco_new_cell {eco5_cell__04562} sg13g2_nand3_1
eco_new_cell {eco5_cell__02027} sg13g2_xor2_1
eco_connect {eco5_cell__04555} A {u_cdc_status.req_toggle}
eco_connect {eco5_cell__04555} B {u_cdc_status.ack_synced}
eco_connect {eco5_cell__04555} X {eco5_net__04555}
eco_connect {eco5_cell_u_cdc_status_launch} A {eco5_net__04555}
eco_connect {eco5_cell_u_cdc_status_launch} B {eco5_net_u_cdc_status_load}
eco_connect {eco5_cell_u_cdc_status_launch} Y {eco5_net_u_cdc_status_launch}
eco_connect {eco5_u_cdc_status_hold_load_reg} D {eco5_net_u_cdc_status_launch}
eco_connect {eco5_u_cdc_status_hold_load_reg} RESET_B {crossing_core_rst_n}
eco_connect {eco5_u_cdc_status_hold_load_reg} Q {eco5_u_cdc_status_hold_load}
eco_connect {eco5_cell_u_cdc_status_load} A_N {eco5_u_cdc_status_hold_load}
eco_connect {eco5_u_cdc_status_released_reg} D {crossing_core_rst_n}
eco_connect {eco5_tie_1} L_HI {eco5_net_tie_1}
eco_connect {eco5_u_cdc_status_released_reg} RESET_B {eco5_net_tie_1}
eco_connect {eco5_u_cdc_status_released_reg} Q {eco5_u_cdc_status_released}
eco_connect {eco5_cell__33835} A_N {eco5_u_cdc_status_released}
eco_connect {eco5_cell__33835} B {crossing_core_rst_n}
eco_connect {eco5_cell__33835} Y {eco5_net__33835}
eco_connect {eco5_cell_u_cdc_status_load} B {eco5_net__33835}
eco_connect {eco5_cell_u_cdc_status_load} Y {eco5_net_u_cdc_status_load}
eco_connect {eco5_cell__04295} A1 {crossing_reg_rst_n}
eco_connect {eco5_u_cdc_config_released_reg} D {crossing_reg_rst_n}
eco_connect {eco5_tie_1_2} L_HI {eco5_net_tie_1_2}
eco_connect {eco5_u_cdc_config_released_reg} RESET_B {eco5_net_tie_1_2}
eco_connect {eco5_u_cdc_config_released_reg} Q {eco5_u_cdc_config_released}
eco_connect {eco5_cell__04294} A {eco5_u_cdc_config_released}
eco_connect {eco5_cell__04294} Y {eco5_net__04294}
eco_connect {eco5_cell__04295} A2 {eco5_net__04294}
eco_connect {eco5_cell_u_cdc_config_launch} A {_00145_}
eco_connect {eco5_cell_u_cdc_config_launch} B {_04576_}
eco_connect {eco5_cell_u_cdc_config_launch} C {eco5_net_u_cdc_config_load}
eco_connect {eco5_cell_u_cdc_config_launch} Y {eco5_net_u_cdc_config_launch}
eco_connect {eco5_u_cdc_config_hold_load_reg} D {eco5_net_u_cdc_config_launch}
eco_connect {eco5_u_cdc_config_hold_load_reg} RESET_B {crossing_reg_rst_n}
eco_connect {eco5_u_cdc_config_hold_load_reg} Q {eco5_u_cdc_config_hold_load}
eco_connect {eco5_cell__04295} B1 {eco5_u_cdc_config_hold_load}
eco_connect {eco5_cell__04295} Y {eco5_net__04295}
eco_connect {eco5_cell_u_cdc_config_load} A {eco5_net__04295}
eco_connect {eco5_cell_u_cdc_config_load} Y {eco5_net_u_cdc_config_load}
eco_connect {eco5_cell__02028} A1 {_04575_}
eco_connect {eco5_cell__02028} A2 {eco5_net__04295}
eco_connect {eco5_cell__04563} A {_34574_}
eco_connect {eco5_cell__04562} A {_34442_}
eco_connect {eco5_cell__04562} B {_34573_}
eco_connect {eco5_cell__04562} C {_04577_}
eco_connect {eco5_cell__04562} Y {eco5_net__04562}
eco_connect {eco5_cell__04563} B {eco5_net__04562}
eco_connect {eco5_cell__04563} Y {eco5_net__04563}
eco_connect {eco5_cell__02028} B1 {eco5_net__04563}
eco_connect {eco5_cell__02028} Y {eco5_net__02028}
eco_connect {eco5_cell__02027} A {u_cdc_status.req_toggle}
eco_connect {eco5_cell__02027} B {eco5_net_u_cdc_status_load}
eco_connect {eco5_cell__02027} X {eco5_net__02027}
eco_connect {_79535_} A_N {eco5_net_u_cdc_status_load}
eco_connect {_79537_} A_N {eco5_net_u_cdc_status_load}
eco_connect {_85780_} A2 {eco5_net_u_cdc_status_load}
eco_connect {u_cdc_status.u_hold_gate.u_icg} GATE {eco5_net_u_cdc_status_load}
eco_connect {_85790_} B {eco5_net_u_cdc_config_load}
eco_connect {u_cdc_config.u_hold_gate.u_icg} GATE {eco5_net_u_cdc_config_load}
eco_connect {u_cdc_config.dirty$_DFFE_PN1P_} D {eco5_net__02028}
eco_connect {u_cdc_status.req_toggle$_DFFE_PN0N_} D {eco5_net__02027}
eco_remove_cell {_79534_}
eco_remove_cell {_85774_}
eco_remove_cell {_85787_}
eco_remove_cell {_85788_}
eco_remove_cell {_85789_}
