set design pcs_lane

# SYNTHESIS
set top_file $::env(RTL_DIR)/pcs_lane.sv
set parameters {}
set blackboxes {}
set abc_target_ps 970
set clock_gate_min_flops 8
# Clock wrappers stay separate modules, so that no gate of a clock path
# merges with data logic
set kept_modules {clock_mux_scan clock_invert reset_sync lane_clock_mux}

# FLOORPLAN
set utilization 0.60
set aspect_ratio 3.0                    ;# east-west length over north-south height
# The frozen outline (README, RTL freeze): 60% of the routed cell area of
# the first full pass (3,362 um2), at 1:3. Sized from the synthesized cells
# instead, the core ended at 68.3%, since the tree, scan and hold repair
# came after it.
set core_size {129.708 43.2}
# The synthesized cells, each flop at its scan twin's area (2,949 um2 at
# a1922eb), take 52.6% of that core at placement. The floorplan check holds
# placement to this share; the 60% is checked after routing.
set placed_utilization 0.53
set pin_map flow/pins/pcs_lane.csv
set min_routing_layer M2
set max_routing_layer M6

# PLACEMENT
set place_density 0.68

# SCAN
# Both chains start at the east edge on tx_clk flops, run west with them,
# come back east through the receive flops and end on core_clk flops.
set scan_chains {
  {tx_clk rx_clk core_clk}
  {tx_clk rx_clk core_clk}
}
set scan_first_bit 0
set scan_excluded {u_clock_mux.*}           ;# glitch-free mux, on the raw clocks

# REPAIR
# Nets that the constraints hold by case analysis, released for the
# electrical repair
set case_released {{loopback_select$*/QN} scan_mode}
set setup_margin 20
set hold_margin 15

# ROUTING
set layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15}

# CLOCK TREE
set tx_root_delay_cells 2
set tx_root_delay_master BUFx4_ASAP7_75t_L
