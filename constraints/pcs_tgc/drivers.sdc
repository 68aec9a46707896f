# DRIVERS AND LOADS
set phy_inputs [get_ports {rx_clk* rx_rst_n* rx_data*}]
set phy_outputs [get_ports {tx_data* tx_clk_out*}]
set east_inputs [get_ports {core_clk rst_n hclk hresetn hsel haddr[*] hwrite htrans[*] hsize[*] hwdata[*] hready
  scan_clk scan_en scan_mode scan_in[*]}]
set east_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[*]}]
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $phy_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
}
set_load 4 $phy_outputs
set_load 10 $east_outputs
