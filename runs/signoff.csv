name,figure,value
rrc_group,bench_cycles,7759
rrc_group,bench_samples_per_cycle,32
rrc_group,bench_samples_per_ready_cycle,32
rrc_group,cell_area_um2,561092
rrc_group,core_area_um2,1.48981e+06
rrc_group,die_area_um2,1.52872e+06
rrc_group,excepted_endpoints,316
rrc_group,exceptions,8
rrc_group,hold_slack_ns,0.086814
rrc_group,max_delays_ns,5
rrc_group,period_ns,8.68
rrc_group,power_mw,41.7276
rrc_group,setup_slack_ns,0.871209
rrc_group,synth_cells,19995
rrc_group,timed_endpoints,27372
rrc_group,wire_length_um,2.23023e+06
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
rrc_top_eco,bench_cycles,7783
rrc_top_eco,bench_samples_per_cycle,32
rrc_top_eco,bench_samples_per_ready_cycle,32
rrc_top_eco,cell_area_um2,675305
rrc_top_eco,core_area_um2,8.57938e+06
rrc_top_eco,die_area_um2,8.69981e+06
rrc_top_eco,excepted_endpoints,40
rrc_top_eco,exceptions,6
rrc_top_eco,hold_slack_ns,-1.63365
rrc_top_eco,max_delays_ns,5
rrc_top_eco,period_ns,8.68
rrc_top_eco,power_mw,211.405
rrc_top_eco,setup_slack_ns,-30.4706
rrc_top_eco,synth_cells,30066
rrc_top_eco,timed_endpoints,30563
rrc_top_eco,wire_length_um,5.76412e+06
