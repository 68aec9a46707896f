set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SETTINGS
set clock_port_buffer BUFx12f_ASAP7_75t_L
set partition_trunk_buffer BUFx16f_ASAP7_75t_L
set root_delay_master BUFx4_ASAP7_75t_L
set core_latest_limit 575                 ;# ps at SS for a top register, 20 under the insertion limit
# Mean insertion at SS inside the partition, pin to registers, measured
# on its routed tree (lane_insertion), in func and in loopback. In loopback
# the receive registers run on tx_clk behind the clock mux, 37 ps after the
# transmit ones at d88751a, and the window must hold them too: a
# partition's tx_clk registers count from the earlier and up to the later
# of the two modes.
source $::env(LANE_INSERTION)
source $::env(LANE_LOOPBACK_INSERTION)
dict set lane_earliest tx_clk [expr { min([dict get $lane_earliest tx_clk], [dict get $lane_loopback_earliest tx_clk]) }]
dict set lane_latest tx_clk [expr { max([dict get $lane_latest tx_clk], [dict get $lane_loopback_latest tx_clk]) }]
puts "partition tx_clk registers from pin: [dict get $lane_earliest tx_clk] to [dict get $lane_latest tx_clk] ps (func and loopback)"

# Driver of a net, as an instance
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc input_pins { net { except {} } } {
  lmap iterm [$net getITerms] {expr { [$iterm isInputSignal] && [$iterm getInst] ni $except
    ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue] }}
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

# PARTITION CLOCK PINS OFF THE TREE
# The tree builder hung the partitions' pins on a macro tree whose leaves
# reached them 57 ps (core_clk) and 62 ps (tx_clk) apart. They get a
# balanced tree of their own after the register trees, from a root net
# chosen so that the partitions' registers meet the top's.
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "pcs_lane" } {
    lappend partitions $inst
  }
}
set partitions [lsort -command { apply { { a b } {
  expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } $partitions]
foreach inst $partitions {
  foreach pin {core_clk tx_clk} {
    set iterm [$inst findITerm $pin]
    disconnect_pin [[$iterm getNet] getName] [get_pins [$inst getName]/$pin]
  }
}

# CLOCK PORT BUFFERS
# Placement leaves clock inputs to this step. core_clk, hclk and scan_clk
# get a buffer beside their pins, ahead of the scan muxes at the roots, and
# each rx_clk one in the PHY port column beside its pin.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if { [$bterm getName] ni $clock_ports
       || [$bterm getIoType] ne "INPUT" || [llength $masters] == 0
       || ([llength $masters] == 1 && [string match BUF* [lindex $masters 0]]) } {
    continue
  }
  set box [$bterm getBBox]
  $net setDoNotTouch 0
  insert_buffer -buffer_cell $clock_port_buffer -net [$net getName] \
    -load_pins [get_pins [input_pins $net]] \
    -location [list [expr { ([$box xMin] + [$box xMax]) / 2000.0 }] [expr { ([$box yMin] + [$box yMax]) / 2000.0 }]] \
    -buffer_name [$bterm getName]_port_buffer -net_name [$bterm getName]_buffered
  puts "clock port [$bterm getName] buffered"
}
detailed_placement

# DIVIDER AT THE ROOT
# The tx_clk divider leaves the core_clk tree and is clocked from the root
# net after the tree, so that tx_clk starts without the core tree's
# insertion.
set divider [$block findInst {u_clocks.tx_divider$_SDFF_PP1_}]
if { $divider eq "NULL" } {
  error "no tx_clk divider register"
}
set core_root [[$divider findITerm CLK] getNet]
[$divider findITerm CLK] disconnect

