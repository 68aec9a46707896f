set constraints [file dirname [info script]]

# SDC_FOR_VIEWS=1 in the environment gives the constraints for this block's
# timing views. They leave out the driving cells, which write_timing_model
# would count into every arc, and the forwarded clock, so that the views
# carry tx_clk through to tx_clk_out and the top generates tx_clk_out there.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

source $constraints/clocks.sdc

# MODE
# Functional operation, with scan off and every synchronizer in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The glitch-free mux passes rx_clk to the receive logic. Its select flops
# hold their value while the mode lasts, and QN is low when a side is on.
set_case_analysis 0 [get_pins {*rx_enabled$*/QN}]
set_case_analysis 1 [get_pins {*tx_enabled$*/QN}]

# The loopback data mux passes the captured PHY word. Its select is the
# synchronized copy of the loopback setting, which holds while the mode
# lasts (QN high). The own tx_data register reaches the receive slots only
# in loopback, where that path is timed on tx_clk.
set_case_analysis 1 [get_pins {loopback_select$*/QN}]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
