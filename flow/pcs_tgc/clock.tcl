set block [ord::get_db_block]

# SETTINGS
set partition_pin_buffer BUFx12f_ASAP7_75t_L
set core_root_delay_master BUFx4_ASAP7_75t_L
set hclk_root_delay_master BUFx4_ASAP7_75t_L
set core_latest_limit 575                 ;# ps at SS for a top register, 20 under the insertion limit
# Mean insertion at SS inside the partition, pin to registers, from its
# routed tree (cd331bb): core_clk 137 ps, tx_clk 254 ps
set lane_insertion {core_clk 137 tx_clk 254}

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
# Each bank pin is driven by a buffer of its own beside it, fed from the
# net two levels above the leaf of the register that writes its data, so
# the bank is clocked about one tree buffer ahead of the flops around it.
# That pays most of the bank's 50 ps of input hold without hold buffers.
# Hung straight on the net one level above the leaf, the pin sat at the end
# of a long wire and was clocked 75 ps after the flops at FF.
set bank_pin_buffer BUFx12f_ASAP7_75t_L
proc clock_input { inst } {
  lindex [lmap iterm [$inst getITerms] \
    {expr { [$iterm isInputSignal] && [$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {A CLK} ? $iterm : [continue] }}] 0
}
dict for {pin original} $bank_pins {
  lassign [split $pin /] name pin_name
  set bank [$block findInst $name]
  set inst [net_driver [[$bank findITerm {wdata_in[0]}] getNet]]
  while { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    set inst [net_driver [[lindex [lmap iterm [$inst getITerms] \
      {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0] getNet]]
  }
  set leaf_driver [net_driver [[$inst findITerm CLK] getNet]]
  set upper [net_driver [[clock_input $leaf_driver] getNet]]
  set net [[clock_input $upper] getNet]
  connect_pin [$net getName] [get_pins $pin]
  lassign [[$bank findITerm $pin_name] getAvgXY] found x y
  insert_buffer -buffer_cell $bank_pin_buffer -net [$net getName] -load_pins [get_pins $pin] \
    -location [list [expr { $x / 1000.0 - 3.0 }] [expr { $y / 1000.0 }]] \
    -buffer_name [regsub -all {[.]} $name _]_${pin_name}_buffer -net_name [regsub -all {[.]} $name _]_${pin_name}
}

# DIVIDER HUNG BACK
[$divider findITerm CLK] connect $divider_clock

# PARTITION CLOCK PINS
# The tree builder hangs the partitions' clock pins on a macro tree, whose
# leaves drove up to four pins over 118 um (247 ps of slew at a pin at SS).
# Each pin gets a buffer of its own beside it.
set partition_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "pcs_lane" } {
    continue
  }
  foreach pin {core_clk tx_clk} {
    set iterm [$inst findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $partition_pin_buffer -net [[$iterm getNet] getName] \
      -load_pins [get_pins [$inst getName]/$pin] \
      -location [list [expr { $x / 1000.0 + 2.5 }] [expr { $y / 1000.0 }]] \
      -buffer_name [$inst getName]_${pin}_pin_buffer -net_name [$inst getName]_${pin}_pin
    lappend partition_pins [$inst getName]/$pin
  }
}
detailed_placement

# CORE ROOT DELAY
# tx_clk starts behind the divider and the gate, and its partition tree
# (with the loopback root delay) is longer than core_clk's east end. The
# core_clk tree, all but the divider, is delayed at its root by buffers
# until its sinks' mean at SS meets the tx_clk sinks' mean. A partition's
# sinks count at its pin plus the partition's own insertion (setup.tcl).
set_propagated_clock [all_clocks]
proc mean_arrival { pins { offset 0.0 } } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] + $offset }]
  }
  return [expr { $total / [llength $pins] }]
}
proc clock_sinks { clock } {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if { [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]] } {
      lappend sinks $pin
    }
  }
  return $sinks
}
proc core_tx_gap { } {
  global partition_pins lane_insertion
  estimate_parasitics -placement
  set core_pins [get_pins [lsearch -all -inline $partition_pins */core_clk]]
  set tx_pins [get_pins [lsearch -all -inline $partition_pins */tx_clk]]
  set core_regs [clock_sinks core_clk]
  set core [expr { ([mean_arrival $core_pins [dict get $lane_insertion core_clk]] + [mean_arrival $core_regs]) / 2.0 }]
  set tx [mean_arrival $tx_pins [dict get $lane_insertion tx_clk]]
  set late 0.0
  foreach pin $core_regs {
    set late [expr { max($late, [get_property $pin arrival_max_rise]) }]
  }
  puts [format "core_clk sinks' mean %.1f ps (latest top register %.1f), tx_clk sinks' mean %.1f ps" $core $late $tx]
  return [list [expr { $tx - $core }] $late]
}
set root_inst [lindex [lmap iterm [$divider_clock getITerms] \
  {expr { [$iterm isInputSignal] && [$iterm getInst] ne $divider ? [$iterm getInst] : [continue] }}] 0]
set root_box [$root_inst getBBox]
lassign [core_tx_gap] gap late
set count 0
set step 30.0
while { $gap > $step / 2 && $late + $step <= $core_latest_limit && $count < 12 } {
  set loads [lmap iterm [$divider_clock getITerms] \
    {expr { [$iterm isInputSignal] && [$iterm getInst] ne $divider ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue] }}]
  insert_buffer -buffer_cell $core_root_delay_master -net [$divider_clock getName] -load_pins [get_pins $loads] \
    -location [list [expr { [$root_box xMin] / 1000.0 }] [expr { [$root_box yMin] / 1000.0 - 1.0 - $count }]] \
    -buffer_name core_clk_delay$count -net_name core_clk_delayed$count
  incr count
  detailed_placement
  set before $late
  lassign [core_tx_gap] gap late
  set step [expr { $late - $before }]
}
puts "core_clk root delayed by $count $core_root_delay_master cells"