# CLOCK ROOT CELLS
# Synthesis gave the scan muxes at the three roots and the tx_clk divider
# their smallest drive. The divider's clock to output, its inverter and the
# mux driving the tx_clk root took 136 ps at SS. Each cell from the root
# back to the ports and the divider is upsized.
proc stronger { master } {
  if { ![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_(.*)$} $master -> base size fast flavor] } {
    return ""
  }
  set found ""
  foreach next [list [expr { $size + 1 }] [expr { $size + 2 }] [expr { $size + 3 }]] {
    set name ${base}x${next}_ASAP7_75t_$flavor
    if { [[ord::get_db] findMaster $name] ne "NULL" } {
      set found $name
    }
  }
  return $found
}
foreach root {core_clk_root hclk_root tx_clk} {
  set net [$block findNet $root]
  if { $net eq "NULL" } {
    error "no clock root net $root"
  }
  set cells [list [net_driver $net]]
  while { [llength $cells] } {
    set inst [lindex $cells 0]
    set cells [lrange $cells 1 end]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] } {
      # The port buffers of scan_mode and scan_clk drive all three muxes
      if { $master ne $clock_port_buffer } {
        replace_cell [$inst getName] $clock_port_buffer
        puts "clock root buffer [$inst getName]: $master to $clock_port_buffer"
      }
      continue
    }
    set upsized [stronger $master]
    if { $upsized ne "" } {
      replace_cell [$inst getName] $upsized
      puts "clock root cell [$inst getName]: $master to $upsized"
    }
    if { [regexp {^(DFF|SDF)} $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0 } {
        lappend cells [net_driver [$iterm getNet]]
      }
    }
  }
}

# TX_CLK MUX SCAN INPUT
# In shift the tx_clk mux takes scan_clk from its port buffer, while the
# core_clk tree also carries the core root delay below. Flat on the
# release 1.1 build at FF, the partitions' tx_clk pins led their core_clk
# pins (125.9 against 216.9 ps at u_lane6), and the partitions' paths from
# tx_clk into core_clk registers missed shift hold by 17.4 ps; the top's
# core_clk paths into the partitions' tx_clk registers kept 54.1 ps
# (txq_*) and 37.3 ps (cfg_*). Delay cells ahead of the mux's scan_clk
# input alone, about 30 ps at FF, put both sides inside that range. They
# are counted at SS, this step's corner: on the placed top of 05dd756 a
# BUFx4 there added 26.1 ps at SS and 15.2 ps at FF, so the target below
# gives two of them, 52.2 ps at SS and 30.4 ps at FF. In func and loopback
# scan_mode is 0 and the mux's scan input is off, so only shift and
# capture see them. Five of them (release 1.0's second attempt) took more
# than the txq_data hop's margin.
set tx_scan_delay_target 45.0                ;# ps at SS
proc scan_clk_nets { } {
  # The scan_clk port's net and the nets behind its buffers
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm scan_clk] getNet]]
  set found {}
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
set tx_mux [net_driver [$block findNet tx_clk]]
set scan_nets [scan_clk_nets]
set tx_scan_pins {}
foreach iterm [$tx_mux getITerms] {
  if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
    continue
  }
  # The mux's scan branch is the gate in front of it that scan_clk enters
  set gate [net_driver [$iterm getNet]]
  foreach input [$gate getITerms] {
    if { [$input isInputSignal] && [$input getNet] in $scan_nets } {
      lappend tx_scan_pins "[$gate getName]/[[$input getMTerm] getName]"
    }
  }
}
if { [llength $tx_scan_pins] != 1 } {
  error "tx_clk mux [$tx_mux getName]: expected one scan_clk input in front of it, found [llength $tx_scan_pins] ($tx_scan_pins)"
}
set tx_scan_pin [lindex $tx_scan_pins 0]
# scan_clk is no clock in these constraints: a clock of its own on the port
# gives the arrival at the pin while the cells go in, and leaves again
create_clock -name scan_clk_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
proc scan_pin_arrival { pin } {
  estimate_parasitics -placement
  get_property [sta::find_pin $pin] arrival_max_rise
}
set tx_scan_start [scan_pin_arrival $tx_scan_pin]
set tx_scan_added 0.0
set tx_scan_step 22.0
set index 0
while { $tx_scan_added + $tx_scan_step / 2 < $tx_scan_delay_target && $index < 4 } {
  lassign [split $tx_scan_pin /] gate_name pin_name
  set gate [$block findInst $gate_name]
  set net [[$gate findITerm $pin_name] getNet]
  set box [$gate getBBox]
  insert_buffer -buffer_cell $root_delay_master -net [$net getName] -load_pins [sta::find_pin $tx_scan_pin] \
    -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 + 1.0 + $index }]] \
    -buffer_name tx_clk_scan_delay$index -net_name tx_clk_scan_delayed$index
  incr index
  set before $tx_scan_added
  set tx_scan_added [expr { [scan_pin_arrival $tx_scan_pin] - $tx_scan_start }]
  set tx_scan_step [expr { $tx_scan_added - $before }]
}
delete_clock [get_clocks scan_clk_probe]
detailed_placement
puts [format "tx_clk mux scan input %s: %d %s cells, %.1f ps at SS" $tx_scan_pin $index $root_delay_master $tx_scan_added]

