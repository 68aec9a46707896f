source flow/lib/common.tcl

# Port budgets count from the built tree's mean arrival, so the constraints
# are read once the tree exists. Setup is repaired with the slow corner
# alone: with two corners loaded, the forwarded tx_clk_out takes the fast
# corner's latency against slow data and reads about 130 ps short.
set ::clock_tree_built 1
read_views SS 1
read_db $out/5_cts.odb
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_slack $out/5_repair_before.rpt

# ELECTRICAL AND SETUP REPAIR
repair_design_released
detailed_placement
estimate_parasitics -placement
repair_setup_legal -setup_margin $setup_margin -repair_tns 100

# REPORTS
check_placement -verbose
report_clock_slack $out/5_repair_slack.rpt
report_worst_paths $out/5_repair_worst.rpt 10
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/5_repair_electrical.rpt
report_design_area
write_db $out/5_repair.odb
