source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views SS 1
read_db $out/2_floorplan.odb
read_constraints
set_wire_estimates
set_dont_use $dont_use

# PORT BUFFERS
# Synthesis buffers go, so that repair sizes from scratch. Every signal port
# then gets a buffer of its own, which sets the pin load that the abstract
# shows and keeps a partition pin off the port's wire. buffer_ports leaves
# out inputs under case analysis, which get theirs from insert_buffer, and
# clock inputs, which the clock step buffers. The
# chains' scan ports are still open or tied here, and stitching buffers
# them. An unread input needs none.
proc unbuffered_ports { } {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if { [$net getSigType] in {POWER GROUND} || [llength $iterms] == 0 } {
      continue
    }
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if { [llength $masters] != 1 || ![string match BUF* [lindex $masters 0]] } {
      lappend ports [list $bterm $masters]
    }
  }
  return $ports
}

remove_buffers
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach entry [unbuffered_ports] {
  lassign $entry bterm masters
  if { [string match TIE* $masters] || [$bterm getName] in $clock_ports } {
    continue
  }
  if { [$bterm getIoType] ne "INPUT" } {
    error "output port [$bterm getName] has no buffer: $masters"
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer -buffer_name [$bterm getName]_port_buffer
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
stitch_scan_chains $out/scan_chains.rpt
set open [lmap entry [unbuffered_ports] {expr { [[lindex $entry 0] getName] in $clock_ports ? [continue] : $entry }}]
if { [llength $open] } {
  error "[llength $open] ports without a buffer of their own, the first: [[lindex $open 0 0] getName]"
}

estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
repair_tie_fanout -separation 1 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 1 [lindex $tie_hi 0]/[lindex $tie_hi 1]

write_db $out/3_place.odb
check_constrained
check_supply -floorplanning
