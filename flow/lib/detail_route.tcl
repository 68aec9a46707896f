source flow/lib/common.tcl

read_views SS
read_db $out/6_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $out/6_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1

# Violations that the route leaves (one M6 short at a partition's edge at
# the top of 0370bc4) are routed again with the nets near them, once
source flow/lib/reroute.tcl
reroute_violations $out/6_route_drc.rpt 1
check_antennas -report_file $out/6_route_antennas.rpt

write_db $out/6_route.odb

# A route with violations or open nets left fails the stage. A violation
# that the router's last report keeps counts only if check_drc finds it in
# the stored database (confirmed_violations in flow/lib/reroute.tcl);
# sign-off's DRC judges the streamed layout in any case.
set violations 0
if { [count_violations $out/6_route_drc.rpt] > 0 } {
  set confirmed [confirmed_violations $out/6_route_drc.rpt 5]
  puts "detailed route: [count_violations $out/6_route_drc.rpt] violations in the router's report, [llength $confirmed] in the database"
  set violations [llength $confirmed]
}
puts "detailed route: $violations violations"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
       && [$net getWire] eq "NULL" } {
    incr unrouted
  }
}
if { $unrouted > 0 } {
  error "$unrouted nets have no wire"
}
if { $violations > 0 } {
  error "detailed route left $violations violations, see $out/6_route_drc.rpt"
}
