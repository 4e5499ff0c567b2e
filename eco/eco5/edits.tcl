# Written by scripts/eco/patch.py from build/eco4/flow/final.v and build/eco5/src/build/flow/synth.v. Do not edit.
eco_new_net {eco5_net_u_cdc_status_load}
eco_new_net {eco5_u_cdc_status_hold_load}
eco_new_net {eco5_net_u_cdc_status_launch}
eco_new_net {eco5_net__04619}
eco_new_net {eco5_net__34698}
eco_new_net {eco5_u_cdc_status_released}
eco_new_net {eco5_net_tie_1}
eco_new_net {eco5_net_u_cdc_config_load}
eco_new_net {eco5_net__04425}
eco_new_net {eco5_net__04424}
eco_new_net {eco5_u_cdc_config_released}
eco_new_net {eco5_net_tie_1_2}
eco_new_net {eco5_u_cdc_config_hold_load}
eco_new_net {eco5_net_u_cdc_config_launch}
eco_new_net {eco5_net__02029}
eco_new_net {eco5_net__04627}
eco_new_net {eco5_net__04626}
eco_new_net {eco5_net__04625}
eco_new_net {eco5_net__02027}
eco_new_cell {eco5_cell_u_cdc_status_load} sg13g2_nand2b_1
eco_new_register {eco5_u_cdc_status_hold_load_reg} sg13g2_dfrbpq_1 {u_cdc_status.u_ack_sync.stage1$_DFF_PN0_}
eco_new_cell {eco5_cell_u_cdc_status_launch} sg13g2_nor2_1
eco_new_cell {eco5_cell__04619} sg13g2_xor2_1
eco_new_cell {eco5_cell__34698} sg13g2_nand2b_1
eco_new_register {eco5_u_cdc_status_released_reg} sg13g2_dfrbpq_1 {u_cdc_status.req_toggle$_DFFE_PN0N_}
eco_new_cell {eco5_tie_1} sg13g2_tiehi
eco_new_cell {eco5_cell_u_cdc_config_load} sg13g2_inv_1
eco_new_cell {eco5_cell__04425} sg13g2_a21oi_1
eco_new_cell {eco5_cell__04424} sg13g2_inv_1
eco_new_register {eco5_u_cdc_config_released_reg} sg13g2_dfrbpq_1 {u_cdc_config.req_toggle$_DFFE_PN0P_}
eco_new_cell {eco5_tie_1_2} sg13g2_tiehi
eco_new_register {eco5_u_cdc_config_hold_load_reg} sg13g2_dfrbpq_1 {u_cdc_config.u_ack_sync.stage1$_DFF_PN0_}
eco_new_cell {eco5_cell_u_cdc_config_launch} sg13g2_nor3_1
eco_new_cell {eco5_cell__02029} sg13g2_a22oi_1
eco_new_cell {eco5_cell__04627} sg13g2_o21ai_1
eco_new_cell {eco5_cell__04626} sg13g2_o21ai_1
eco_new_cell {eco5_inv__04625} sg13g2_inv_1
eco_new_cell {eco5_cell__02027} sg13g2_xor2_1
eco_connect {eco5_cell__04619} A {u_cdc_status.req_toggle}
eco_connect {eco5_cell__04619} B {u_cdc_status.ack_synced}
eco_connect {eco5_cell__04619} X {eco5_net__04619}
eco_connect {eco5_cell_u_cdc_status_launch} A {eco5_net__04619}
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
eco_connect {eco5_cell__34698} A_N {eco5_u_cdc_status_released}
eco_connect {eco5_cell__34698} B {crossing_core_rst_n}
eco_connect {eco5_cell__34698} Y {eco5_net__34698}
eco_connect {eco5_cell_u_cdc_status_load} B {eco5_net__34698}
eco_connect {eco5_cell_u_cdc_status_load} Y {eco5_net_u_cdc_status_load}
eco_connect {eco5_cell__04425} A1 {crossing_reg_rst_n}
eco_connect {eco5_u_cdc_config_released_reg} D {crossing_reg_rst_n}
eco_connect {eco5_tie_1_2} L_HI {eco5_net_tie_1_2}
eco_connect {eco5_u_cdc_config_released_reg} RESET_B {eco5_net_tie_1_2}
eco_connect {eco5_u_cdc_config_released_reg} Q {eco5_u_cdc_config_released}
eco_connect {eco5_cell__04424} A {eco5_u_cdc_config_released}
eco_connect {eco5_cell__04424} Y {eco5_net__04424}
eco_connect {eco5_cell__04425} A2 {eco5_net__04424}
eco_connect {eco5_cell_u_cdc_config_launch} A {_00145_}
eco_connect {eco5_cell_u_cdc_config_launch} B {_04325_}
eco_connect {eco5_cell_u_cdc_config_launch} C {eco5_net_u_cdc_config_load}
eco_connect {eco5_cell_u_cdc_config_launch} Y {eco5_net_u_cdc_config_launch}
eco_connect {eco5_u_cdc_config_hold_load_reg} D {eco5_net_u_cdc_config_launch}
eco_connect {eco5_u_cdc_config_hold_load_reg} RESET_B {crossing_reg_rst_n}
eco_connect {eco5_u_cdc_config_hold_load_reg} Q {eco5_u_cdc_config_hold_load}
eco_connect {eco5_cell__04425} B1 {eco5_u_cdc_config_hold_load}
eco_connect {eco5_cell__04425} Y {eco5_net__04425}
eco_connect {eco5_cell_u_cdc_config_load} A {eco5_net__04425}
eco_connect {eco5_cell_u_cdc_config_load} Y {eco5_net_u_cdc_config_load}
eco_connect {eco5_cell__02029} A1 {_04626_}
eco_connect {eco5_cell__02029} A2 {eco5_net__04425}
eco_connect {eco5_cell__02029} B1 {_34821_}
eco_connect {eco5_cell__04627} A1 {u_regs.addr_q\[3\]}
eco_connect {eco5_cell__04626} A1 {_34698_}
eco_connect {eco5_inv__04625} A {u_regs.addr_q\[2\]}
eco_connect {eco5_inv__04625} Y {eco5_net__04625}
eco_connect {eco5_cell__04626} A2 {eco5_net__04625}
eco_connect {eco5_cell__04626} B1 {_34701_}
eco_connect {eco5_cell__04626} Y {eco5_net__04626}
eco_connect {eco5_cell__04627} A2 {eco5_net__04626}
eco_connect {eco5_cell__04627} B1 {_34773_}
eco_connect {eco5_cell__04627} Y {eco5_net__04627}
eco_connect {eco5_cell__02029} B2 {eco5_net__04627}
eco_connect {eco5_cell__02029} Y {eco5_net__02029}
eco_connect {eco5_cell__02027} A {u_cdc_status.req_toggle}
eco_connect {eco5_cell__02027} B {eco5_net_u_cdc_status_load}
eco_connect {eco5_cell__02027} X {eco5_net__02027}
eco_connect {_79870_} A_N {eco5_net_u_cdc_status_load}
eco_connect {_86009_} A_N {eco5_net_u_cdc_status_load}
eco_connect {eco2_resynthesized_32} A_N {eco5_net_u_cdc_status_load}
eco_connect {u_cdc_status.u_hold_gate.u_icg} GATE {eco5_net_u_cdc_status_load}
eco_connect {_86018_} B {eco5_net_u_cdc_config_load}
eco_connect {u_cdc_config.u_hold_gate.u_icg} GATE {eco5_net_u_cdc_config_load}
eco_connect {u_cdc_config.dirty$_DFFE_PN1P_} D {eco5_net__02029}
eco_connect {u_cdc_status.req_toggle$_DFFE_PN0N_} D {eco5_net__02027}
eco_remove_cell {_79869_}
eco_remove_cell {_85607_}
eco_remove_cell {_86008_}
eco_remove_cell {_86014_}
eco_remove_cell {_86015_}
eco_remove_cell {_86016_}
eco_remove_cell {_86017_}
