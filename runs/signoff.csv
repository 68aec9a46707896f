name,figure,value
pcs_lane,bench_max_tx_latency_cycles,5
pcs_lane,bench_min_port_gbps,103.134
pcs_lane,cell_area_um2,3405.1
pcs_lane,core_area_um2,5603.39
pcs_lane,die_area_um2,5981.53
pcs_lane,excepted_endpoints,2967
pcs_lane,exceptions,27
pcs_lane,hold_slack_ns,-0.02397
pcs_lane,max_delays_ns,0.969697
pcs_lane,multicycles,1
pcs_lane,period_ns,0.969697
pcs_lane,power_mw,6.15135
pcs_lane,setup_slack_ns,-0.162694
pcs_lane,synth_cells,17511
pcs_lane,timed_endpoints,26490
pcs_lane,wire_length_um,105036
