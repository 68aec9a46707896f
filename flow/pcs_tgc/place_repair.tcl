# PHY PORT BUFFERS
# The partitions' PHY pins face the die's west edge 1.15 um away, with no
# row between, so a buffer of the top's lands in the strip east of the
# partitions. That put 260 um of wire on each rx_data, rx_clk, rx_rst_n,
# tx_data and tx_clk_out path (tx_data -160 ps at placement). Those ports
# stay wired to the partition pins, whose own buffers serve them, and their
# nets are kept from later repair, which put shift hold buffers on
# tx_clk_out in the strip too.
set phy_buffers {}
set phy_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { ![regexp {^(rx_data|rx_rst_n|tx_data|tx_clk_out)} [$bterm getName]] } {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lappend phy_buffers [$inst getName]
    }
  }
}
if { [llength $phy_buffers] == 0 } {
  error "no PHY port buffers found"
}
remove_buffers {*}$phy_buffers
puts "[llength $phy_buffers] PHY port buffers removed"
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [regexp {^(rx_data|rx_rst_n|tx_data|tx_clk_out)} [$bterm getName]] } {
    [$bterm getNet] setDoNotTouch 1
    lappend phy_nets [[$bterm getNet] getName]
  }
}
puts "[llength $phy_nets] PHY port nets kept from repair"
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# The margin covers the clock tree that placement does not see yet.
repair_setup_legal -setup_margin 30 -repair_tns 100
