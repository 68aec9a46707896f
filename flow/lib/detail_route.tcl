source flow/lib/common.tcl

read_views SS
read_db $out/6_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $out/6_route_drc.rpt -droute_end_iter 64 -drc_report_iter_step 8 -verbose 1
check_antennas -report_file $out/6_route_antennas.rpt

write_db $out/6_route.odb

# A route with violations or open nets left fails the stage
set violations 0
if { [file exists $out/6_route_drc.rpt] } {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out/6_route_drc.rpt]]]
}
puts "detailed route: $violations violations"
if { ![design_is_routed] } {
  error "unrouted nets remain"
}
if { $violations > 0 } {
  error "detailed route left $violations violations, see $out/6_route_drc.rpt"
}
