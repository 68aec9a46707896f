set constraints [file dirname [info script]]

# SDC_FOR_VIEWS=1 in the environment gives the constraints for this block's
# timing views. They leave out the driving cells, which write_timing_model
# would count into every arc.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

# SCAN CLOCK
# The top hands every tree to scan_clk, so it arrives on both clock pins.
# rx_clk is not driven in shift, and the glitch-free mux is forced to its
# tx_clk input.
create_clock -name scan_clk -period 10000 [get_ports {core_clk tx_clk}]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# MODE
# Scan shift: every scan flop takes its SI and the synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The PHY holds rx_clk in shift. It clocks only the rx side of the
# glitch-free mux, whose flops are out of scan and which scan_mode overrides.
set_case_analysis 0 [get_ports rx_clk]

# With rx_clk held, the rx side's enable cannot change. It is held off here
# (QN high); either value leaves the forced mux and every shift path the
# same.
set_case_analysis 1 [get_pins {*rx_enabled$*/QN}]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source /opt/signoff/sdc.tcl

# SCAN PORTS
# The chains begin and end on core_clk or tx_clk flops at the east edge.
# The top takes half of the scan period (5000 ps: its ports, the tester and
# the route across the die) and the partition the other half.
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# In shift these reach only D pins that scan_en deselects, or come from
# flops that are shifting. They keep the same split so that nothing is left
# untimed.
set data_inputs [get_ports {core_rst_n tx_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
  cfg_am_spacing[*] rxq_pop txq_data[*] txq_valid}]
set data_outputs [get_ports {tx_data[*] cfg_ack cfg_err cfg_rdata[*] rxq_valid rxq_payload[*] rxq_header_ok
  rxq_lane[*] rxq_marker lane_locked[*] lane_overflow}]
set_input_delay {*}$scan -max 5000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 5000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs

# HALF-PERIOD PORTS
# rx_data is captured on the falling edge, and tx_clk_out carries scan_clk
# inverted, so it leaves on the falling edge. Each has half of the scan
# period between its edges, and the outside takes half of that (2500 ps:
# the tester and the top's route, 1250 ps each).
set_input_delay {*}$scan -max 2500 [get_ports {rx_data[*]}]
set_input_delay {*}$scan -min 0 [get_ports {rx_data[*]}]
set_output_delay {*}$scan -max 2500 [get_ports tx_clk_out]
set_output_delay {*}$scan -min 0 [get_ports tx_clk_out]

# RESETS
# rx_rst_n stays asynchronous, and scan_mode bypasses its synchronizer. The
# tester holds it inactive while the chains shift and changes it only
# between shift sequences, so it is bounded by one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
