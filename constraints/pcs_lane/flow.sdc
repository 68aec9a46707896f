set constraints [file dirname [info script]]

# The flow places, builds the tree and repairs on these constraints: func
# with scan_en free, so that the shift paths into SI and the clock gates'
# test enables are timed and get hold repair as well. Sign-off holds
# scan_en by case analysis in each mode. scan_mode stays at 0, because it
# switches every clock mux and would put two modes on one tree.
# SDC_FOR_VIEWS=1 gives this block's timing views, as in func.sdc, and
# the views then carry the scan_en arcs that the top's flow times.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

source $constraints/clocks.sdc

# MODE
set_case_analysis 0 [get_ports scan_mode]

# The glitch-free mux passes rx_clk to the receive logic, as in func
set_case_analysis 0 [get_pins {*rx_enabled$*/QN}]
set_case_analysis 1 [get_pins {*tx_enabled$*/QN}]

# The loopback data mux passes the captured PHY word, as in func
set_case_analysis 1 [get_pins {loopback_select$*/QN}]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# SCAN ENABLE
# scan_en changes only in shift, at a tenth of the core rate, and sign-off
# holds it by case analysis in the other modes. Here it keeps its hold
# check and gets the whole core period for setup, which its buffer tree to
# every scan flop and clock gate needs.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
