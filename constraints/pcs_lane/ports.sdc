source /opt/signoff/sdc.tcl

# PHY RECEIVE
# The word is valid 700 ps after the rising edge of rx_clk at the pin and
# held 80 ps after it. It is captured on the falling edge.
set_input_delay -clock rx_clk -max 700 [get_ports {rx_data[*]}]
set_input_delay -clock rx_clk -min 80 [get_ports {rx_data[*]}]

# PHY TRANSMIT
# The PHY samples on the rising edge of tx_clk_out, mid-word, and needs
# 800 ps of setup and 60 ps of hold.
if {!$views} {
  set_output_delay -clock tx_clk_out -max 800 [get_ports {tx_data[*]}]
  set_output_delay -clock tx_clk_out -min -60 [get_ports {tx_data[*]}]
}

# EAST EDGE ON CORE_CLK
# Every east-edge pin meets a register on both sides. The top takes 60% of
# the core period (582 ps: clock to output, its logic and the route to the
# pin) and the partition 40% (388 ps: pin to register with setup and the
# 30 ps uncertainty). txq_data is launched on the core edge midway between
# tx_clk edges, so it has the same core period to its tx_clk register.
# Hold counts from the mean arrival with no margin, because the top times
# the real hold on this block's views.
set core_inputs [get_ports {core_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_am_spacing[*] rxq_pop
  txq_data[*] txq_valid scan_in[*]}]
set core_outputs $east_outputs
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 582 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 582 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# EAST EDGE ON TX_CLK
# The same split of the tx_clk period (1164 ps for the top).
set tx [at_mean_arrival tx_clk]
set_input_delay {*}$tx -max 1164 [get_ports tx_rst_n]
set_input_delay {*}$tx -min 0 [get_ports tx_rst_n]
