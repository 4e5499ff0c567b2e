name,figure,value
rovereto_ce,bench_frame_cycles,54286
rovereto_ce,cell_area_um2,1.14056e+06
rovereto_ce,core_area_um2,3.89338e+06
rovereto_ce,die_area_um2,3.98119e+06
rovereto_ce,excepted_endpoints,1484
rovereto_ce,exceptions,16
rovereto_ce,hold_slack_ns,0.026398
rovereto_ce,max_delays_ns,8.2672
rovereto_ce,period_ns,8.2672
rovereto_ce,power_mw,74.2937
rovereto_ce,setup_slack_ns,0.098912
rovereto_ce,synth_cells,55757
rovereto_ce,timed_endpoints,33397
rovereto_ce,wire_length_um,4.18507e+06
rovereto_ce_compact,bench_frame_cycles,54286
rovereto_ce_compact,cell_area_um2,1.09452e+06
rovereto_ce_compact,core_area_um2,2.90592e+06
rovereto_ce_compact,die_area_um2,2.98185e+06
rovereto_ce_compact,excepted_endpoints,1494
rovereto_ce_compact,exceptions,16
rovereto_ce_compact,hold_slack_ns,0.054692
rovereto_ce_compact,max_delays_ns,8.2672
rovereto_ce_compact,period_ns,8.2672
rovereto_ce_compact,power_mw,74.6499
rovereto_ce_compact,setup_slack_ns,0.145709
rovereto_ce_compact,synth_cells,55696
rovereto_ce_compact,timed_endpoints,33547
rovereto_ce_compact,wire_length_um,3.81011e+06
rovereto_ce_compact_eco3,bench_frame_cycles,54286
rovereto_ce_compact_eco3,cell_area_um2,1.09452e+06
rovereto_ce_compact_eco3,core_area_um2,2.90592e+06
rovereto_ce_compact_eco3,die_area_um2,2.98185e+06
rovereto_ce_compact_eco3,excepted_endpoints,1494
rovereto_ce_compact_eco3,exceptions,16
rovereto_ce_compact_eco3,hold_slack_ns,0.054692
rovereto_ce_compact_eco3,max_delays_ns,8.2672
rovereto_ce_compact_eco3,period_ns,8.2672
rovereto_ce_compact_eco3,power_mw,74.6505
rovereto_ce_compact_eco3,setup_slack_ns,0.10244
rovereto_ce_compact_eco3,synth_cells,55627
rovereto_ce_compact_eco3,timed_endpoints,33547
rovereto_ce_compact_eco3,wire_length_um,3.81053e+06
rovereto_ce_compact_lp,bench_frame_cycles,54286
rovereto_ce_compact_lp,cell_area_um2,1.05605e+06
rovereto_ce_compact_lp,core_area_um2,2.90592e+06
rovereto_ce_compact_lp,die_area_um2,2.98185e+06
rovereto_ce_compact_lp,excepted_endpoints,1496
rovereto_ce_compact_lp,exceptions,16
rovereto_ce_compact_lp,hold_slack_ns,0.046081
rovereto_ce_compact_lp,max_delays_ns,8.2672
rovereto_ce_compact_lp,period_ns,8.2672
rovereto_ce_compact_lp,power_mw,61.8165
rovereto_ce_compact_lp,setup_slack_ns,0.095265
rovereto_ce_compact_lp,synth_cells,55655
rovereto_ce_compact_lp,timed_endpoints,33572
rovereto_ce_compact_lp,wire_length_um,3.79694e+06
rovereto_ce_compact_lp_eco4,bench_frame_cycles,54286
rovereto_ce_compact_lp_eco4,cell_area_um2,1.05607e+06
rovereto_ce_compact_lp_eco4,core_area_um2,2.90592e+06
rovereto_ce_compact_lp_eco4,die_area_um2,2.98185e+06
rovereto_ce_compact_lp_eco4,eco_cells,2
rovereto_ce_compact_lp_eco4,excepted_endpoints,1508
rovereto_ce_compact_lp_eco4,exceptions,16
rovereto_ce_compact_lp_eco4,hold_slack_ns,0.046081
rovereto_ce_compact_lp_eco4,max_delays_ns,8.2672
rovereto_ce_compact_lp_eco4,period_ns,8.2672
rovereto_ce_compact_lp_eco4,power_mw,61.817
rovereto_ce_compact_lp_eco4,setup_slack_ns,0.095262
rovereto_ce_compact_lp_eco4,synth_cells,55574
rovereto_ce_compact_lp_eco4,timed_endpoints,33578
rovereto_ce_compact_lp_eco4,wire_length_um,3.79709e+06
rovereto_ce_compact_lp_eco5,bench_frame_cycles,54286
rovereto_ce_compact_lp_eco5,cell_area_um2,1.05653e+06
rovereto_ce_compact_lp_eco5,core_area_um2,2.90592e+06
rovereto_ce_compact_lp_eco5,die_area_um2,2.98185e+06
rovereto_ce_compact_lp_eco5,eco_cells,25
rovereto_ce_compact_lp_eco5,excepted_endpoints,1536
rovereto_ce_compact_lp_eco5,exceptions,16
rovereto_ce_compact_lp_eco5,hold_slack_ns,0.045706
rovereto_ce_compact_lp_eco5,max_delays_ns,8.2672
rovereto_ce_compact_lp_eco5,period_ns,8.2672
rovereto_ce_compact_lp_eco5,power_mw,61.8357
rovereto_ce_compact_lp_eco5,setup_slack_ns,0.095265
rovereto_ce_compact_lp_eco5,synth_cells,55679
rovereto_ce_compact_lp_eco5,timed_endpoints,33598
rovereto_ce_compact_lp_eco5,wire_length_um,3.79847e+06
rovereto_ce_eco1,bench_frame_cycles,54286
rovereto_ce_eco1,cell_area_um2,1.14113e+06
rovereto_ce_eco1,core_area_um2,3.89338e+06
rovereto_ce_eco1,die_area_um2,3.98119e+06
rovereto_ce_eco1,eco_cells,52
rovereto_ce_eco1,excepted_endpoints,1484
rovereto_ce_eco1,exceptions,16
rovereto_ce_eco1,hold_slack_ns,0.026424
rovereto_ce_eco1,max_delays_ns,8.2672
rovereto_ce_eco1,period_ns,8.2672
rovereto_ce_eco1,power_mw,74.3089
rovereto_ce_eco1,setup_slack_ns,0.098895
rovereto_ce_eco1,synth_cells,55637
rovereto_ce_eco1,timed_endpoints,33397
rovereto_ce_eco1,wire_length_um,4.19135e+06
rovereto_ce_eco2,bench_frame_cycles,54286
rovereto_ce_eco2,cell_area_um2,1.14199e+06
rovereto_ce_eco2,core_area_um2,3.89338e+06
rovereto_ce_eco2,die_area_um2,3.98119e+06
rovereto_ce_eco2,eco_cells,60
rovereto_ce_eco2,excepted_endpoints,1494
rovereto_ce_eco2,exceptions,16
rovereto_ce_eco2,hold_slack_ns,0.026565
rovereto_ce_eco2,max_delays_ns,8.2672
rovereto_ce_eco2,period_ns,8.2672
rovereto_ce_eco2,power_mw,74.3235
rovereto_ce_eco2,setup_slack_ns,0.077441
rovereto_ce_eco2,synth_cells,55696
rovereto_ce_eco2,timed_endpoints,33419
rovereto_ce_eco2,wire_length_um,4.20473e+06
rovereto_ce_eco4,bench_frame_cycles,54286
rovereto_ce_eco4,cell_area_um2,1.142e+06
rovereto_ce_eco4,core_area_um2,3.89338e+06
rovereto_ce_eco4,die_area_um2,3.98119e+06
rovereto_ce_eco4,eco_cells,5
rovereto_ce_eco4,excepted_endpoints,1506
rovereto_ce_eco4,exceptions,16
rovereto_ce_eco4,hold_slack_ns,0.02658
rovereto_ce_eco4,max_delays_ns,8.2672
rovereto_ce_eco4,period_ns,8.2672
rovereto_ce_eco4,power_mw,74.3238
rovereto_ce_eco4,setup_slack_ns,0.077458
rovereto_ce_eco4,synth_cells,55578
rovereto_ce_eco4,timed_endpoints,33425
rovereto_ce_eco4,wire_length_um,4.20507e+06
rovereto_ce_eco5,bench_frame_cycles,54286
rovereto_ce_eco5,cell_area_um2,1.1424e+06
rovereto_ce_eco5,core_area_um2,3.89338e+06
rovereto_ce_eco5,die_area_um2,3.98119e+06
rovereto_ce_eco5,eco_cells,24
rovereto_ce_eco5,excepted_endpoints,1534
rovereto_ce_eco5,exceptions,16
rovereto_ce_eco5,hold_slack_ns,0.02664
rovereto_ce_eco5,max_delays_ns,8.2672
rovereto_ce_eco5,period_ns,8.2672
rovereto_ce_eco5,power_mw,74.3431
rovereto_ce_eco5,setup_slack_ns,0.077458
rovereto_ce_eco5,synth_cells,55775
rovereto_ce_eco5,timed_endpoints,33445
rovereto_ce_eco5,wire_length_um,4.20611e+06
