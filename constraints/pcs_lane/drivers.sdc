# DRIVERS AND LOADS
set phy_inputs [get_ports {rx_clk rx_rst_n rx_data[*]}]
set phy_outputs [get_ports {tx_data[*] tx_clk_out}]
set east_inputs [get_ports {core_clk tx_clk core_rst_n tx_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*]
  cfg_am_spacing[*] rxq_pop txq_data[*] txq_valid scan_en scan_mode scan_in[*]}]
set east_outputs [get_ports {cfg_ack cfg_err cfg_rdata[*] rxq_valid rxq_payload[*] rxq_header_ok rxq_lane[*]
  rxq_marker lane_locked[*] lane_overflow scan_out[*]}]
if {!$views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $phy_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $east_inputs
}
set_load 4 $phy_outputs
set_load 4 $east_outputs
