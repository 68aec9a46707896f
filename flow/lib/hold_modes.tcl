source flow/lib/common.tcl

# HOLD IN THE TEST MODES
# Hold is repaired first in func (hold.tcl). Shift mode then clocks every
# tree from scan_clk, so paths that are crossings in func, into the
# synchronizers' first stages and out to the ports, become timed paths
# between the trees. The liberty of the scan flops keeps an unconditional
# hold check on D, so those paths are repaired too. The mode's constraints
# (HOLD_MODE_SDC) are read in a session of their own, with the fast and slow
# corners; setup in shift has half of the 10 ns scan period to spare. Func
# setup is judged again at the final stage.
set ::clock_tree_built 1
read_views {SS FF} 1
read_db $out/$::env(HOLD_INPUT)
set ::env(SDC) $::env(HOLD_MODE_SDC)
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set before [llength [$block getInsts]]
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 -verbose
detailed_placement
estimate_parasitics -placement
puts "hold repair in [file rootname [file tail $::env(SDC)]] added [expr { [llength [$block getInsts]] - $before }] cells"

# REPORTS
check_placement -verbose
report_worst_slack -min
report_design_area
write_db $out/$::env(HOLD_OUTPUT)
