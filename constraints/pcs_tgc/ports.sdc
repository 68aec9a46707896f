source /opt/signoff/sdc.tcl

# PHY RECEIVE
# Each word is valid 700 ps after the rising edge of its rx_clk at the pin
# and held 80 ps after it.
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock rx_clk$lane -max 700 [get_ports rx_data$lane*]
  set_input_delay -clock rx_clk$lane -min 80 [get_ports rx_data$lane*]
}

# PHY TRANSMIT
# The PHY samples on the rising edge of its tx_clk_out, mid-word, and needs
# 800 ps of setup and 60 ps of hold.
for {set lane 0} {$lane < 8} {incr lane} {
  set_output_delay -clock tx_clk_out$lane -max 800 [get_ports tx_data$lane*]
  set_output_delay -clock tx_clk_out$lane -min -60 [get_ports tx_data$lane*]
}

# AHB-LITE
# The fabric is system-synchronous: inputs arrive and outputs are taken
# 1250 ps from hclk at the slave's registers. hresetn is released on hclk
# and timed like the other inputs.
set ahb_inputs [get_ports {hresetn hsel haddr[*] hwrite htrans[*] hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 1250 $ahb_inputs
set_input_delay {*}$outside -min 0 $ahb_inputs
set_output_delay {*}$outside -max 1250 $ahb_outputs
set_output_delay {*}$outside -min 0 $ahb_outputs

# SCAN PORTS OUTSIDE SHIFT
# scan_en is low, so the chains' end flops only load functional data. The
# ports keep a quarter of the core period outside (242 ps), which leaves
# the route across the die to the partitions.
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 242 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 242 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
