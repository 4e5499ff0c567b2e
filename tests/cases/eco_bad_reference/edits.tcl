# A new flop whose reference is a gate, not a register; the stage must stop.
eco_new_net eco1_case_q
eco_new_register eco1_case_flop sg13g2_dfrbpq_1 _80305_
eco_connect eco1_case_flop D u_threshold.scan_run
eco_connect eco1_case_flop Q eco1_case_q
