set block [ord::get_db_block]

# Driver of a net, as an instance
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

# BANK CLOCK PINS OFF THE TREE
# The tree builder would put the banks on a tree of their own with the
# partitions, apart from the registers around them. Their clock pins leave
# the tree and are hung on the register tree afterwards.
set bank_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $bank_master } {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    dict set bank_pins [$inst getName]/$pin [[$iterm getNet] getName]
    disconnect_pin [[$iterm getNet] getName] [get_pins [$inst getName]/$pin]
  }
}

# DIVIDER AT THE ROOT
# The tx_clk divider leaves the core_clk tree and is clocked from the root
# net after the tree, so that tx_clk starts without the core tree's
# insertion and its own tree can be balanced to core_clk at the hop.
set divider [$block findInst {u_clocks.tx_divider$_SDFF_PP1_}]
if { $divider eq "NULL" } {
  error "no tx_clk divider register"
}
set divider_clock [[$divider findITerm CLK] getNet]
[$divider findITerm CLK] disconnect

# CLOCK GATES BY LOCATION
source flow/lib/clock_gates.tcl
split_clock_gates 12 ICGx3_ASAP7_75t_L
detailed_placement
set_cts_config -skip_nets $gated_nets

# TREES
# core_clk enters at mid-height on the east edge, the tx_clk divider hangs
# at its root, and both trees reach the eight partitions' east pins, whose
# models give their own insertion. rx_clk runs straight from each west port
# to its partition.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr half

# BANK CLOCK PINS HUNG BACK
# Each bank pin joins the net one level above the leaf of the register that
# writes its data, so the bank is clocked about one tree buffer ahead of
# the flops around it. That pays the bank's 50 ps of input hold without
# hold buffers.
dict for {pin original} $bank_pins {
  lassign [split $pin /] name
  set bank [$block findInst $name]
  set inst [net_driver [[$bank findITerm {wdata_in[0]}] getNet]]
  while { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    set inst [net_driver [[lindex [lmap iterm [$inst getITerms] \
      {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0] getNet]]
  }
  set leaf_driver [net_driver [[$inst findITerm CLK] getNet]]
  set upper [[lindex [lmap iterm [$leaf_driver getITerms] \
    {expr { [$iterm isInputSignal] && [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue] }}] 0] getNet]
  connect_pin [$upper getName] [get_pins $pin]
}

# DIVIDER HUNG BACK
[$divider findITerm CLK] connect $divider_clock
