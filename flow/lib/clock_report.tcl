source flow/lib/common.tcl

# Latency and slack of the built tree in the mode of the SDC given
read_views SS 1
read_db $out/5_cts.odb
read_constraints
set_wire_estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 1 > $::env(REPORT).latency
report_clock_slack $::env(REPORT).slack
