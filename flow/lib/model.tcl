source flow/lib/common.tcl

read_views SS 1
read_db $out/4_detail.odb
read_constraints
set_wire_estimates
estimate_parasitics -placement
write_timing_model -library_name ${design}_SS -cell_name $design $::env(LANE_LIB)
