# Written by scripts/eco/patch.py from build/compact/src/build/flow/final.v and build/compact_eco3/src/build/flow/synth.v. Do not edit.
eco_new_net {eco3_net__34915}
eco_new_net {eco3_fix__00678_2}
eco_new_net {eco3_fix__04499_2}
eco_new_cell {eco3_cell__34915} sg13g2_a21oi_1
eco_new_cell {eco3_fix__00678} sg13g2_nor2b_1
eco_new_cell {eco3_fix__04499} sg13g2_or2_1
eco_connect {eco3_cell__34915} A1 {net14285}
eco_connect {eco3_cell__34915} A2 {u_sequencer.launch}
eco_connect {eco3_cell__34915} B1 {_34595_}
eco_connect {eco3_cell__34915} Y {eco3_net__34915}
eco_connect {eco3_fix__00678} B_N {_00678_}
eco_connect {eco3_fix__00678} A {eco3_net__34915}
eco_connect {eco3_fix__00678} Y {eco3_fix__00678_2}
eco_connect {eco3_fix__04499} A {_04499_}
eco_connect {eco3_fix__04499} B {_34431_}
eco_connect {eco3_fix__04499} X {eco3_fix__04499_2}
eco_connect {u_sequencer.state\[0\]$_DFFE_PN0P_} D {eco3_fix__00678_2}
eco_connect {_80394_} B {eco3_net__34915}
eco_connect {_85690_} A {eco3_net__34915}
eco_connect {_85730_} B1 {eco3_fix__04499_2}
eco_remove_cell {_80393_}
