# PHY PORT BUFFERS
# Each PHY port's buffer stands in the column between the die edge and the
# partitions, at its port's height, so that its wires stay under 2 um. A
# buffer placed in the strip east of the partitions put 260 um of wire on
# each path (tx_data -160 ps at placement). The buffers and their nets are
# kept from later repair, which put shift hold buffers on tx_clk_out in the
# strip.
set block [ord::get_db_block]
set column_x [expr { round(($phy_column_margin + $phy_column_width / 2) * [$block getDbUnitsPerMicron]) }]
set phy_buffers {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^(rx_data|rx_rst_n|tx_data|tx_clk_out)} [$bterm getName]] } {
    continue
  }
  set buffers [lmap iterm [[$bterm getNet] getITerms] \
    {expr { [string match BUF* [[[$iterm getInst] getMaster] getName]] ? [$iterm getInst] : [continue] }}]
  if { [llength $buffers] != 1 } {
    error "PHY port [$bterm getName] has [llength $buffers] buffers"
  }
  set buffer [lindex $buffers 0]
  set box [$bterm getBBox]
  $buffer setLocation [expr { $column_x - [[$buffer getMaster] getWidth] / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend phy_buffers $buffer
}
detailed_placement
set lane_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] \
  {expr { [[$inst getMaster] getName] eq "pcs_lane" ? [[$inst getBBox] xMin] : [continue] }}]]
set phy_nets 0
foreach buffer $phy_buffers {
  if { [[$buffer getBBox] xMax] > $lane_x } {
    error "PHY port buffer [$buffer getName] left the column"
  }
  $buffer setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      [$iterm getNet] setDoNotTouch 1
      incr phy_nets
    }
  }
}
puts "[llength $phy_buffers] PHY port buffers in the column, $phy_nets nets kept from repair"
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# The margin covers the clock tree that placement does not see yet.
repair_setup_legal -setup_margin 30 -repair_tns 100
