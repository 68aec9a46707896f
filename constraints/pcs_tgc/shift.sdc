set constraints [file dirname [info script]]

# SDC_FOR_VIEWS=1 in the environment leaves the driving cells out, for
# timing views that write_timing_model would otherwise count them into.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

# SCAN CLOCK
# The muxes at the core_clk and hclk roots, after the divider and behind
# each partition's glitch-free mux hand every tree to scan_clk.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift: every scan flop takes its SI and the synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester stops core_clk, hclk and the PHYs' rx_clk during shift. Only
# the partitions' glitch-free mux controls, which stay out of scan, still
# see rx_clk.
set_case_analysis 0 [get_ports {core_clk hclk rx_clk*}]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl

# SCAN PORTS
# The tester takes a quarter of the scan period on each side (2500 ps).
# The partitions ask for no more than half of it at their pins, which
# leaves 2500 ps for the route between.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 2500 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 2500 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# In shift these reach only D pins that scan_en deselects, or come from
# flops that are shifting. They keep the same budget so that nothing is
# left untimed. tx_clk_out carries scan_clk as data for the PHY.
set data_inputs [get_ports {hresetn hsel haddr[*] hwrite htrans[*] hsize[*] hwdata[*] hready}]
set data_outputs [get_ports {tx_data* hreadyout hresp hrdata[*]}]
set_input_delay {*}$scan -max 2500 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 2500 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# HALF-PERIOD PORTS
# The partitions capture rx_data on the falling edge, and tx_clk_out is
# scan_clk inverted, which leaves on the falling edge. Of the half period
# between those edges the tester takes a quarter (1250 ps), the route to
# the partition pin a quarter, and the partition half.
set_input_delay {*}$scan -max 1250 [get_ports rx_data*]
set_input_delay {*}$scan -min 0 [get_ports rx_data*]
set_output_delay {*}$scan -max 1250 [get_ports tx_clk_out*]
set_output_delay {*}$scan -min 0 [get_ports tx_clk_out*]

# RESETS
# rst_n and rx_rst_n stay asynchronous, and scan_mode bypasses their
# synchronizers. The tester holds rx_rst_n inactive while the chains shift
# and changes it only between shift sequences, so it is bounded by one
# scan period at the partition's pin, as inside the partition, whose view
# adds the path to its registers.
set_max_delay 969.697 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]
set_false_path -hold -to [get_pins u_lane*/rx_rst_n]
