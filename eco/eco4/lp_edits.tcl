# Written by scripts/eco/patch.py from build/compact_lp/src/build/flow/final.v and build/compact_lp_eco4/src/build/flow/synth.v. Do not edit.
eco_new_net {eco4_net__03612}
eco_new_cell {eco4_inv__03612} sg13g2_inv_1
eco_connect {eco4_inv__03612} A {net13962}
eco_connect {eco4_inv__03612} Y {eco4_net__03612}
eco_connect {_85819_} A2 {u_rst_core_seen.stage2}
eco_connect {u_rst_core_seen.stage1$_DFF_PN0_} D {eco4_net__03612}
eco_connect {u_rst_core_seen.stage1$_DFF_PN0_} RESET_B {net13963}
eco_connect {u_rst_core_seen.stage2$_DFF_PN0_} RESET_B {net13963}
eco_connect {u_rst_hs_core.stage1$_DFF_PN0_} D {net13963}
eco_connect {u_rst_hs_core.stage1$_DFF_PN0_} RESET_B {net13962}
eco_connect {u_rst_hs_core.stage2$_DFF_PN0_} RESET_B {net13962}
eco_connect {u_rst_hs_reg.stage1$_DFF_PN0_} D {net13962}
eco_connect {u_rst_hs_reg.stage1$_DFF_PN0_} RESET_B {net13963}
eco_connect {u_rst_hs_reg.stage2$_DFF_PN0_} RESET_B {net13963}
eco_remove_cell {_85817_}