# CLOCK GATES BY LOCATION
source flow/lib/clock_gates.tcl
split_clock_gates 12 ICGx3_ASAP7_75t_L

# The split leaves each original gate where placement put it, which can be
# far from the group that it keeps: at 04d7335 one drove 12 txq_data
# registers through 73 ps of wire, 114 ps after the nearest. Every gate
# moves to the centre of its registers.
set moved 0
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] \
    {expr { [$iterm isInputSignal] ? [$iterm getInst] : [continue] }}]
  if { [llength $sinks] == 0 } {
    continue
  }
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [$sink getLocation] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr { $x / [llength $sinks] }] [expr { $y / [llength $sinks] }]
  incr moved
}
puts "clock gates: $moved moved to their registers"
detailed_placement
set_cts_config -skip_nets $gated_nets

# REGISTER TREES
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
[$divider findITerm CLK] connect $core_root

# PARTITION TREES
# A binary tree of buffers on a trunk just east of the partitions: each
# level halves its group of partitions and stands at the middle of the
# half, so every pin sees the same levels and the same length of wire, and
# the last level drives two pins 25 um away. The tree hangs from the root
# net given here; the core_clk tree moves to its tap further down.
proc partition_tree { pin root_net } {
  global partitions partition_trunk_buffer dbu
  set block [ord::get_db_block]
  set loads {}
  foreach inst $partitions {
    set iterm [$inst findITerm $pin]
    connect_pin $root_net [get_pins [$inst getName]/$pin]
    lassign [$iterm getAvgXY] found x y
    set east [expr { [[$inst getBBox] xMax] / double($dbu) }]
    lappend loads [list [$inst getName]/$pin [expr { $y / 1000.0 }]]
  }
  set trunk_x [expr { $east + 4.0 }]
  set level 0
  set groups [list $loads]
  while { [llength [lindex $groups 0]] > 1 } {
    set next {}
    set index 0
    foreach group $groups {
      set middle [expr { ([lindex $group 0 1] + [lindex $group end 1]) / 2.0 }]
      set pins [get_pins [lmap load $group {lindex $load 0}]]
      insert_buffer -buffer_cell $partition_trunk_buffer -net [get_name [get_nets -of_objects [lindex $pins 0]]] \
        -load_pins $pins \
        -location [list $trunk_x $middle] \
        -buffer_name partition_${pin}_trunk_${level}_$index -net_name partition_${pin}_trunk_${level}_$index
      # insert_buffer appends a number to the name that it is given
      set first [lindex $group 0 0]
      set buffer [net_driver [[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet]]
      if { $level == 0 } {
        set trunk [$buffer getName]
      }
      set half [expr { [llength $group] / 2 }]
      lappend next [lrange $group 0 [expr { $half - 1 }]] [lrange $group $half end]
      incr index
    }
    set groups $next
    incr level
  }
  return $trunk
}
set tx_root [$block findNet tx_clk]
if { $tx_root eq "NULL" } {
  error "no tx_clk root net"
}
set tx_trunk [partition_tree tx_clk [$tx_root getName]]
set core_trunk [partition_tree core_clk [$core_root getName]]
detailed_placement

# The trunks take the tree builder's double-width rule, as its own trunks do
set ndr [lindex [$block getNonDefaultRules] 0]
if { $ndr eq "" } {
  error "the tree builder left no non-default rule"
}
foreach net [$block getNets] {
  if { [string match partition_*_trunk_* [$net getName]] } {
    $net setNonDefaultRule $ndr
  }
}

# ARRIVALS
set_propagated_clock [all_clocks]
proc mean_arrival { pins { offset 0.0 } } {
  set total 0.0
  foreach pin $pins {
    set total [expr { $total + [get_property $pin arrival_max_rise] + $offset }]
  }
  return [expr { $total / [llength $pins] }]
}
proc latest_arrival { pins } {
  set late 0.0
  foreach pin $pins {
    set late [expr { max($late, [get_property $pin arrival_max_rise]) }]
  }
  return $late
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
proc partition_pins { pin } {
  global partitions
  get_pins [lmap inst $partitions {expr { "[$inst getName]/$pin" }}]
}
proc report_arrivals { title } {
  global lane_insertion
  estimate_parasitics -placement
  set core [mean_arrival [clock_sinks core_clk]]
  set core_late [latest_arrival [clock_sinks core_clk]]
  set lane_core [mean_arrival [partition_pins core_clk] [dict get $lane_insertion core_clk]]
  set lane_tx [mean_arrival [partition_pins tx_clk] [dict get $lane_insertion tx_clk]]
  set hclk [mean_arrival [clock_sinks hclk]]
  puts [format "%s: top core_clk registers %.1f ps (latest %.1f), partitions' core_clk %.1f, tx_clk %.1f, top hclk %.1f" \
    $title $core $core_late $lane_core $lane_tx $hclk]
  return [list $core $core_late $lane_core $lane_tx $hclk]
}

# Delay buffers at a root, all loads but those given, each placed beside
# the last. Returns the nets between them, from the root down.
proc delay_root { net_name except master count prefix } {
  set block [ord::get_db_block]
  set nets [list $net_name]
  for { set index 0 } { $index < $count } { incr index } {
    set net [$block findNet [lindex $nets end]]
    set box [[net_driver $net] getBBox]
    set loads [input_pins $net $except]
    insert_buffer -buffer_cell $master -net [$net getName] -load_pins [get_pins $loads] \
      -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 - 1.0 }]] \
      -buffer_name ${prefix}_delay$index -net_name ${prefix}_delayed$index
    # insert_buffer appends a number to the name that it is given
    set first [lindex $loads 0]
    lappend nets [[[[$block findInst [file dirname $first]] findITerm [file tail $first]] getNet] getName]
  }
  return $nets
}

