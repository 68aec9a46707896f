set constraints [file dirname [info script]]

# The flow places, builds the tree and repairs on these constraints: func
# with scan_en free, so that the shift paths into SI and the clock gates'
# test enables are timed and get hold repair as well. Sign-off holds
# scan_en by case analysis in each mode. scan_mode stays at 0, because it
# switches every clock mux and would put two modes on one tree.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

source $constraints/clocks.sdc

# MODE
set_case_analysis 0 [get_ports scan_mode]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc

# SCAN ENABLE
# scan_en changes only in shift, where the scan clock has a 10 ns period,
# and sign-off holds it by case analysis in the other modes. Here it keeps
# its hold check, and its setup is bounded by half the scan period, so
# that repair builds its buffer tree to every scan flop, clock gate and
# partition without treating it as a core_clk path.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]

# In each partition scan_en also reaches the clock gates of the receive
# logic on rx_clk, which the partition's view shows as setup and hold arcs
# to its rx_clk pin. That path crosses from core_clk like the partition's
# own crossings and is bounded the same way, with no hold check.
set_max_delay 969.697 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks rx_clk*]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks rx_clk*]
