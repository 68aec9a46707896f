source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_views SS
read_verilog $out/1_synth.v
link_design $design

# The top's constraints name the partitions' pins, which have no timing
# until the partition's model exists, so the top reads them at placement.
if { $design eq "pcs_lane" } {
  read_constraints
  check_constrained
}

source flow/$design/floorplan.tcl

# SCAN FLOPS
insert_scan_flops

check_macros
check_supply -floorplanning
write_db $out/2_floorplan.odb