# CORE ROOT DELAY
# tx_clk starts behind the divider and the gate, and its partitions' trees
# are long. The core_clk tree, all but the divider, is delayed at its root
# by buffers until the top's core_clk registers meet the partitions' tx_clk
# registers on average, with the latest top register at most at
# core_latest_limit. A partition's registers count at its pin plus its own
# insertion.
lassign [report_arrivals "before the root delay"] core core_late lane_core lane_tx
set count 0
set step 30.0
set core_chain [list [$core_root getName]]
while { $lane_tx - $core > $step / 2 && $core_late + $step <= $core_latest_limit && $count < 12 } {
  set core_chain [concat [lrange $core_chain 0 end-1] \
    [delay_root [lindex $core_chain end] [list $divider] $root_delay_master 1 core_clk_$count]]
  incr count
  detailed_placement
  set before $core_late
  lassign [report_arrivals "core_clk root delayed by $count"] core core_late lane_core lane_tx
  set step [expr { $core_late - $before }]
}
puts "core_clk root delayed by $count $root_delay_master cells"

# ARRIVAL WINDOW
# Every core_clk and tx_clk register across the hierarchy must fall in one
# window of window_limit ps. A partition's registers count at its pin plus
# its own earliest and latest arrival. The tx_clk divider, at the root, is
# the source of tx_clk and stays out.
set window_limit 100.0
set window_margin 16.0
proc window_sinks { clock } {
  global divider
  set sinks {}
  foreach pin [clock_sinks $clock] {
    if { [get_name [get_cells -of_objects $pin]] ne [$divider getName] } {
      lappend sinks $pin
    }
  }
  return $sinks
}
proc arrival_window { { partitions_only 0 } } {
  global lane_earliest lane_latest
  estimate_parasitics -placement
  set early {}
  set late {}
  foreach clock {core_clk tx_clk} {
    # The top's own tx_clk register (the transmit reset) hangs at the tx_clk
    # root, about 200 ps early, until it is delayed to the window below
    if { !$partitions_only && $clock eq "core_clk" } {
      foreach pin [window_sinks $clock] {
        lappend early [get_property $pin arrival_max_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
    }
    foreach pin [partition_pins $clock] {
      set arrival [get_property $pin arrival_max_rise]
      lappend early [expr { $arrival + [dict get $lane_earliest $clock] }]
      lappend late [expr { $arrival + [dict get $lane_latest $clock] }]
    }
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# PARTITION CORE_CLK TAP
# The partitions' core_clk tree moves up the root delay to the net that
# gives the narrowest window, with their latest core_clk register at most
# at core_latest_limit.
set trunk_input [[$block findInst $core_trunk] findITerm A]
set best ""
foreach net [lreverse $core_chain] {
  disconnect_pin [[$trunk_input getNet] getName] [get_pins $core_trunk/A]
  connect_pin $net [get_pins $core_trunk/A]
  report_arrivals "partitions' core_clk tree at $net"
  lassign [arrival_window] early late
  set lane_core_late [expr { [latest_arrival [partition_pins core_clk]] + [dict get $lane_latest core_clk] }]
  puts [format "  window %.1f to %.1f ps, partitions' latest core_clk register %.1f ps" $early $late $lane_core_late]
  # A tap whose partition registers pass core_latest_limit is taken only
  # when no tap keeps them under it, and then the earliest
  set fits [expr { $lane_core_late <= $core_latest_limit }]
  if { $best eq "" || ($fits && ![lindex $best 2])
       || ($fits && $late - $early < [lindex $best 1])
       || (!$fits && ![lindex $best 2] && $lane_core_late < [lindex $best 3]) } {
    set best [list $net [expr { $late - $early }] $fits $lane_core_late]
  }
}
disconnect_pin [[$trunk_input getNet] getName] [get_pins $core_trunk/A]
connect_pin [lindex $best 0] [get_pins $core_trunk/A]
puts "partitions' core_clk tree hangs at [lindex $best 0]"

# EARLY CORE_CLK LEAVES
# A top core_clk leaf whose registers arrive before the window that the
# partitions' registers leave gets delay cells ahead of all its loads, one
# a pass, as long as its latest register stays inside that window and at
# most at core_latest_limit. With the loopback figures the window ends
# about 37 ps later than in func, so the top's registers are held in a
# band of about 30 ps under core_latest_limit, and the passes go on until
# no leaf moves.
lassign [arrival_window 1] early late
set threshold [expr { $late - $window_limit + $window_margin }]
set leaf_limit [expr { min($late, $core_latest_limit) }]
set leaf_step 26.0                         ;# ps that a BUFx4 adds at SS
lassign [arrival_window] early
puts [format "window before the leaf delays: %.1f to %.1f ps, leaves wanted from %.1f ps" $early $late $threshold]
set added 0
for { set pass 0 } { $pass < 4 } { incr pass } {
  set leaves {}
  set early_pins {}
  foreach pin [window_sinks core_clk] {
    set net_name [get_name [get_nets -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if { ![dict exists $leaves $net_name] } {
      dict set leaves $net_name [list $arrival $arrival $pin]
    }
    lassign [dict get $leaves $net_name] first last
    dict set leaves $net_name [list [expr { min($first, $arrival) }] [expr { max($last, $arrival) }] $pin]
    if { $arrival < $threshold && $arrival + $leaf_step <= $leaf_limit } {
      dict lappend early_pins $net_name $pin
    }
  }
  set delayed 0
  dict for {net_name span} $leaves {
    lassign $span first last pin
    if { $first >= $threshold || ![dict exists $early_pins $net_name] } {
      continue
    }
    # The loads are taken as pins of the net, not by name, since register
    # names hold brackets that get_pins reads as a pattern. A leaf whose
    # latest register would leave the window keeps it, and only its early
    # registers move behind the delay cell: at the tree of the sixth pass
    # one leaf drove eight header registers at 513 ps and a synchronizer
    # at 567 ps.
    # A leaf that clocks a scan lockup latch keeps it too: the latch counts
    # at its own edge, which came 25 ps after the flops, and moved with
    # them it passed the insertion limit (622.3 ps at the sixth pass's
    # first tree).
    set net [$block findNet $net_name]
    set latch 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]] } {
        set latch 1
      }
    }
    if { $last + $leaf_step <= $leaf_limit && !$latch } {
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    } else {
      set loads [dict get $early_pins $net_name]
    }
    set box [[net_driver $net] getBBox]
    insert_buffer -buffer_cell $root_delay_master -net $net_name -load_pins $loads \
      -location [list [expr { [$box xMin] / 1000.0 }] [expr { [$box yMin] / 1000.0 + 1.0 }]] \
      -buffer_name core_leaf_delay_${pass}_$added -net_name core_leaf_delayed_${pass}_$added
    incr added
    incr delayed
  }
  if { $delayed == 0 } {
    break
  }
  detailed_placement
  lassign [arrival_window] early
  puts [format "leaf delay pass %d: %d leaves delayed, window from %.1f ps" $pass $delayed $early]
}
puts "core_clk leaves: $added delay cells"

# SCAN LOCKUP LATCHES
# A lockup latch counts in the window at its enabling edge, the falling
# one, and the leaf passes above leave it at its leaf. In loopback the
# routed top of 8e98e7b had scan_chain19_lockup2 at 516.2 ps, against
# 544.9 ps for the earliest other core_clk register of the top, and the
# window at 126.8 ps (runs/eighth_pass.rst). A latch whose falling edge
# comes before the leaves' threshold gets delay cells ahead of its own
# clock pin, one at a time, as long as that edge stays at most at
# core_latest_limit.
set half_period [expr { [get_property [get_clocks core_clk] period] / 2.0 }]
proc latch_edge { pin } {
  global half_period
  expr { [get_property $pin arrival_max_fall] - $half_period }
}
set latch_delays 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { ![string match DLL* [get_property $cell ref_name]] } {
    continue
  }
  set name [get_name $cell]
  set start [latch_edge $pin]
  set index 0
  while { [latch_edge $pin] < $threshold && [latch_edge $pin] + $leaf_step <= $core_latest_limit && $index < 4 } {
    set net [get_name [get_nets -of_objects $pin]]
    lassign [[$block findInst $name] getLocation] x y
    set base [regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -buffer_cell $root_delay_master -net $net -load_pins $pin \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 + 1.0 + $index }]] \
      -buffer_name ${base}_delay$index -net_name ${base}_delayed$index
    incr index
    incr latch_delays
    estimate_parasitics -placement
  }
  puts [format "lockup latch %s: falling edge from %.1f to %.1f ps after %d delay cells" $name $start [latch_edge $pin] $index]
}
puts "lockup latches: $latch_delays delay cells"
detailed_placement

