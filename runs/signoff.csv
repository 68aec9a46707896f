name,figure,value
pcs_lane,bench_max_tx_latency_cycles,5
pcs_lane,bench_min_port_gbps,103.134
pcs_lane,cell_area_um2,3344.03
pcs_lane,core_area_um2,4920.75
pcs_lane,die_area_um2,5275.34
pcs_lane,excepted_endpoints,2950
pcs_lane,exceptions,27
pcs_lane,hold_slack_ns,-0.414393
pcs_lane,max_delays_ns,0.969697
pcs_lane,multicycles,1
pcs_lane,period_ns,0.969697
pcs_lane,power_mw,5.99341
pcs_lane,setup_slack_ns,-0.164
pcs_lane,synth_cells,17511
pcs_lane,timed_endpoints,26490
pcs_lane,wire_length_um,100211
