set constraints [file dirname [info script]]

# SDC_FOR_VIEWS=1 in the environment gives the constraints for this block's
# timing views. They leave out the driving cells, which write_timing_model
# would count into every arc, and the forwarded clock, so that the views
# carry tx_clk through to tx_clk_out and the top generates tx_clk_out there.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

source $constraints/clocks.sdc

# MODE
# Near-end loopback, with scan off and every synchronizer in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The glitch-free mux passes tx_clk to the receive logic. Its select flops
# hold their value while the mode lasts, and QN is low when a side is on.
set_case_analysis 1 [get_pins {*rx_enabled$*/QN}]
set_case_analysis 0 [get_pins {*tx_enabled$*/QN}]

# The loopback data mux passes the own tx_data register. Its select is the
# synchronized copy of the loopback setting, which holds while the mode
# lasts (QN low).
set_case_analysis 0 [get_pins {loopback_select$*/QN}]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# PHY RECEIVE IN LOOPBACK
# The input register still takes rx_data, now on tx_clk, but the loopback
# data mux passes the lane's own tx_data register instead. The PHY word is
# bounded like a crossing and has no hold check here.
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks tx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks tx_clk]

# SYNCHRONIZERS IN LOOPBACK
# The receive registers run on tx_clk here, so the paths from core_clk into
# the receive side's synchronizers, and from the loopback hold to the
# receive datapath's reset synchronizer, are timed as synchronous. A
# synchronizer takes its input, or the release of its clear, on whichever
# edge comes first, so these paths keep their setup check and have no hold
# or removal check. The static settings' first stages (am_spacing_meta and
# the receive side's sync_bit copies of the settings) are synchronizer
# inputs like the others.
set_false_path -hold -to [get_pins {u_fifo.u_request_sync.stage1*/D u_fifo.g_code_sync*.u_read_code_sync.stage1*/D
  u_rx_registers.g_clear_sync*.u_clear_sync.stage1*/D u_rx_registers.am_spacing_meta*/D
  u_rx_registers.u_*_sync.stage1*/D}]
set_false_path -hold -from [get_cells {datapath_hold*}] -to [get_pins {u_rx_datapath_reset_sync.*/RESETN}]