# BANK CLOCK PINS AFTER THE LEAVES
# The leaf delays move the registers that write a bank, while its clock
# pins stay on the net above their leaf. A bank pin that is more than
# bank_lead and half a step ahead of its writing register gets delay cells
# ahead of its own buffer, one at a time, as long as it stays at least
# bank_lead less half a step ahead. A delay cell there adds bank_step at SS
# (460 to 510 ps at a bank's wclk on the tree of d88751a).
set bank_lead 50.0
set bank_step 48.0
set bank_delays 0
dict for {pin original} $bank_pins {
  lassign [split $pin /] name pin_name
  set bank [$block findInst $name]
  set inst [net_driver [[$bank findITerm {wdata_in[0]}] getNet]]
  while { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
    set inst [net_driver [[lindex [lmap iterm [$inst getITerms] \
      {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0] getNet]]
  }
  # By name through find_pin, since register names hold brackets that
  # get_pins would read as a pattern
  set writer_arrival [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  set bank_pin [sta::find_pin $pin]
  set index 0
  set start [get_property $bank_pin arrival_max_rise]
  while { [get_property $bank_pin arrival_max_rise] + $bank_step <= $writer_arrival - $bank_lead + $bank_step / 2 && $index < 4 } {
    set net [get_name [get_nets -of_objects $bank_pin]]
    lassign [[$bank findITerm $pin_name] getAvgXY] found x y
    insert_buffer -buffer_cell $root_delay_master -net $net -load_pins $bank_pin \
      -location [list [expr { $x / 1000.0 - 5.0 - $index }] [expr { $y / 1000.0 }]] \
      -buffer_name [regsub -all {[.]} $name _]_${pin_name}_delay$index \
      -net_name [regsub -all {[.]} $name _]_${pin_name}_delayed$index
    incr index
    incr bank_delays
    estimate_parasitics -placement
  }
  puts [format "bank pin %s from %.1f to %.1f ps, its writing registers at %.1f ps, after %d delay cells" \
    $pin $start [get_property $bank_pin arrival_max_rise] $writer_arrival $index]
}
puts "bank clock pins: $bank_delays delay cells"
detailed_placement

# TOP TX_CLK REGISTERS
# The top's own tx_clk registers (the transmit reset) are delayed at their
# leaf to the top's core_clk registers, and at least to the window.
lassign [report_arrivals "core_clk leaves delayed"] core core_late lane_core lane_tx
set tx_target [expr { max($core - 15.0, $threshold) }]
foreach pin [clock_sinks tx_clk] {
  set name [get_full_name $pin]
  set index 0
  while { [get_property $pin arrival_max_rise] < $tx_target && $index < 16 } {
    set net [get_name [get_nets -of_objects $pin]]
    lassign [[$block findInst [get_name [get_cells -of_objects $pin]]] getLocation] x y
    insert_buffer -buffer_cell $root_delay_master -net $net -load_pins $pin \
      -location [list [expr { $x / 1000.0 }] [expr { $y / 1000.0 + 1.0 + $index }]] \
      -buffer_name [regsub -all {[^A-Za-z0-9]} [get_name [get_cells -of_objects $pin]] _]_delay$index \
      -net_name [regsub -all {[^A-Za-z0-9]} [get_name [get_cells -of_objects $pin]] _]_delayed$index
    incr index
    estimate_parasitics -placement
  }
  puts [format "%s at %.1f ps after %d delay cells" $name [get_property $pin arrival_max_rise] $index]
}

# HCLK ROOT DELAY
# In shift the hclk and core_clk trees both run from scan_clk, and the
# bridge's paths between them are timed. hclk is delayed at its root until
# its registers meet the top's core_clk registers on average, so that the
# two trees arrive together there. In func hclk is asynchronous to
# core_clk, and its ports count from its own mean arrival.
if { [$block findNet hclk_root] eq "NULL" } {
  error "no hclk root net"
}
lassign [report_arrivals "before the hclk root delay"] core core_late lane_core lane_tx hclk
set count 0
set step 30.0
set hclk_chain [list hclk_root]
while { $core - $hclk > $step / 2 && $count < 16 } {
  set before $hclk
  set hclk_chain [concat [lrange $hclk_chain 0 end-1] \
    [delay_root [lindex $hclk_chain end] {} $root_delay_master 1 hclk_$count]]
  incr count
  detailed_placement
  lassign [report_arrivals "hclk root delayed by $count"] core core_late lane_core lane_tx hclk
  set step [expr { $hclk - $before }]
}
puts "hclk root delayed by $count $root_delay_master cells"
detailed_placement
