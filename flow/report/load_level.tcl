source flow/lib/common.tcl
source flow/report/report.tcl

set scope "$design $::env(REPORT_MODE)"
need_file $scope database $::env(REPORT_DB)
need_file $scope constraints $::env(SDC)
if { $design eq "pcs_tgc" } {
  need_file $scope "partition view" $::env(LANE_VIEWS)/pcs_lane_SS.lib
  need_file $scope "partition LEF" $::env(LANE_LEF)
}
set parasitics $::env(REPORT_PARASITICS)
if { $parasitics ne "estimate" } {
  need_file $scope parasitics $parasitics
}

read_views SS 1
read_db $::env(REPORT_DB)
read_constraints
set_propagated_clock [all_clocks]

# PARASITICS
# 'estimate' serves a database that is not routed yet. The clocks are
# propagated first, as in the tree stage's report, since the estimate
# leaves ideal clock nets without wires.
if { $parasitics eq "estimate" } {
  set_wire_estimates
  estimate_parasitics -placement
  note $scope parasitics "estimated from placement, not extracted"
} else {
  read_spef $parasitics
  check_annotation $scope
}
