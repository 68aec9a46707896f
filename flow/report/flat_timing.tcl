source flow/report/load_flat.tcl

set least_slack [limit slack 0.0 floor]
set paths_file $::env(REPORT_PATHS)

note $scope "bank view" "fakeregfile_128x64 has only a typical view, timed at every corner with the 10% derate of derates.sdc; slack on bank paths is an estimate"

# WORST SLACK
# Setup and hold, recovery and removal included, over every clock. The
# worst endpoints go to the paths file with the full clock paths.
set report [open $paths_file w]
foreach {check side} {setup max hold min} {
  # Path ends die with the next timing query, so each is read at once
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set rows {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    set clock [get_property $path_end endpoint_clock]
    lappend rows [list [get_property $path_end slack] [expr { $clock in {"" NULL} ? "-" : [get_name $clock] }] \
                    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
  if { ![llength $rows] || $worst > 1e20 } {
    result 0 $scope "$check slack" "no timed path"
    continue
  }
  set rows [lsort -real -index 0 $rows]
  lassign [lindex $rows 0] slack clock from to
  result [expr { $worst >= $least_slack }] $scope "$check slack" \
    [format "%+.1f ps (limit %+.1f), TNS %.1f ps: %s -> %s" $worst $least_slack $total $from $to]

  puts $report "$scope, $check"
  foreach row $rows {
    puts $report [format "  %+8.1f ps  %-12s %s -> %s" {*}$row]
  }
  puts $report ""
}
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $paths_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $paths_file
note $scope "worst paths" $paths_file

finish $scope
