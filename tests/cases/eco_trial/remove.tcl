# The trial edit with one start register removed as well. The removed register's output feeds
# only a hold delay cell on its scan chain, so the stage must close the chain around it.
eco_remove_cell {u_threshold.group_first$_DFF_P_}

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
