# Written by scripts/eco/patch.py from build/flow/final.v and build/eco1/src/build/flow/synth.v. Do not edit.
eco_new_net {eco1_net__35234}
eco_new_net {eco1_net__35231}
eco_new_net {eco1_net__35177}
eco_new_net {eco1_net__35174}
eco_new_net {eco1_net__35173}
eco_new_net {eco1_net__35175}
eco_new_net {eco1_net__35176}
eco_new_net {eco1_net__35226}
eco_new_net {eco1_net__35220}
eco_new_net {eco1_net__35185}
eco_new_net {eco1_net__35179}
eco_new_net {eco1_net__35183}
eco_new_net {eco1_net__35181}
eco_new_net {eco1_net__35182}
eco_new_net {eco1_net__35184}
eco_new_net {eco1_net__35219}
eco_new_net {eco1_net__35201}
eco_new_net {eco1_net__35187}
eco_new_net {eco1_net__35189}
eco_new_net {eco1_net__35192}
eco_new_net {eco1_net__35190}
eco_new_net {eco1_net__35191}
eco_new_net {eco1_net__35200}
eco_new_net {eco1_net__35194}
eco_new_net {eco1_net__35199}
eco_new_net {eco1_net__35198}
eco_new_net {eco1_net__35196}
eco_new_net {eco1_net__35197}
eco_new_net {eco1_net__35215}
eco_new_net {eco1_net__35206}
eco_new_net {eco1_net__35203}
eco_new_net {eco1_net__35204}
eco_new_net {eco1_net__35205}
eco_new_net {eco1_net__35211}
eco_new_net {eco1_net__35207}
eco_new_net {eco1_net__35210}
eco_new_net {eco1_net__35209}
eco_new_net {eco1_net__35214}
eco_new_net {eco1_net__35213}
eco_new_net {eco1_net__35218}
eco_new_net {eco1_net__35216}
eco_new_net {eco1_net__35217}
eco_new_net {eco1_net__35221}
eco_new_net {eco1_net__35225}
eco_new_net {eco1_net__35222}
eco_new_net {eco1_net__35224}
eco_new_net {eco1_net__35230}
eco_new_net {eco1_net__35229}
eco_new_net {eco1_net__35227}
eco_new_net {eco1_net__35228}
eco_new_net {eco1_net__35233}
eco_new_net {eco1_fix__36137_2}
eco_new_cell {eco1_cell__35234} sg13g2_nand4_1
eco_new_cell {eco1_cell__35231} sg13g2_o21ai_1
eco_new_cell {eco1_cell__35177} sg13g2_o21ai_1
eco_new_cell {eco1_cell__35174} sg13g2_nor2_1
eco_new_cell {eco1_inv__35173} sg13g2_inv_1
eco_new_cell {eco1_cell__35175} sg13g2_nand2b_1
eco_new_cell {eco1_cell__35176} sg13g2_nand2_1
eco_new_cell {eco1_cell__35226} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35220} sg13g2_or2_1
eco_new_cell {eco1_cell__35185} sg13g2_nand3b_1
eco_new_cell {eco1_cell__35179} sg13g2_nor2_1
eco_new_cell {eco1_cell__35183} sg13g2_nor2b_1
eco_new_cell {eco1_cell__35181} sg13g2_nor2_1
eco_new_cell {eco1_cell__35182} sg13g2_nand2_1
eco_new_cell {eco1_cell__35184} sg13g2_nand2_1
eco_new_cell {eco1_cell__35219} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35201} sg13g2_nor4_1
eco_new_cell {eco1_cell__35187} sg13g2_nor2_1
eco_new_cell {eco1_cell__35189} sg13g2_nor2_1
eco_new_cell {eco1_cell__35192} sg13g2_o21ai_1
eco_new_cell {eco1_inv__35190} sg13g2_inv_1
eco_new_cell {eco1_cell__35191} sg13g2_nand2_1
eco_new_cell {eco1_cell__35200} sg13g2_nand2b_1
eco_new_cell {eco1_cell__35194} sg13g2_nor2_1
eco_new_cell {eco1_cell__35199} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35198} sg13g2_nand2b_1
eco_new_cell {eco1_cell__35196} sg13g2_nor2_1
eco_new_cell {eco1_cell__35197} sg13g2_nand2_1
eco_new_cell {eco1_cell__35215} sg13g2_o21ai_1
eco_new_cell {eco1_cell__35206} sg13g2_nand3b_1
eco_new_cell {eco1_cell__35203} sg13g2_nor2_1
eco_new_cell {eco1_cell__35204} sg13g2_xnor2_1
eco_new_cell {eco1_cell__35205} sg13g2_nand2_1
eco_new_cell {eco1_cell__35211} sg13g2_a21oi_1
eco_new_cell {eco1_inv__35207} sg13g2_inv_1
eco_new_cell {eco1_cell__35210} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35209} sg13g2_xor2_1
eco_new_cell {eco1_cell__35214} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35213} sg13g2_nor2_1
eco_new_cell {eco1_cell__35218} sg13g2_o21ai_1
eco_new_cell {eco1_cell__35216} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35217} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35221} sg13g2_a21oi_1
eco_new_cell {eco1_cell__35225} sg13g2_nand3_1
eco_new_cell {eco1_cell__35222} sg13g2_nor2b_1
eco_new_cell {eco1_cell__35224} sg13g2_nand2_1
eco_new_cell {eco1_cell__35230} sg13g2_o21ai_1
eco_new_cell {eco1_cell__35229} sg13g2_nor3_1
eco_new_cell {eco1_cell__35227} sg13g2_nand2b_1
eco_new_cell {eco1_cell__35228} sg13g2_nand2b_1
eco_new_cell {eco1_cell__35233} sg13g2_nor3_1
eco_new_cell {eco1_fix__36137} sg13g2_nand2b_1
eco_connect {eco1_cell__35174} A {candidate_magnitude\[11\]}
eco_connect {eco1_inv__35173} A {strongest\[15\]}
eco_connect {eco1_inv__35173} Y {eco1_net__35173}
eco_connect {eco1_cell__35174} B {eco1_net__35173}
eco_connect {eco1_cell__35174} Y {eco1_net__35174}
eco_connect {eco1_cell__35177} A1 {eco1_net__35174}
eco_connect {eco1_cell__35175} A_N {strongest\[14\]}
eco_connect {eco1_cell__35175} B {candidate_magnitude\[10\]}
eco_connect {eco1_cell__35175} Y {eco1_net__35175}
eco_connect {eco1_cell__35177} A2 {eco1_net__35175}
eco_connect {eco1_cell__35176} A {eco1_net__35173}
eco_connect {eco1_cell__35176} B {candidate_magnitude\[11\]}
eco_connect {eco1_cell__35176} Y {eco1_net__35176}
eco_connect {eco1_cell__35177} B1 {eco1_net__35176}
eco_connect {eco1_cell__35177} Y {eco1_net__35177}
eco_connect {eco1_cell__35231} A1 {eco1_net__35177}
eco_connect {eco1_cell__35179} A {strongest\[12\]}
eco_connect {eco1_cell__35179} B {_36093_}
eco_connect {eco1_cell__35179} Y {eco1_net__35179}
eco_connect {eco1_cell__35185} A_N {eco1_net__35179}
eco_connect {eco1_cell__35181} A {strongest\[13\]}
eco_connect {eco1_cell__35181} B {_36091_}
eco_connect {eco1_cell__35181} Y {eco1_net__35181}
eco_connect {eco1_cell__35183} A {eco1_net__35181}
eco_connect {eco1_cell__35182} A {_36091_}
eco_connect {eco1_cell__35182} B {strongest\[13\]}
eco_connect {eco1_cell__35182} Y {eco1_net__35182}
eco_connect {eco1_cell__35183} B_N {eco1_net__35182}
eco_connect {eco1_cell__35183} Y {eco1_net__35183}
eco_connect {eco1_cell__35185} B {eco1_net__35183}
eco_connect {eco1_cell__35184} A {_36093_}
eco_connect {eco1_cell__35184} B {strongest\[12\]}
eco_connect {eco1_cell__35184} Y {eco1_net__35184}
eco_connect {eco1_cell__35185} C {eco1_net__35184}
eco_connect {eco1_cell__35185} Y {eco1_net__35185}
eco_connect {eco1_cell__35220} A {eco1_net__35185}
eco_connect {eco1_cell__35187} A {strongest\[9\]}
eco_connect {eco1_cell__35187} B {_36054_}
eco_connect {eco1_cell__35187} Y {eco1_net__35187}
eco_connect {eco1_cell__35201} A {eco1_net__35187}
eco_connect {eco1_cell__35189} A {strongest\[8\]}
eco_connect {eco1_cell__35189} B {_36057_}
eco_connect {eco1_cell__35189} Y {eco1_net__35189}
eco_connect {eco1_cell__35201} B {eco1_net__35189}
eco_connect {eco1_cell__35192} A1 {net15616}
eco_connect {eco1_inv__35190} A {strongest\[8\]}
eco_connect {eco1_inv__35190} Y {eco1_net__35190}
eco_connect {eco1_cell__35192} A2 {eco1_net__35190}
eco_connect {eco1_cell__35191} A {_36054_}
eco_connect {eco1_cell__35191} B {strongest\[9\]}
eco_connect {eco1_cell__35191} Y {eco1_net__35191}
eco_connect {eco1_cell__35192} B1 {eco1_net__35191}
eco_connect {eco1_cell__35192} Y {eco1_net__35192}
eco_connect {eco1_cell__35201} C {eco1_net__35192}
eco_connect {eco1_cell__35194} A {strongest\[10\]}
eco_connect {eco1_cell__35194} B {_36062_}
eco_connect {eco1_cell__35194} Y {eco1_net__35194}
eco_connect {eco1_cell__35200} A_N {eco1_net__35194}
eco_connect {eco1_cell__35199} A1 {_36062_}
eco_connect {eco1_cell__35199} A2 {strongest\[10\]}
eco_connect {eco1_cell__35196} A {strongest\[11\]}
eco_connect {eco1_cell__35196} B {_36060_}
eco_connect {eco1_cell__35196} Y {eco1_net__35196}
eco_connect {eco1_cell__35198} A_N {eco1_net__35196}
eco_connect {eco1_cell__35197} A {_36060_}
eco_connect {eco1_cell__35197} B {strongest\[11\]}
eco_connect {eco1_cell__35197} Y {eco1_net__35197}
eco_connect {eco1_cell__35198} B {eco1_net__35197}
eco_connect {eco1_cell__35198} Y {eco1_net__35198}
eco_connect {eco1_cell__35199} B1 {eco1_net__35198}
eco_connect {eco1_cell__35199} Y {eco1_net__35199}
eco_connect {eco1_cell__35200} B {eco1_net__35199}
eco_connect {eco1_cell__35200} Y {eco1_net__35200}
eco_connect {eco1_cell__35201} D {eco1_net__35200}
eco_connect {eco1_cell__35201} Y {eco1_net__35201}
eco_connect {eco1_cell__35219} A1 {eco1_net__35201}
eco_connect {eco1_cell__35203} A {strongest\[7\]}
eco_connect {eco1_cell__35203} B {_36072_}
eco_connect {eco1_cell__35203} Y {eco1_net__35203}
eco_connect {eco1_cell__35206} A_N {eco1_net__35203}
eco_connect {eco1_cell__35204} A {net15625}
eco_connect {eco1_cell__35204} B {strongest\[6\]}
eco_connect {eco1_cell__35204} Y {eco1_net__35204}
eco_connect {eco1_cell__35206} B {eco1_net__35204}
eco_connect {eco1_cell__35205} A {_36072_}
eco_connect {eco1_cell__35205} B {strongest\[7\]}
eco_connect {eco1_cell__35205} Y {eco1_net__35205}
eco_connect {eco1_cell__35206} C {eco1_net__35205}
eco_connect {eco1_cell__35206} Y {eco1_net__35206}
eco_connect {eco1_cell__35215} A1 {eco1_net__35206}
eco_connect {eco1_cell__35211} A1 {candidate_magnitude\[1\]}
eco_connect {eco1_inv__35207} A {strongest\[5\]}
eco_connect {eco1_inv__35207} Y {eco1_net__35207}
eco_connect {eco1_cell__35211} A2 {eco1_net__35207}
eco_connect {eco1_cell__35210} A1 {_36078_}
eco_connect {eco1_cell__35210} A2 {strongest\[4\]}
eco_connect {eco1_cell__35209} A {candidate_magnitude\[1\]}
eco_connect {eco1_cell__35209} B {strongest\[5\]}
eco_connect {eco1_cell__35209} X {eco1_net__35209}
eco_connect {eco1_cell__35210} B1 {eco1_net__35209}
eco_connect {eco1_cell__35210} Y {eco1_net__35210}
eco_connect {eco1_cell__35211} B1 {eco1_net__35210}
eco_connect {eco1_cell__35211} Y {eco1_net__35211}
eco_connect {eco1_cell__35215} A2 {eco1_net__35211}
eco_connect {eco1_cell__35213} A {strongest\[6\]}
eco_connect {eco1_cell__35213} B {_36069_}
eco_connect {eco1_cell__35213} Y {eco1_net__35213}
eco_connect {eco1_cell__35214} A1 {eco1_net__35213}
eco_connect {eco1_cell__35214} A2 {eco1_net__35205}
eco_connect {eco1_cell__35214} B1 {eco1_net__35203}
eco_connect {eco1_cell__35214} Y {eco1_net__35214}
eco_connect {eco1_cell__35215} B1 {eco1_net__35214}
eco_connect {eco1_cell__35215} Y {eco1_net__35215}
eco_connect {eco1_cell__35219} A2 {eco1_net__35215}
eco_connect {eco1_cell__35216} A1 {eco1_net__35189}
eco_connect {eco1_cell__35216} A2 {eco1_net__35191}
eco_connect {eco1_cell__35216} B1 {eco1_net__35187}
eco_connect {eco1_cell__35216} Y {eco1_net__35216}
eco_connect {eco1_cell__35218} A1 {eco1_net__35216}
eco_connect {eco1_cell__35218} A2 {eco1_net__35200}
eco_connect {eco1_cell__35217} A1 {eco1_net__35194}
eco_connect {eco1_cell__35217} A2 {eco1_net__35197}
eco_connect {eco1_cell__35217} B1 {eco1_net__35196}
eco_connect {eco1_cell__35217} Y {eco1_net__35217}
eco_connect {eco1_cell__35218} B1 {eco1_net__35217}
eco_connect {eco1_cell__35218} Y {eco1_net__35218}
eco_connect {eco1_cell__35219} B1 {eco1_net__35218}
eco_connect {eco1_cell__35219} Y {eco1_net__35219}
eco_connect {eco1_cell__35220} B {eco1_net__35219}
eco_connect {eco1_cell__35220} X {eco1_net__35220}
eco_connect {eco1_cell__35226} A1 {eco1_net__35220}
eco_connect {eco1_cell__35221} A1 {eco1_net__35179}
eco_connect {eco1_cell__35221} A2 {eco1_net__35182}
eco_connect {eco1_cell__35221} B1 {eco1_net__35181}
eco_connect {eco1_cell__35221} Y {eco1_net__35221}
eco_connect {eco1_cell__35226} A2 {eco1_net__35221}
eco_connect {eco1_cell__35222} A {eco1_net__35174}
eco_connect {eco1_cell__35222} B_N {eco1_net__35176}
eco_connect {eco1_cell__35222} Y {eco1_net__35222}
eco_connect {eco1_cell__35225} A {eco1_net__35222}
eco_connect {eco1_cell__35225} B {eco1_net__35175}
eco_connect {eco1_cell__35224} A {_36082_}
eco_connect {eco1_cell__35224} B {strongest\[14\]}
eco_connect {eco1_cell__35224} Y {eco1_net__35224}
eco_connect {eco1_cell__35225} C {eco1_net__35224}
eco_connect {eco1_cell__35225} Y {eco1_net__35225}
eco_connect {eco1_cell__35226} B1 {eco1_net__35225}
eco_connect {eco1_cell__35226} Y {eco1_net__35226}
eco_connect {eco1_cell__35231} A2 {eco1_net__35226}
eco_connect {eco1_cell__35230} A1 {_36078_}
eco_connect {eco1_cell__35230} A2 {strongest\[4\]}
eco_connect {eco1_cell__35229} A {eco1_net__35206}
eco_connect {eco1_cell__35227} A_N {eco1_net__35185}
eco_connect {eco1_cell__35227} B {eco1_net__35210}
eco_connect {eco1_cell__35227} Y {eco1_net__35227}
eco_connect {eco1_cell__35229} B {eco1_net__35227}
eco_connect {eco1_cell__35228} A_N {eco1_net__35225}
eco_connect {eco1_cell__35228} B {eco1_net__35201}
eco_connect {eco1_cell__35228} Y {eco1_net__35228}
eco_connect {eco1_cell__35229} C {eco1_net__35228}
eco_connect {eco1_cell__35229} Y {eco1_net__35229}
eco_connect {eco1_cell__35230} B1 {eco1_net__35229}
eco_connect {eco1_cell__35230} Y {eco1_net__35230}
eco_connect {eco1_cell__35231} B1 {eco1_net__35230}
eco_connect {eco1_cell__35231} Y {eco1_net__35231}
eco_connect {eco1_cell__35234} A {eco1_net__35231}
eco_connect {eco1_cell__35234} B {_00144_}
eco_connect {eco1_cell__35234} C {_36106_}
eco_connect {eco1_cell__35233} A {candidate_magnitude\[12\]}
eco_connect {eco1_cell__35233} B {candidate_magnitude\[13\]}
eco_connect {eco1_cell__35233} C {candidate_magnitude\[14\]}
eco_connect {eco1_cell__35233} Y {eco1_net__35233}
eco_connect {eco1_cell__35234} D {eco1_net__35233}
eco_connect {eco1_cell__35234} Y {eco1_net__35234}
eco_connect {eco1_fix__36137} A_N {_36137_}
eco_connect {eco1_fix__36137} B {eco1_net__35234}
eco_connect {eco1_fix__36137} Y {eco1_fix__36137_2}
eco_connect {_81724_} B {eco1_fix__36137_2}
eco_connect {_81801_} B {eco1_fix__36137_2}
