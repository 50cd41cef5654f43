name,figure,value
rrc_group,bench_cycles,7783
rrc_group,bench_samples_per_cycle,32
rrc_group,bench_samples_per_ready_cycle,32
rrc_group,cell_area_um2,571427
rrc_group,core_area_um2,1.50828e+06
rrc_group,die_area_um2,1.54737e+06
rrc_group,excepted_endpoints,316
rrc_group,exceptions,8
rrc_group,hold_slack_ns,0.10772
rrc_group,max_delays_ns,5
rrc_group,period_ns,8.68
rrc_group,power_mw,42.0181
rrc_group,setup_slack_ns,0.756023
rrc_group,synth_cells,20586
rrc_group,timed_endpoints,27572
rrc_group,wire_length_um,2.30451e+06
rrc_top,bench_cycles,7759
rrc_top,bench_samples_per_cycle,32
rrc_top,bench_samples_per_ready_cycle,32
rrc_top,cell_area_um2,589865
rrc_top,core_area_um2,8.57938e+06
rrc_top,die_area_um2,8.69981e+06
rrc_top,excepted_endpoints,40
rrc_top,exceptions,6
rrc_top,hold_slack_ns,0.03047
rrc_top,max_delays_ns,5
rrc_top,period_ns,8.68
rrc_top,power_mw,210.388
rrc_top,setup_slack_ns,0.03959
rrc_top,synth_cells,23195
rrc_top,timed_endpoints,27527
rrc_top,wire_length_um,4.99639e+06
