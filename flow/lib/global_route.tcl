source flow/lib/common.tcl

set ::clock_tree_built 1
read_views {SS FF} 1
read_db $out/$::env(GRT_INPUT)
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Lower layers are derated more, since the pins and the rails crowd them.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $out/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# REPAIR ON ROUTED PARASITICS
# A net from a west port of the top to the strip runs over a partition on
# M7, and repair_design can put a wire buffer on it there, out of reach of
# the legalizer's usual window (DPL-0036 on a BUFx16f at the die's north
# edge, 88 um from the strip). The window is widened to a partition's
# width, which leaves every cell that has a site nearby where it was.
set repair_displacement {140 60}               ;# um
# Every repair is followed by an incremental route of the nets it moved.
# Setup is left to the slow corner alone, at the final stage, since the
# forwarded clock's latency mixes the corners here.
repair_design
global_route -start_incremental
detailed_placement -max_displacement $repair_displacement
global_route -end_incremental -congestion_report_file $out/6_grt_congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/6_grt_congestion_timing.rpt
estimate_parasitics -global_routing

# REPORTS
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_grt_electrical.rpt
report_worst_slack -min
report_design_area
write_db $out/6_grt.odb
