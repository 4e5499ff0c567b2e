# Written by scripts/eco/patch.py from build/flow/final.v and build/eco1/src/build/flow/synth.v. Do not edit.
eco_new_net {eco1_fix__36137_2}
eco_new_net {eco1_resynthesized_net}
eco_new_net {eco1_resynthesized_net_2}
eco_new_net {eco1_resynthesized_net_3}
eco_new_net {eco1_resynthesized_net_4}
eco_new_net {eco1_resynthesized_net_5}
eco_new_net {eco1_resynthesized_net_6}
eco_new_net {eco1_resynthesized_net_7}
eco_new_net {eco1_resynthesized_net_8}
eco_new_net {eco1_resynthesized_net_9}
eco_new_net {eco1_resynthesized_net_10}
eco_new_net {eco1_resynthesized_net_11}
eco_new_net {eco1_resynthesized_net_12}
eco_new_net {eco1_resynthesized_net_13}
eco_new_net {eco1_resynthesized_net_14}
eco_new_net {eco1_resynthesized_net_15}
eco_new_net {eco1_resynthesized_net_16}
eco_new_net {eco1_resynthesized_net_17}
eco_new_net {eco1_resynthesized_net_18}
eco_new_net {eco1_resynthesized_net_19}
eco_new_net {eco1_resynthesized_net_20}
eco_new_net {eco1_resynthesized_net_21}
eco_new_net {eco1_resynthesized_net_22}
eco_new_net {eco1_resynthesized_net_23}
eco_new_net {eco1_resynthesized_net_24}
eco_new_net {eco1_resynthesized_net_25}
eco_new_net {eco1_resynthesized_net_26}
eco_new_net {eco1_resynthesized_net_27}
eco_new_net {eco1_resynthesized_net_28}
eco_new_net {eco1_resynthesized_net_29}
eco_new_net {eco1_resynthesized_net_30}
eco_new_net {eco1_resynthesized_net_31}
eco_new_net {eco1_resynthesized_net_32}
eco_new_net {eco1_resynthesized_net_33}
eco_new_net {eco1_resynthesized_net_34}
eco_new_net {eco1_resynthesized_net_35}
eco_new_net {eco1_resynthesized_net_36}
eco_new_net {eco1_resynthesized_net_37}
eco_new_net {eco1_resynthesized_net_38}
eco_new_net {eco1_resynthesized_net_39}
eco_new_net {eco1_resynthesized_net_40}
eco_new_net {eco1_resynthesized_net_41}
eco_new_net {eco1_resynthesized_net_42}
eco_new_net {eco1_resynthesized_net_43}
eco_new_net {eco1_resynthesized_net_44}
eco_new_net {eco1_resynthesized_net_45}
eco_new_net {eco1_resynthesized_net_46}
eco_new_cell {eco1_resynthesized} sg13g2_inv_1
eco_new_cell {eco1_resynthesized_2} sg13g2_inv_1
eco_new_cell {eco1_resynthesized_3} sg13g2_inv_1
eco_new_cell {eco1_resynthesized_4} sg13g2_nand2b_1
eco_new_cell {eco1_resynthesized_5} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_6} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_7} sg13g2_a221oi_1
eco_new_cell {eco1_resynthesized_8} sg13g2_or2_1
eco_new_cell {eco1_resynthesized_9} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_10} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_11} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_12} sg13g2_or2_1
eco_new_cell {eco1_resynthesized_13} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_14} sg13g2_or2_1
eco_new_cell {eco1_resynthesized_15} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_16} sg13g2_nor2b_1
eco_new_cell {eco1_resynthesized_17} sg13g2_nand2b_1
eco_new_cell {eco1_resynthesized_18} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_19} sg13g2_xnor2_1
eco_new_cell {eco1_resynthesized_20} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_21} sg13g2_nor2b_1
eco_new_cell {eco1_resynthesized_22} sg13g2_nand2b_1
eco_new_cell {eco1_resynthesized_23} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_24} sg13g2_nand2_1
eco_new_cell {eco1_resynthesized_25} sg13g2_a21oi_1
eco_new_cell {eco1_resynthesized_26} sg13g2_nor2_1
eco_new_cell {eco1_resynthesized_27} sg13g2_nor2_1
eco_new_cell {eco1_resynthesized_28} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_29} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_30} sg13g2_a21o_1
eco_new_cell {eco1_resynthesized_31} sg13g2_a22oi_1
eco_new_cell {eco1_resynthesized_32} sg13g2_a21oi_1
eco_new_cell {eco1_resynthesized_33} sg13g2_a22oi_1
eco_new_cell {eco1_resynthesized_34} sg13g2_nand2b_1
eco_new_cell {eco1_resynthesized_35} sg13g2_a21o_1
eco_new_cell {eco1_resynthesized_36} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_37} sg13g2_a22oi_1
eco_new_cell {eco1_resynthesized_38} sg13g2_nor2_1
eco_new_cell {eco1_resynthesized_39} sg13g2_a21oi_1
eco_new_cell {eco1_resynthesized_40} sg13g2_o21ai_1
eco_new_cell {eco1_resynthesized_41} sg13g2_nor4_1
eco_new_cell {eco1_resynthesized_42} sg13g2_nand3_1
eco_new_cell {eco1_resynthesized_43} sg13g2_nor3_1
eco_new_cell {eco1_resynthesized_44} sg13g2_a21oi_1
eco_new_cell {eco1_resynthesized_45} sg13g2_nor2_1
eco_new_cell {eco1_resynthesized_46} sg13g2_nand4_1
eco_new_cell {eco1_resynthesized_47} sg13g2_o21ai_1
eco_connect {eco1_resynthesized} A {_36137_}
eco_connect {eco1_resynthesized} Y {eco1_resynthesized_net}
eco_connect {eco1_resynthesized_2} A {candidate_magnitude\[12\]}
eco_connect {eco1_resynthesized_2} Y {eco1_resynthesized_net_2}
eco_connect {eco1_resynthesized_3} A {candidate_magnitude\[11\]}
eco_connect {eco1_resynthesized_3} Y {eco1_resynthesized_net_3}
eco_connect {eco1_resynthesized_4} A_N {strongest\[14\]}
eco_connect {eco1_resynthesized_4} B {candidate_magnitude\[10\]}
eco_connect {eco1_resynthesized_4} Y {eco1_resynthesized_net_4}
eco_connect {eco1_resynthesized_5} A1 {eco1_resynthesized_net_3}
eco_connect {eco1_resynthesized_5} A2 {strongest\[15\]}
eco_connect {eco1_resynthesized_5} B1 {eco1_resynthesized_net_4}
eco_connect {eco1_resynthesized_5} Y {eco1_resynthesized_net_5}
eco_connect {eco1_resynthesized_6} A {eco1_resynthesized_net_3}
eco_connect {eco1_resynthesized_6} B {strongest\[15\]}
eco_connect {eco1_resynthesized_6} Y {eco1_resynthesized_net_6}
eco_connect {eco1_resynthesized_7} A1 {_36082_}
eco_connect {eco1_resynthesized_7} A2 {strongest\[14\]}
eco_connect {eco1_resynthesized_7} B1 {eco1_resynthesized_net_3}
eco_connect {eco1_resynthesized_7} B2 {strongest\[15\]}
eco_connect {eco1_resynthesized_7} C1 {eco1_resynthesized_net_5}
eco_connect {eco1_resynthesized_7} Y {eco1_resynthesized_net_7}
eco_connect {eco1_resynthesized_8} A {_36091_}
eco_connect {eco1_resynthesized_8} B {strongest\[13\]}
eco_connect {eco1_resynthesized_8} X {eco1_resynthesized_net_8}
eco_connect {eco1_resynthesized_9} A1 {_36093_}
eco_connect {eco1_resynthesized_9} A2 {strongest\[12\]}
eco_connect {eco1_resynthesized_9} B1 {eco1_resynthesized_net_8}
eco_connect {eco1_resynthesized_9} Y {eco1_resynthesized_net_9}
eco_connect {eco1_resynthesized_10} A {_36091_}
eco_connect {eco1_resynthesized_10} B {strongest\[13\]}
eco_connect {eco1_resynthesized_10} Y {eco1_resynthesized_net_10}
eco_connect {eco1_resynthesized_11} A {eco1_resynthesized_net_9}
eco_connect {eco1_resynthesized_11} B {eco1_resynthesized_net_10}
eco_connect {eco1_resynthesized_11} Y {eco1_resynthesized_net_11}
eco_connect {eco1_resynthesized_12} A {_36060_}
eco_connect {eco1_resynthesized_12} B {strongest\[11\]}
eco_connect {eco1_resynthesized_12} X {eco1_resynthesized_net_12}
eco_connect {eco1_resynthesized_13} A1 {_36062_}
eco_connect {eco1_resynthesized_13} A2 {strongest\[10\]}
eco_connect {eco1_resynthesized_13} B1 {eco1_resynthesized_net_12}
eco_connect {eco1_resynthesized_13} Y {eco1_resynthesized_net_13}
eco_connect {eco1_resynthesized_14} A {_36054_}
eco_connect {eco1_resynthesized_14} B {strongest\[9\]}
eco_connect {eco1_resynthesized_14} X {eco1_resynthesized_net_14}
eco_connect {eco1_resynthesized_15} A1 {strongest\[8\]}
eco_connect {eco1_resynthesized_15} A2 {_36057_}
eco_connect {eco1_resynthesized_15} B1 {eco1_resynthesized_net_14}
eco_connect {eco1_resynthesized_15} Y {eco1_resynthesized_net_15}
eco_connect {eco1_resynthesized_16} A {net15616}
eco_connect {eco1_resynthesized_16} B_N {strongest\[8\]}
eco_connect {eco1_resynthesized_16} Y {eco1_resynthesized_net_16}
eco_connect {eco1_resynthesized_17} A_N {net15616}
eco_connect {eco1_resynthesized_17} B {strongest\[8\]}
eco_connect {eco1_resynthesized_17} Y {eco1_resynthesized_net_17}
eco_connect {eco1_resynthesized_18} A {_36072_}
eco_connect {eco1_resynthesized_18} B {strongest\[7\]}
eco_connect {eco1_resynthesized_18} Y {eco1_resynthesized_net_18}
eco_connect {eco1_resynthesized_19} A {strongest\[6\]}
eco_connect {eco1_resynthesized_19} B {net15625}
eco_connect {eco1_resynthesized_19} Y {eco1_resynthesized_net_19}
eco_connect {eco1_resynthesized_20} A {eco1_resynthesized_net_18}
eco_connect {eco1_resynthesized_20} B {eco1_resynthesized_net_19}
eco_connect {eco1_resynthesized_20} Y {eco1_resynthesized_net_20}
eco_connect {eco1_resynthesized_21} A {strongest\[5\]}
eco_connect {eco1_resynthesized_21} B_N {candidate_magnitude\[1\]}
eco_connect {eco1_resynthesized_21} Y {eco1_resynthesized_net_21}
eco_connect {eco1_resynthesized_22} A_N {candidate_magnitude\[1\]}
eco_connect {eco1_resynthesized_22} B {strongest\[5\]}
eco_connect {eco1_resynthesized_22} Y {eco1_resynthesized_net_22}
eco_connect {eco1_resynthesized_23} A {_36078_}
eco_connect {eco1_resynthesized_23} B {strongest\[4\]}
eco_connect {eco1_resynthesized_23} Y {eco1_resynthesized_net_23}
eco_connect {eco1_resynthesized_24} A {eco1_resynthesized_net_22}
eco_connect {eco1_resynthesized_24} B {eco1_resynthesized_net_23}
eco_connect {eco1_resynthesized_24} Y {eco1_resynthesized_net_24}
eco_connect {eco1_resynthesized_25} A1 {eco1_resynthesized_net_22}
eco_connect {eco1_resynthesized_25} A2 {eco1_resynthesized_net_23}
eco_connect {eco1_resynthesized_25} B1 {eco1_resynthesized_net_21}
eco_connect {eco1_resynthesized_25} Y {eco1_resynthesized_net_25}
eco_connect {eco1_resynthesized_26} A {_36072_}
eco_connect {eco1_resynthesized_26} B {strongest\[7\]}
eco_connect {eco1_resynthesized_26} Y {eco1_resynthesized_net_26}
eco_connect {eco1_resynthesized_27} A {strongest\[6\]}
eco_connect {eco1_resynthesized_27} B {_36069_}
eco_connect {eco1_resynthesized_27} Y {eco1_resynthesized_net_27}
eco_connect {eco1_resynthesized_28} A1 {eco1_resynthesized_net_26}
eco_connect {eco1_resynthesized_28} A2 {eco1_resynthesized_net_27}
eco_connect {eco1_resynthesized_28} B1 {eco1_resynthesized_net_18}
eco_connect {eco1_resynthesized_28} Y {eco1_resynthesized_net_28}
eco_connect {eco1_resynthesized_29} A1 {eco1_resynthesized_net_20}
eco_connect {eco1_resynthesized_29} A2 {eco1_resynthesized_net_25}
eco_connect {eco1_resynthesized_29} B1 {eco1_resynthesized_net_28}
eco_connect {eco1_resynthesized_29} Y {eco1_resynthesized_net_29}
eco_connect {eco1_resynthesized_30} A1 {eco1_resynthesized_net_17}
eco_connect {eco1_resynthesized_30} A2 {eco1_resynthesized_net_29}
eco_connect {eco1_resynthesized_30} B1 {eco1_resynthesized_net_15}
eco_connect {eco1_resynthesized_30} X {eco1_resynthesized_net_30}
eco_connect {eco1_resynthesized_31} A1 {_36062_}
eco_connect {eco1_resynthesized_31} A2 {strongest\[10\]}
eco_connect {eco1_resynthesized_31} B1 {_36054_}
eco_connect {eco1_resynthesized_31} B2 {strongest\[9\]}
eco_connect {eco1_resynthesized_31} Y {eco1_resynthesized_net_31}
eco_connect {eco1_resynthesized_32} A1 {eco1_resynthesized_net_30}
eco_connect {eco1_resynthesized_32} A2 {eco1_resynthesized_net_31}
eco_connect {eco1_resynthesized_32} B1 {eco1_resynthesized_net_13}
eco_connect {eco1_resynthesized_32} Y {eco1_resynthesized_net_32}
eco_connect {eco1_resynthesized_33} A1 {_36093_}
eco_connect {eco1_resynthesized_33} A2 {strongest\[12\]}
eco_connect {eco1_resynthesized_33} B1 {_36091_}
eco_connect {eco1_resynthesized_33} B2 {strongest\[13\]}
eco_connect {eco1_resynthesized_33} Y {eco1_resynthesized_net_33}
eco_connect {eco1_resynthesized_34} A_N {eco1_resynthesized_net_9}
eco_connect {eco1_resynthesized_34} B {eco1_resynthesized_net_33}
eco_connect {eco1_resynthesized_34} Y {eco1_resynthesized_net_34}
eco_connect {eco1_resynthesized_35} A1 {_36060_}
eco_connect {eco1_resynthesized_35} A2 {strongest\[11\]}
eco_connect {eco1_resynthesized_35} B1 {eco1_resynthesized_net_34}
eco_connect {eco1_resynthesized_35} X {eco1_resynthesized_net_35}
eco_connect {eco1_resynthesized_36} A1 {eco1_resynthesized_net_32}
eco_connect {eco1_resynthesized_36} A2 {eco1_resynthesized_net_35}
eco_connect {eco1_resynthesized_36} B1 {eco1_resynthesized_net_11}
eco_connect {eco1_resynthesized_36} Y {eco1_resynthesized_net_36}
eco_connect {eco1_resynthesized_37} A1 {eco1_resynthesized_net_5}
eco_connect {eco1_resynthesized_37} A2 {eco1_resynthesized_net_6}
eco_connect {eco1_resynthesized_37} B1 {eco1_resynthesized_net_7}
eco_connect {eco1_resynthesized_37} B2 {eco1_resynthesized_net_36}
eco_connect {eco1_resynthesized_37} Y {eco1_resynthesized_net_37}
eco_connect {eco1_resynthesized_38} A {eco1_resynthesized_net_15}
eco_connect {eco1_resynthesized_38} B {eco1_resynthesized_net_24}
eco_connect {eco1_resynthesized_38} Y {eco1_resynthesized_net_38}
eco_connect {eco1_resynthesized_39} A1 {_36060_}
eco_connect {eco1_resynthesized_39} A2 {strongest\[11\]}
eco_connect {eco1_resynthesized_39} B1 {eco1_resynthesized_net_26}
eco_connect {eco1_resynthesized_39} Y {eco1_resynthesized_net_39}
eco_connect {eco1_resynthesized_40} A1 {_36078_}
eco_connect {eco1_resynthesized_40} A2 {strongest\[4\]}
eco_connect {eco1_resynthesized_40} B1 {eco1_resynthesized_net_39}
eco_connect {eco1_resynthesized_40} Y {eco1_resynthesized_net_40}
eco_connect {eco1_resynthesized_41} A {eco1_resynthesized_net_13}
eco_connect {eco1_resynthesized_41} B {eco1_resynthesized_net_16}
eco_connect {eco1_resynthesized_41} C {eco1_resynthesized_net_21}
eco_connect {eco1_resynthesized_41} D {eco1_resynthesized_net_40}
eco_connect {eco1_resynthesized_41} Y {eco1_resynthesized_net_41}
eco_connect {eco1_resynthesized_42} A {eco1_resynthesized_net_31}
eco_connect {eco1_resynthesized_42} B {eco1_resynthesized_net_38}
eco_connect {eco1_resynthesized_42} C {eco1_resynthesized_net_41}
eco_connect {eco1_resynthesized_42} Y {eco1_resynthesized_net_42}
eco_connect {eco1_resynthesized_43} A {eco1_resynthesized_net_20}
eco_connect {eco1_resynthesized_43} B {eco1_resynthesized_net_34}
eco_connect {eco1_resynthesized_43} C {eco1_resynthesized_net_42}
eco_connect {eco1_resynthesized_43} Y {eco1_resynthesized_net_43}
eco_connect {eco1_resynthesized_44} A1 {eco1_resynthesized_net_7}
eco_connect {eco1_resynthesized_44} A2 {eco1_resynthesized_net_43}
eco_connect {eco1_resynthesized_44} B1 {eco1_resynthesized_net_37}
eco_connect {eco1_resynthesized_44} Y {eco1_resynthesized_net_44}
eco_connect {eco1_resynthesized_45} A {candidate_magnitude\[13\]}
eco_connect {eco1_resynthesized_45} B {candidate_magnitude\[14\]}
eco_connect {eco1_resynthesized_45} Y {eco1_resynthesized_net_45}
eco_connect {eco1_resynthesized_46} A {_36106_}
eco_connect {eco1_resynthesized_46} B {eco1_resynthesized_net_2}
eco_connect {eco1_resynthesized_46} C {_00144_}
eco_connect {eco1_resynthesized_46} D {eco1_resynthesized_net_45}
eco_connect {eco1_resynthesized_46} Y {eco1_resynthesized_net_46}
eco_connect {eco1_resynthesized_47} A1 {eco1_resynthesized_net_44}
eco_connect {eco1_resynthesized_47} A2 {eco1_resynthesized_net_46}
eco_connect {eco1_resynthesized_47} B1 {eco1_resynthesized_net}
eco_connect {eco1_resynthesized_47} Y {eco1_fix__36137_2}
eco_connect {_81724_} B {eco1_fix__36137_2}
eco_connect {_81801_} B {eco1_fix__36137_2}
