source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views SS 1
read_db $out/2_floorplan.odb
read_constraints
set_wire_estimates
set_dont_use $dont_use

# PORT BUFFERS
# Synthesis buffers go, so that repair sizes from scratch. Each port then
# gets its own buffer, which sets the pin load that the abstract shows. A
# port wired straight to a partition pin stays a plain wire: the partition
# buffers it already.
remove_buffers
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set_dont_touch [get_nets [$net getName]]
    }
  }
}
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $out/scan_chains.rpt

estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 1 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 1 [lindex $tie_hi 0]/[lindex $tie_hi 1]

write_db $out/3_place.odb
check_constrained
check_supply -floorplanning
