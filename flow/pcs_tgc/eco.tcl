# PORT NETS
# Placement keeps every port net that reaches a partition pin unbuffered.
# scan_en also reaches the top's scan flops and clock gates, so it is
# buffered here, before the setup repair.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { ![$net isDoNotTouch] } {
    continue
  }
  foreach iterm [$net getITerms] {
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      unset_dont_touch [get_nets [$net getName]]
      puts "port net [$net getName] released for repair"
      break
    }
  }
}
repair_design
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# The margin covers the clock tree that placement does not see yet.
repair_setup_legal -setup_margin 30 -repair_tns 100
