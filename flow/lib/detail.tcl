source flow/lib/common.tcl

read_views SS 1
read_db $out/3_place.odb
read_constraints
set_wire_estimates
set_dont_use $dont_use

# LEGALIZATION
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_clock_slack $out/4_detail_legal_slack.rpt

# REPAIR
source flow/$design/place_repair.tcl

# CHECKS AND REPORTS
check_placement -verbose
check_constrained
check_supply
report_clock_slack $out/4_detail_slack.rpt
report_worst_paths $out/4_detail_worst.rpt 10
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $out/4_detail_paths.rpt
report_design_area
write_db $out/4_detail.odb
