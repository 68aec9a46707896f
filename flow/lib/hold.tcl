source flow/lib/common.tcl

# Hold is repaired at FF with the slow corner loaded too, so that no hold
# buffer breaks setup. Setup slack read in this session is not reported:
# the forwarded clock's latency mixes the corners.
set ::clock_tree_built 1
read_views {SS FF} 1
read_db $out/5_repair.odb
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD REPAIR
# The repair names its buffers hold*, which the hold-buffer area counts.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30 -verbose
detailed_placement
estimate_parasitics -placement
puts "hold repair added [expr { [llength [$block getInsts]] - $before }] cells"

# REPORTS
check_placement -verbose
report_worst_slack -min
report_design_area
write_db $out/5_hold.odb
