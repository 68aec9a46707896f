source flow/lib/common.tcl

read_views SS 1
read_db $out/4_detail.odb
read_constraints
set_wire_estimates
set_dont_use $dont_use

source flow/$design/clock.tcl

# LEGALIZATION AND REPORTS
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
check_placement -verbose
report_cts -out_file $out/5_cts_tree.rpt
report_clock_latency -digits 1 > $out/5_cts_latency.rpt
report_clock_slack $out/5_cts_slack.rpt
write_db $out/5_cts.odb
