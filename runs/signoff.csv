name,figure,value
rrc_group,bench_cycles,7783
rrc_group,bench_samples_per_cycle,32
rrc_group,bench_samples_per_ready_cycle,32
rrc_group,cell_area_um2,568573
rrc_group,core_area_um2,1.48981e+06
rrc_group,die_area_um2,1.52872e+06
rrc_group,excepted_endpoints,316
rrc_group,exceptions,8
rrc_group,hold_slack_ns,0.085502
rrc_group,max_delays_ns,5
rrc_group,period_ns,8.68
rrc_group,power_mw,41.7726
rrc_group,setup_slack_ns,1.03408
rrc_group,synth_cells,19788
rrc_group,timed_endpoints,27572
rrc_group,wire_length_um,2.40039e+06
rrc_top,bench_cycles,7783
rrc_top,bench_samples_per_cycle,32
rrc_top,bench_samples_per_ready_cycle,32
rrc_top,cell_area_um2,687492
rrc_top,core_area_um2,8.78006e+06
rrc_top,die_area_um2,8.90096e+06
rrc_top,excepted_endpoints,40
rrc_top,exceptions,6
rrc_top,hold_slack_ns,0.109827
rrc_top,max_delays_ns,5
rrc_top,period_ns,8.68
rrc_top,power_mw,209.726
rrc_top,setup_slack_ns,0.172945
rrc_top,synth_cells,31348
rrc_top,timed_endpoints,30675
rrc_top,wire_length_um,4.34081e+06
