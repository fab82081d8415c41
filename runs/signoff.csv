name,figure,value
vma,bench_apb_access_max_cycles,11
vma,bench_apb_access_min_cycles,10
vma,bench_binned_sample_pct,100
vma,bench_busy_end_ns,467771
vma,bench_busy_start_ns,53403
vma,bench_dac_latency_cycles,15
vma,bench_dac_update_cycles,8
vma,bench_idle_end_ns,519667
vma,bench_idle_start_ns,469663
vma,bench_mac_lanes,8
vma,cell_area_um2,662194
vma,core_area_um2,3.20963e+06
vma,dac_update_lane_cycles,64
vma,die_area_um2,3.36997e+06
vma,excepted_endpoints,208
vma,exceptions,13
vma,hold_slack_ns,0.021891
vma,max_delays_ns,68.333
vma,period_ns,8.333
vma,power_mw,13.7049
vma,setup_slack_ns,0.543396
vma,synth_cells,41787
vma,timed_endpoints,28472
vma,wire_length_um,2.47148e+06
vma-1_3,bench_apb_access_max_cycles,11
vma-1_3,bench_apb_access_min_cycles,10
vma-1_3,bench_binned_sample_pct,100
vma-1_3,bench_busy_end_ns,467771
vma-1_3,bench_busy_start_ns,53403
vma-1_3,bench_dac_latency_cycles,15
vma-1_3,bench_dac_update_cycles,8
vma-1_3,bench_idle_end_ns,519667
vma-1_3,bench_idle_start_ns,469663
vma-1_3,bench_mac_lanes,8
vma-1_3,cell_area_um2,659453
vma-1_3,core_area_um2,3.20963e+06
vma-1_3,dac_update_lane_cycles,64
vma-1_3,die_area_um2,3.36997e+06
vma-1_3,excepted_endpoints,208
vma-1_3,exceptions,13
vma-1_3,hold_slack_ns,0.012928
vma-1_3,max_delays_ns,68.333
vma-1_3,period_ns,8.333
vma-1_3,power_mw,12.7219
vma-1_3,setup_slack_ns,0.312991
vma-1_3,synth_cells,41787
vma-1_3,timed_endpoints,28370
vma-1_3,wire_length_um,2.44015e+06
vma-1_3_1,bench_apb_access_max_cycles,11
vma-1_3_1,bench_apb_access_min_cycles,10
vma-1_3_1,bench_binned_sample_pct,100
vma-1_3_1,bench_busy_end_ns,467771
vma-1_3_1,bench_busy_start_ns,53403
vma-1_3_1,bench_dac_latency_cycles,15
vma-1_3_1,bench_dac_update_cycles,8
vma-1_3_1,bench_idle_end_ns,519667
vma-1_3_1,bench_idle_start_ns,469663
vma-1_3_1,bench_mac_lanes,8
vma-1_3_1,cell_area_um2,659453
vma-1_3_1,core_area_um2,3.20963e+06
vma-1_3_1,dac_update_lane_cycles,64
vma-1_3_1,die_area_um2,3.36997e+06
vma-1_3_1,excepted_endpoints,208
vma-1_3_1,exceptions,13
vma-1_3_1,hold_slack_ns,0.012876
vma-1_3_1,max_delays_ns,68.333
vma-1_3_1,period_ns,8.333
vma-1_3_1,power_mw,12.7222
vma-1_3_1,setup_slack_ns,0.312423
vma-1_3_1,synth_cells,41787
vma-1_3_1,timed_endpoints,28316
vma-1_3_1,wire_length_um,2.44051e+06
vma_pair,bench_apb_access_max_cycles,11
vma_pair,bench_apb_access_min_cycles,10
vma_pair,bench_binned_sample_pct,100
vma_pair,bench_dac_latency_cycles,15
vma_pair,bench_dac_update_cycles,8
vma_pair,bench_mac_lanes,8
vma_pair,cell_area_um2,14261.2
vma_pair,core_area_um2,7.10508e+06
vma_pair,die_area_um2,7.47755e+06
vma_pair,excepted_endpoints,0
vma_pair,exceptions,4
vma_pair,hold_slack_ns,0.100801
vma_pair,period_ns,8.333
vma_pair,power_mw,27.7986
vma_pair,setup_slack_ns,0.029541
vma_pair,synth_cells,0
vma_pair,timed_endpoints,1106
vma_pair,wire_length_um,51616.4
vma_pair-1_3,bench_apb_access_max_cycles,11
vma_pair-1_3,bench_apb_access_min_cycles,10
vma_pair-1_3,bench_binned_sample_pct,100
vma_pair-1_3,bench_dac_latency_cycles,15
vma_pair-1_3,bench_dac_update_cycles,8
vma_pair-1_3,bench_mac_lanes,8
vma_pair-1_3,cell_area_um2,14330.1
vma_pair-1_3,core_area_um2,7.10508e+06
vma_pair-1_3,die_area_um2,7.47755e+06
vma_pair-1_3,excepted_endpoints,0
vma_pair-1_3,exceptions,4
vma_pair-1_3,hold_slack_ns,0.088408
vma_pair-1_3,period_ns,8.333
vma_pair-1_3,power_mw,25.8328
vma_pair-1_3,setup_slack_ns,0.041511
vma_pair-1_3,synth_cells,0
vma_pair-1_3,timed_endpoints,1106
vma_pair-1_3,wire_length_um,51680.1
vma_pair-1_3_1,bench_apb_access_max_cycles,11
vma_pair-1_3_1,bench_apb_access_min_cycles,10
vma_pair-1_3_1,bench_binned_sample_pct,100
vma_pair-1_3_1,bench_dac_latency_cycles,15
vma_pair-1_3_1,bench_dac_update_cycles,8
vma_pair-1_3_1,bench_mac_lanes,8
vma_pair-1_3_1,cell_area_um2,14330.1
vma_pair-1_3_1,core_area_um2,7.10508e+06
vma_pair-1_3_1,die_area_um2,7.47755e+06
vma_pair-1_3_1,excepted_endpoints,0
vma_pair-1_3_1,exceptions,4
vma_pair-1_3_1,hold_slack_ns,0.088378
vma_pair-1_3_1,period_ns,8.333
vma_pair-1_3_1,power_mw,25.8333
vma_pair-1_3_1,setup_slack_ns,0.041511
vma_pair-1_3_1,synth_cells,0
vma_pair-1_3_1,timed_endpoints,1106
vma_pair-1_3_1,wire_length_um,51675.9
