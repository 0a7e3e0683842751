name,figure,value
portolan_pra,bench_first_fill_cycles,22
portolan_pra,bench_orders_per_lane_cycle,1
portolan_pra,cell_area_um2,9731.23
portolan_pra,core_area_um2,23609.5
portolan_pra,die_area_um2,24984.7
portolan_pra,excepted_endpoints,3484
portolan_pra,exceptions,10
portolan_pra,hold_slack_ns,0.006535
portolan_pra,max_delays_ns,1.2412
portolan_pra,period_ns,1.2412
portolan_pra,power_mw,46.6685
portolan_pra,setup_slack_ns,0.02788
portolan_pra,synth_cells,50599
portolan_pra,timed_endpoints,43574
portolan_pra,wire_length_um,377482
portolan_pra_876,bench_first_fill_cycles,22
portolan_pra_876,bench_orders_per_lane_cycle,1
portolan_pra_876,cell_area_um2,9904.72
portolan_pra_876,core_area_um2,23609.5
portolan_pra_876,die_area_um2,24984.7
portolan_pra_876,excepted_endpoints,3554
portolan_pra_876,exceptions,10
portolan_pra_876,hold_slack_ns,0.006846
portolan_pra_876,max_delays_ns,1.1408
portolan_pra_876,period_ns,1.1408
portolan_pra_876,power_mw,50.285
portolan_pra_876,setup_slack_ns,0.028247
portolan_pra_876,synth_cells,53064
portolan_pra_876,timed_endpoints,44118
portolan_pra_876,wire_length_um,390164
portolan_pra_876_rs,bench_first_fill_cycles,22
portolan_pra_876_rs,bench_orders_per_lane_cycle,1
portolan_pra_876_rs,cell_area_um2,9944.89
portolan_pra_876_rs,core_area_um2,23609.5
portolan_pra_876_rs,die_area_um2,24984.7
portolan_pra_876_rs,excepted_endpoints,3556
portolan_pra_876_rs,exceptions,10
portolan_pra_876_rs,hold_slack_ns,0.006856
portolan_pra_876_rs,max_delays_ns,1.1408
portolan_pra_876_rs,period_ns,1.1408
portolan_pra_876_rs,power_mw,50.5999
portolan_pra_876_rs,setup_slack_ns,0.026993
portolan_pra_876_rs,synth_cells,52528
portolan_pra_876_rs,timed_endpoints,44122
portolan_pra_876_rs,wire_length_um,397478
portolan_pra_876_vt,bench_first_fill_cycles,22
portolan_pra_876_vt,bench_orders_per_lane_cycle,1
portolan_pra_876_vt,cell_area_um2,9904.72
portolan_pra_876_vt,core_area_um2,23609.5
portolan_pra_876_vt,die_area_um2,24984.7
portolan_pra_876_vt,excepted_endpoints,3554
portolan_pra_876_vt,exceptions,10
portolan_pra_876_vt,hold_slack_ns,0.0047
portolan_pra_876_vt,max_delays_ns,1.1408
portolan_pra_876_vt,period_ns,1.1408
portolan_pra_876_vt,power_mw,50.2861
portolan_pra_876_vt,setup_slack_ns,0.028247
portolan_pra_876_vt,synth_cells,53064
portolan_pra_876_vt,timed_endpoints,44118
portolan_pra_876_vt,wire_length_um,390164
portolan_pra_eco1,bench_first_fill_cycles,22
portolan_pra_eco1,bench_orders_per_lane_cycle,1
portolan_pra_eco1,cell_area_um2,9870.27
portolan_pra_eco1,core_area_um2,23609.5
portolan_pra_eco1,die_area_um2,24984.7
portolan_pra_eco1,excepted_endpoints,3552
portolan_pra_eco1,exceptions,10
portolan_pra_eco1,hold_slack_ns,0.006624
portolan_pra_eco1,max_delays_ns,1.2412
portolan_pra_eco1,period_ns,1.2412
portolan_pra_eco1,power_mw,46.7256
portolan_pra_eco1,setup_slack_ns,0.020989
portolan_pra_eco1,synth_cells,51208
portolan_pra_eco1,timed_endpoints,44114
portolan_pra_eco1,wire_length_um,392182
portolan_pra_eco2,bench_first_fill_cycles,22
portolan_pra_eco2,bench_orders_per_lane_cycle,1
portolan_pra_eco2,cell_area_um2,9973.08
portolan_pra_eco2,core_area_um2,23609.5
portolan_pra_eco2,die_area_um2,24984.7
portolan_pra_eco2,excepted_endpoints,3568
portolan_pra_eco2,exceptions,10
portolan_pra_eco2,hold_slack_ns,0.006612
portolan_pra_eco2,max_delays_ns,1.2412
portolan_pra_eco2,period_ns,1.2412
portolan_pra_eco2,power_mw,46.7119
portolan_pra_eco2,setup_slack_ns,0.020973
portolan_pra_eco2,synth_cells,51609
portolan_pra_eco2,timed_endpoints,44118
portolan_pra_eco2,wire_length_um,393747
portolan_pra_l8,bench_first_fill_cycles,22
portolan_pra_l8,bench_orders_per_lane_cycle,1
portolan_pra_l8,cell_area_um2,11108.4
portolan_pra_l8,core_area_um2,26325.6
portolan_pra_l8,die_area_um2,27776.6
portolan_pra_l8,excepted_endpoints,3556
portolan_pra_l8,exceptions,10
portolan_pra_l8,hold_slack_ns,0.005804
portolan_pra_l8,max_delays_ns,1.2412
portolan_pra_l8,period_ns,1.2412
portolan_pra_l8,power_mw,52.1916
portolan_pra_l8,setup_slack_ns,0.026657
portolan_pra_l8,synth_cells,56126
portolan_pra_l8,timed_endpoints,48260
portolan_pra_l8,wire_length_um,443146
portolan_pra_l8_876,bench_first_fill_cycles,22
portolan_pra_l8_876,bench_orders_per_lane_cycle,1
portolan_pra_l8_876,cell_area_um2,11491.8
portolan_pra_l8_876,core_area_um2,26325.6
portolan_pra_l8_876,die_area_um2,27776.6
portolan_pra_l8_876,excepted_endpoints,3590
portolan_pra_l8_876,exceptions,10
portolan_pra_l8_876,hold_slack_ns,0.007086
portolan_pra_l8_876,max_delays_ns,1.1408
portolan_pra_l8_876,period_ns,1.1408
portolan_pra_l8_876,power_mw,47.5109
portolan_pra_l8_876,setup_slack_ns,0.021065
portolan_pra_l8_876,synth_cells,57983
portolan_pra_l8_876,timed_endpoints,49836
portolan_pra_l8_876,wire_length_um,487220
portolan_pra_l8_eco2,bench_first_fill_cycles,22
portolan_pra_l8_eco2,bench_orders_per_lane_cycle,1
portolan_pra_l8_eco2,cell_area_um2,11112.4
portolan_pra_l8_eco2,core_area_um2,26325.6
portolan_pra_l8_eco2,die_area_um2,27776.6
portolan_pra_l8_eco2,excepted_endpoints,3602
portolan_pra_l8_eco2,exceptions,10
portolan_pra_l8_eco2,hold_slack_ns,0.007548
portolan_pra_l8_eco2,max_delays_ns,1.2412
portolan_pra_l8_eco2,period_ns,1.2412
portolan_pra_l8_eco2,power_mw,43.7453
portolan_pra_l8_eco2,setup_slack_ns,0.021692
portolan_pra_l8_eco2,synth_cells,57579
portolan_pra_l8_eco2,timed_endpoints,49832
portolan_pra_l8_eco2,wire_length_um,463087
portolan_pra_l8_pr,bench_first_fill_cycles,22
portolan_pra_l8_pr,bench_orders_per_lane_cycle,1
portolan_pra_l8_pr,cell_area_um2,10989.6
portolan_pra_l8_pr,core_area_um2,26325.6
portolan_pra_l8_pr,die_area_um2,27776.6
portolan_pra_l8_pr,excepted_endpoints,3586
portolan_pra_l8_pr,exceptions,10
portolan_pra_l8_pr,hold_slack_ns,0.00753
portolan_pra_l8_pr,max_delays_ns,1.2412
portolan_pra_l8_pr,period_ns,1.2412
portolan_pra_l8_pr,power_mw,43.7621
portolan_pra_l8_pr,setup_slack_ns,0.022099
portolan_pra_l8_pr,synth_cells,57471
portolan_pra_l8_pr,timed_endpoints,49828
portolan_pra_l8_pr,wire_length_um,461199
portolan_pra_l8_sp,bench_first_fill_cycles,22
portolan_pra_l8_sp,bench_orders_per_lane_cycle,1
portolan_pra_l8_sp,cell_area_um2,11112.4
portolan_pra_l8_sp,core_area_um2,26325.6
portolan_pra_l8_sp,die_area_um2,27776.6
portolan_pra_l8_sp,excepted_endpoints,3586
portolan_pra_l8_sp,exceptions,10
portolan_pra_l8_sp,hold_slack_ns,0.00753
portolan_pra_l8_sp,max_delays_ns,1.2412
portolan_pra_l8_sp,period_ns,1.2412
portolan_pra_l8_sp,power_mw,43.7626
portolan_pra_l8_sp,setup_slack_ns,0.02169
portolan_pra_l8_sp,synth_cells,57471
portolan_pra_l8_sp,timed_endpoints,49828
portolan_pra_l8_sp,wire_length_um,461969
portolan_pra_sp,bench_first_fill_cycles,22
portolan_pra_sp,bench_orders_per_lane_cycle,1
portolan_pra_sp,cell_area_um2,9973.08
portolan_pra_sp,core_area_um2,23609.5
portolan_pra_sp,die_area_um2,24984.7
portolan_pra_sp,excepted_endpoints,3552
portolan_pra_sp,exceptions,10
portolan_pra_sp,hold_slack_ns,0.006612
portolan_pra_sp,max_delays_ns,1.2412
portolan_pra_sp,period_ns,1.2412
portolan_pra_sp,power_mw,46.7275
portolan_pra_sp,setup_slack_ns,0.020973
portolan_pra_sp,synth_cells,51208
portolan_pra_sp,timed_endpoints,44114
portolan_pra_sp,wire_length_um,392860
