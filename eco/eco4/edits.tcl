# Written by scripts/eco/patch.py from build/eco2/flow/final.v and build/eco4/src/build/flow/synth.v. Do not edit.
eco_new_net {eco4_net__34871}
eco_new_net {eco4_fix__35029_2}
eco_new_net {eco4_net__04424}
eco_new_net {eco4_net__03612}
eco_new_cell {eco4_cell__34871} sg13g2_a21oi_1
eco_new_cell {eco4_fix__35029} sg13g2_or2_1
eco_new_cell {eco4_cell__04424} sg13g2_nand3_1
eco_new_cell {eco4_inv__03612} sg13g2_inv_1
eco_connect {eco4_cell__34871} A1 {run}
eco_connect {eco4_cell__34871} A2 {u_sequencer.launch}
eco_connect {eco4_cell__34871} B1 {_34694_}
eco_connect {eco4_cell__34871} Y {eco4_net__34871}
eco_connect {eco4_fix__35029} A {_35029_}
eco_connect {eco4_fix__35029} B {eco4_net__34871}
eco_connect {eco4_fix__35029} X {eco4_fix__35029_2}
eco_connect {eco4_cell__04424} A {_04504_}
eco_connect {eco4_cell__04424} B {run}
eco_connect {eco4_cell__04424} C {u_sequencer.launch}
eco_connect {eco4_cell__04424} Y {eco4_net__04424}
eco_connect {eco4_inv__03612} A {net15795}
eco_connect {eco4_inv__03612} Y {eco4_net__03612}
eco_connect {_80331_} B1 {eco4_fix__35029_2}
eco_connect {_80323_} B {eco4_net__34871}
eco_connect {_85846_} A {eco4_net__34871}
eco_connect {_86060_} A2 {net18537}
eco_connect {_85882_} B1 {eco4_net__04424}
eco_connect {u_rst_core_seen.stage1$_DFF_PN0_} D {eco4_net__03612}
eco_connect {u_rst_core_seen.stage1$_DFF_PN0_} RESET_B {net15796}
eco_connect {u_rst_core_seen.stage2$_DFF_PN0_} RESET_B {net15796}
eco_connect {u_rst_hs_core.stage1$_DFF_PN0_} D {net15796}
eco_connect {u_rst_hs_core.stage1$_DFF_PN0_} RESET_B {net15795}
eco_connect {u_rst_hs_core.stage2$_DFF_PN0_} RESET_B {net15795}
eco_connect {u_rst_hs_reg.stage1$_DFF_PN0_} D {net15795}
eco_connect {u_rst_hs_reg.stage1$_DFF_PN0_} RESET_B {net15796}
eco_connect {u_rst_hs_reg.stage2$_DFF_PN0_} RESET_B {net15796}
eco_remove_cell {_80322_}
eco_remove_cell {_85881_}
eco_remove_cell {_86058_}
eco_remove_cell {_93539_}
eco_remove_cell {_93612_}
eco_remove_cell {_93616_}
