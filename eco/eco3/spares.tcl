# Written by scripts/eco/spare_map.py from eco/eco3/edits.tcl and the cells of build/compact/src/build/flow/final.odb. Do not edit.
eco_new_net {eco3_net__34915}
eco_new_net {eco3_fix__00678_2}
eco_new_net {eco3_fix__04499_2}
# eco3_cell__34915 (sg13g2_a21oi_1) as sg13g2_a21oi_2(A1=A1, A2=A2, B1=B1)
eco_connect {spare_sequencer_2_sg13g2_a21oi_2_0} A1 {net14285}
eco_connect {spare_sequencer_2_sg13g2_a21oi_2_0} A2 {u_sequencer.launch}
eco_connect {spare_sequencer_2_sg13g2_a21oi_2_0} B1 {_34595_}
eco_connect {spare_sequencer_2_sg13g2_a21oi_2_0} Y {eco3_net__34915}
# eco3_fix__00678 (sg13g2_nor2b_1) as sg13g2_mux2_2(A0=B_N, A1=0, S=A)
eco_connect {spare_sequencer_2_sg13g2_mux2_2_1} A0 {_00678_}
eco_connect {spare_sequencer_2_sg13g2_mux2_2_1} S {eco3_net__34915}
eco_connect {spare_sequencer_2_sg13g2_mux2_2_1} X {eco3_fix__00678_2}
# eco3_fix__04499 (sg13g2_or2_1) as sg13g2_mux2_2(A0=B, A1=A, S=A)
eco_connect {spare_sequencer_2_sg13g2_mux2_2_0} A0 {net12761}
eco_connect {spare_sequencer_2_sg13g2_mux2_2_0} A1 {_04499_}
eco_connect {spare_sequencer_2_sg13g2_mux2_2_0} S {_04499_}
eco_connect {spare_sequencer_2_sg13g2_mux2_2_0} X {eco3_fix__04499_2}
eco_connect {u_sequencer.state\[0\]$_DFFE_PN0P_} D {eco3_fix__00678_2}
eco_connect {_80394_} B {eco3_net__34915}
eco_connect {_85690_} A {eco3_net__34915}
eco_connect {_85730_} B1 {eco3_fix__04499_2}
# _80393_ (sg13g2_nor2_1) stays in place with its output open
eco_disconnect {_80393_} Y
