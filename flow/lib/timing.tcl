source flow/lib/common.tcl

# One mode at one corner on the final SPEF. The SPEF is read again after
# the constraints, since their port loads are timed only then.
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_views $corner 1
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::env(SDC) constraints/$design/$mode.sdc
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

set report $out/timing/${mode}_$corner.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -digits 1 -fields {slew cap fanout} >> $report
report_checks -path_delay min -digits 1 -fields {slew cap fanout} >> $report
puts [format "TIMING %-9s %-3s %9.1f %10.1f %6d %9.1f %10.1f %6d" $mode $corner \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
  [sta::endpoint_violation_count max] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }] [expr { [sta::total_negative_slack_cmd min] * 1e12 }] \
  [sta::endpoint_violation_count min]]
