name,figure,value
pcs_lane,bench_max_tx_latency_cycles,5
pcs_lane,bench_min_port_gbps,103.134
pcs_lane,cell_area_um2,3361.54
pcs_lane,core_area_um2,5603.39
pcs_lane,die_area_um2,5981.53
pcs_lane,excepted_endpoints,2867
pcs_lane,exceptions,29
pcs_lane,hold_slack_ns,0.005628
pcs_lane,max_delays_ns,10.9697
pcs_lane,multicycles,1
pcs_lane,period_ns,0.969697
pcs_lane,power_mw,5.97529
pcs_lane,setup_slack_ns,0.03422
pcs_lane,synth_cells,17378
pcs_lane,timed_endpoints,26488
pcs_lane,wire_length_um,103209
pcs_tgc,bench_max_tx_latency_cycles,5
pcs_tgc,bench_min_port_gbps,103.134
pcs_tgc,cell_area_um2,6687.26
pcs_tgc,core_area_um2,67240.4
pcs_tgc,die_area_um2,68121.8
pcs_tgc,excepted_endpoints,1474
pcs_tgc,exceptions,18
pcs_tgc,hold_slack_ns,0.002757
pcs_tgc,max_delays_ns,10.9697
pcs_tgc,multicycles,1
pcs_tgc,period_ns,0.969697
pcs_tgc,power_mw,144.49
pcs_tgc,setup_slack_ns,0.006609
pcs_tgc,synth_cells,37900
pcs_tgc,timed_endpoints,56346
pcs_tgc,wire_length_um,360003
