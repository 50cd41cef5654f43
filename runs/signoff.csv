name,figure,value
rrc_group,bench_cycles,7783
rrc_group,bench_pace_first_word_cycles,0
rrc_group,bench_pace_inside_cycles,0
rrc_group,bench_pace_large_start_cycles,0
rrc_group,bench_pace_small_start_cycles,0
rrc_group,bench_samples_per_cycle,32
rrc_group,bench_samples_per_ready_cycle,32
rrc_group,cell_area_um2,569954
rrc_group,core_area_um2,1.49597e+06
rrc_group,die_area_um2,1.53494e+06
rrc_group,excepted_endpoints,316
rrc_group,exceptions,8
rrc_group,hold_slack_ns,0.103081
rrc_group,max_delays_ns,5
rrc_group,period_ns,8.68
rrc_group,power_mw,41.6356
rrc_group,setup_slack_ns,1.08379
rrc_group,synth_cells,20192
rrc_group,timed_endpoints,27566
rrc_group,wire_length_um,2.33113e+06
rrc_top,bench_cycles,7783
rrc_top,bench_pace_first_word_cycles,0
rrc_top,bench_pace_inside_cycles,0
rrc_top,bench_pace_large_start_cycles,0
rrc_top,bench_pace_small_start_cycles,0
rrc_top,bench_samples_per_cycle,32
rrc_top,bench_samples_per_ready_cycle,32
rrc_top,cell_area_um2,675605
rrc_top,core_area_um2,8.80515e+06
rrc_top,die_area_um2,8.9261e+06
rrc_top,excepted_endpoints,40
rrc_top,exceptions,6
rrc_top,hold_slack_ns,0.099835
rrc_top,max_delays_ns,5
rrc_top,period_ns,8.68
rrc_top,power_mw,209.382
rrc_top,setup_slack_ns,0.363413
rrc_top,synth_cells,31349
rrc_top,timed_endpoints,30675
rrc_top,wire_length_um,4.51473e+06
