# Trial edit on the threshold stage: the set-scan start becomes a one-cycle pulse that a new
# register holds, and one reader of group_valid takes that register instead.
eco_new_net eco1_trial_idle
eco_new_net eco1_trial_start
eco_new_net eco1_trial_started

eco_new_cell eco1_trial_inv sg13g2_inv_1
eco_connect eco1_trial_inv A u_threshold.group_valid
eco_connect eco1_trial_inv Y eco1_trial_idle

eco_new_cell eco1_trial_and sg13g2_and2_1
eco_connect eco1_trial_and A u_threshold.scan_run
eco_connect eco1_trial_and B eco1_trial_idle
eco_connect eco1_trial_and X eco1_trial_start

eco_new_register eco1_trial_pulse sg13g2_dfrbpq_1 {u_threshold.group_valid$_DFF_PN0_}
eco_connect eco1_trial_pulse D eco1_trial_start
eco_connect eco1_trial_pulse Q eco1_trial_started

eco_connect _80305_ B eco1_trial_started
