set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# MODE
# Functional operation, with scan off and every synchronizer in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The glitch-free mux passes rx_clk to the receive logic. Its select flops
# hold their value while the mode lasts, and QN is low when a side is on.
set_case_analysis 0 [get_pins {*rx_enabled$*/QN}]
set_case_analysis 1 [get_pins {*tx_enabled$*/QN}]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
