# A new cell whose name lacks the revision's prefix; the stage must stop.
eco_new_net eco1_case_idle
eco_new_cell trial_inv sg13g2_inv_1
eco_connect trial_inv A u_threshold.group_valid
eco_connect trial_inv Y eco1_case_idle
