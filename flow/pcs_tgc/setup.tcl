set design pcs_tgc

# SYNTHESIS
set top_file $::env(RTL_DIR)/pcs_tgc.sv
set parameters {}
set blackboxes {pcs_lane}
set abc_target_ps 970
set clock_gate_min_flops 8
# Clock wrappers stay separate modules, so that no gate of a clock path
# merges with data logic
set kept_modules {clock_mux_scan clock_invert reset_sync}

# FLOORPLAN
set utilization 0.60                    ;# of the area east of the partitions
# The strip is sized from the routed cells of the second full pass (d7e04f8:
# 6,709 um2 with the tree, scan and hold buffers), as the partition's
# outline was. Sized from the synthesized cells (5,777 um2 with scan flops)
# it ended at 69.7% after routing.
set strip_cell_area 6709
# The synthesized cells with scan flops (5,777 um2) take 52% of those rows
# at the floorplan; the floorplan check holds them to this share.
set placed_utilization 0.52
set pin_map flow/pins/pcs_tgc.csv
set lane_channel 4.0                    ;# between partitions, at most 10 um
set macro_halo 2.0                      ;# rows cut around partitions and banks
set phy_column_margin 0.216             ;# die edge to the PHY port column
# The column's width also sets the partitions' east edge against the global
# router's 0.57 um cells. With the edge 0.02 um into a cell, the cell
# that holds the 250 east pins lay almost wholly over the partition, and
# global route overflowed there; 0.22 um, as before the column, routes.
set phy_column_width 1.512              ;# port buffers between two taps a row
set bank_gap 1.08                       ;# between banks of one stack
set min_routing_layer M2
set max_routing_layer M7

# PLACEMENT
set place_density 0.68

# SCAN
# Bits 0 to 15 of scan_in and scan_out are the partitions' chains. Chains
# 16 to 18 hold core_clk flops. Chain 19 starts on the hclk flops, goes on
# through core_clk flops and ends on the one tx_clk flop.
set scan_chains {
  {core_clk}
  {core_clk}
  {core_clk}
  {hclk core_clk tx_clk}
}
set scan_first_bit 16
set scan_tail_reset {core_rst_n$*}          ;# the core reset register, whose fan-out a chain must end on
set scan_excluded {u_clocks.tx_divider$*}   ;# tx_clk divider, drives the clock

# REPAIR
# Nets that the constraints hold by case analysis, released for the
# electrical repair
set case_released {scan_mode}
set setup_margin 20
set hold_margin 15

# ROUTING
set layer_adjustments {M2 0.45 M3 0.35 M4 0.2 M5 0.15 M6 0.15 M7 0.15}
