set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Rounds up to a multiple of step, in um
proc snap_up { value step } {
  return [expr { ceil($value / $step - 1e-9) * $step }]
}

# MACROS BY QUERY
set lanes {}
set banks {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "pcs_lane" } {
    if { ![regexp {u_lane(\d)$} [$inst getName] -> index] } {
      error "partition [$inst getName] has no lane number"
    }
    dict set lanes $index $inst
  } elseif { [$master getName] eq $bank_master } {
    if { ![regexp {port(\d).*bank(\d)} [$inst getName] -> port bank] } {
      error "bank [$inst getName] has no port and bank number"
    }
    dict set banks $port $bank $inst
  } else {
    # Flops at the area of their scan twins, as for the partition
    set base [regsub {_ASAP7_75t_.*$} [$master getName] ""]
    if { [dict exists $scan_twins $base] } {
      set suffix [regsub {^.*_ASAP7_75t_} [$master getName] ""]
      set master [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_$suffix]
    }
    set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
}
if { [dict size $lanes] != 8 || [dict size $banks] != 2 || [dict size [dict get $banks 0]] != 4 \
       || [dict size [dict get $banks 1]] != 4 } {
  error "expected 8 partitions and 2 x 4 banks"
}
set lane_master [[dict get $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set bank_width [um [[[dict get $banks 0 0] getMaster] getWidth]]
set bank_height [um [[[dict get $banks 0 0] getMaster] getHeight]]

# OUTLINE
# Partitions sit at multiples of the M4 and M6 pitches (0.192 um), so that
# their pins lie on the top's tracks. The height is that of the eight
# partitions and their channels. The strip east of them holds the top's cells
# at the set utilization, counted over its area less the two bank stacks and
# their halos, so its width is
#   (cell area / utilization + stack area with halos) / core height,
# with the cell area that the strip held after routing (setup.tcl).
# A column of rows along the west edge holds the PHY ports' buffers.
set margin [expr { 4 * $row_height }]
set pin_grid 0.192
set lane_pitch [snap_up [expr { $lane_height + $lane_channel }] $pin_grid]
set core_height [snap_up [expr { 7 * $lane_pitch + $lane_height }] $row_height]
set stack_height [expr { 4 * $bank_height + 3 * $bank_gap }]
set stacks_area [expr { 2 * ($bank_width + $macro_halo) * ($stack_height + 2 * $macro_halo) }]
set strip_width [expr { ($strip_cell_area / $utilization + $stacks_area) / $core_height }]
set column_x $phy_column_margin
set lane_x [snap_up [expr { $column_x + $phy_column_width }] $pin_grid]
set core_right [snap_up [expr { $lane_x + $lane_width + $macro_halo + $strip_width }] $site_width]
set die_width [expr { $core_right + $margin }]
set die_height [expr { $core_height + 2 * $margin }]
puts [format "top cells %.1f um2 synthesized with scan flops, %.1f um2 planned after routing, strip %.2f um, die %.3f x %.3f um" \
  $cell_area $strip_cell_area $strip_width $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $column_x $margin $core_right [expr { $margin + $core_height }]]
source $platform_dir/openRoad/make_tracks.tcl

# PARTITIONS
# Stacked south to north along the west edge in PHY lane order.
set lane_bottom [snap_up $margin $pin_grid]
foreach index [lsort -integer [dict keys $lanes]] {
  set y [expr { $lane_bottom + $index * $lane_pitch }]
  place_macro -macro_name [[dict get $lanes $index] getName] -location [list $lane_x $y] -orientation R0
}

# BANKS
# Two stacks of four, flush with the core's east edge, each centred on its
# port's partitions, bank 0 lowest. Pins face west (R0), toward the strip.
set bank_x [expr { $core_right - $bank_width }]
foreach port {0 1} {
  set port_middle [expr { $lane_bottom + (4 * $port + 1.5) * $lane_pitch + $lane_height / 2 }]
  set stack_bottom [expr { $port_middle - $stack_height / 2 }]
  foreach bank {0 1 2 3} {
    set y [snap_up [expr { $stack_bottom + $bank * ($bank_height + $bank_gap) }] $pin_grid]
    place_macro -macro_name [[dict get $banks $port $bank] getName] -location [list $bank_x $y] \
      -orientation R0
  }
}

# PINS
# West: facing the partitions' own PHY pins. East: AHB, clocks and scan in
# the gap between the bank stacks.
set stack_top [expr { $lane_bottom + 1.5 * $lane_pitch + $lane_height / 2 + $stack_height / 2 }]
set gap_low [expr { $stack_top + $macro_halo }]
set gap_high [expr { $die_height - $gap_low }]
place_pins_from_map $pin_map [list W facing E [list $gap_low $gap_high]]

# TAPS AND KEEP-OUTS
# Rows are cut around every partition and bank. The channels between
# partitions keep no rows.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PHY PORT COLUMN
# The partitions' keep-outs cut every row of the column, so its rows are
# laid again from the core's west edge to the partitions' edge, each with a
# tap at both ends. The port buffers there abut the partitions, whose own
# cells stand a margin inside their outline.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_width [$tap_master getWidth]
set column_sites [expr { int(round(($lane_x - $column_x) / $site_width)) }]
set column_left [expr { round($column_x * $dbu) }]
set column_right [expr { $column_left + round($column_sites * $site_width * $dbu) }]
set index 0
foreach y [lsort -integer [dict keys $row_orient]] {
  set orient [dict get $row_orient $y]
  odb::dbRow_create $block phy_column_$index [[lindex [$block getRows] 0] getSite] $column_left $y $orient HORIZONTAL \
    $column_sites [expr { round($site_width * $dbu) }]
  foreach x [list $column_left [expr { $column_right - $tap_width }]] {
    set tap [odb::dbInst_create $block $tap_master phy_column_tap_${index}_[expr { $x == $column_left ? "west" : "east" }]]
    $tap setOrient $orient
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
  }
  incr index
}
puts "PHY port column: $index rows of $column_sites sites"

# POWER GRID
# M1 and M2 rails, M5 and M6 straps as in the partition, and M7 straps over
# the whole die, which are the top's supply pins and feed the partitions'
# M6 pins. The banks' M4 pins join the M5 straps.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
# M7 at 4.32 um: at 8.64 um the drop on VSS reached 1.21% (limit 1.2%) at
# the 3 mW banks, whose current runs down through M6 and M5 to their M4 pins
# The offset puts one M7 strap over the PHY port column, whose M5 and M6
# straps reach no other
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 0.27
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts need 45 nm of spacing, more than pdngen's default array gives
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# The top's M5 and M6 straps stop a halo short of each partition's east
# edge. Run up to it, an M6 strap lay on the track of each partition pin at
# its height and 0.1 um from it, and the router could reach those pins only
# through the strap (thousands of shorts with VDD and VSS at the east
# edges). A halo on every side left the strip's rails unconnected
# (PSM-0069), so the halo is on the east side alone (left, bottom, right,
# top).
define_pdn_grid -name partitions -macro -cells pcs_lane -halo [list 0 0 $macro_halo 0]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

define_pdn_grid -name banks -macro -cells $bank_master -halo [list $macro_halo $macro_halo]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen
