name,figure,value
portolan_pra,bench_first_fill_cycles,22
portolan_pra,bench_orders_per_lane_cycle,1
portolan_pra,cell_area_um2,8769.46
portolan_pra,core_area_um2,21426.8
portolan_pra,die_area_um2,22737.8
portolan_pra,excepted_endpoints,3480
portolan_pra,exceptions,10
portolan_pra,hold_slack_ns,0.003846
portolan_pra,max_delays_ns,1.2412
portolan_pra,period_ns,1.2412
portolan_pra,power_mw,41.504
portolan_pra,setup_slack_ns,0.034733
portolan_pra,synth_cells,46515
portolan_pra,timed_endpoints,39442
portolan_pra,wire_length_um,328426
