# OUTLINE
# The core holds the synthesized cells at the set utilization, each flop at
# the area of its scan twin, which replaces it at scan insertion, unless
# setup.tcl fixes core_size, as it does for the frozen outline. The
# partition is three times as long east to west as it is high, so its short
# edge faces the PHY.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set base [regsub {_ASAP7_75t_.*$} [$master getName] ""]
  if { [dict exists $scan_twins $base] } {
    set suffix [regsub {^.*_ASAP7_75t_} [$master getName] ""]
    set master [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_$suffix]
  }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
if { [info exists core_size] } {
  lassign $core_size core_width core_height
} else {
  set core_height [expr { sqrt($cell_area / $utilization / $aspect_ratio) }]
  set core_height [expr { ceil($core_height / $row_height) * $row_height }]
  set core_width [expr { ceil($core_height * $aspect_ratio / $site_width) * $site_width }]
}
if { abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6
     || abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6 } {
  error "core $core_width x $core_height um is not on the row and site grid"
}
set margin [expr { 4 * $row_height }]
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "cell area %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl

# PINS
# West: the PHY word in bit order. East: the top's buses and the clocks.
place_pins_from_map $pin_map [list \
  W [list $margin [expr { $die_height - $margin }]] \
  E [list $margin [expr { $die_height - $margin }]]]

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# POWER GRID
# M1 and M2 rails, M5 and M6 straps. The M6 straps are the partition's
# supply pins, which the top's M7 straps cross.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
