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

# RECEIVE CLOCK MUX
# The receive logic spans the partition from the capture register at the
# west pins to the FIFO write side at the east end. Its tree starts at the
# glitch-free mux, which is moved to the centre of the partition, so rx_clk
# from the west pin and tx_clk from the east pin each run half the length
# and the tree reaches both ends alike. The mux cells are the combinational
# cells between the rx_clk port and the receive tree, with the mux's own
# control flops. Synthesis gave them the smallest drive, so they are
# upsized.
set mux_cells {}
set nets [list [$block findNet rx_clk]]
while { [llength $nets] } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
         || [dict exists $mux_cells [$inst getName]] } {
      continue
    }
    dict set mux_cells [$inst getName] $inst
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend nets [$output getNet]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match u_clock_mux.* [$inst getName]] } {
    dict set mux_cells [$inst getName] $inst
  }
}
set core [$block getCoreArea]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
foreach inst [dict values $mux_cells] {
  $inst setLocation $centre_x $centre_y
  set master [[$inst getMaster] getName]
  if { [regexp {^[A-Z0-9]+x1_ASAP7_75t_} $master] && ![regexp {^(DFF|SDF|ICG)} $master] } {
    set stronger [regsub {x1_ASAP7_75t_.*$} $master x2_ASAP7_75t_L]
    if { [[ord::get_db] findMaster $stronger] ne "NULL" } {
      replace_cell [$inst getName] $stronger
    }
  }
}
puts "[dict size $mux_cells] clock mux cells at the centre"

# BRANCHES TAKEN OFF THE TREE
# The mux's tx_clk inputs leave the tree, so that the tree builder does not
# delay them to the registers' insertion: in loopback the receive tree must
# start early, as it does from rx_clk. That is the glitch-free mux's input
# and the scan mux's, through which scan_mode hands the receive tree to
# tx_clk in shift. Left on the tree, the scan mux's input got nine delay
# buffers and put the receive registers 350 ps after the transmit
# registers in shift. The forwarded clock's inverter leaves the tree too
# and is hung on the tx_data registers' leaf after the tree, so tx_clk_out
# keeps the insertion of the word it frames.
set forward_pin ""
set net [[$block findBTerm tx_clk_out] getNet]
while { $forward_pin eq "" } {
  set inst [net_driver $net]
  set input [lindex [lmap iterm [$inst getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0]
  if { [[$input getNet] getName] eq "tx_clk" } {
    set forward_pin [$inst getName]/[[$input getMTerm] getName]
  }
  set net [$input getNet]
}
set mux_pins {}
foreach iterm [[$block findNet tx_clk] getITerms] {
  set inst [$iterm getInst]
  set pin [$inst getName]/[[$iterm getMTerm] getName]
  if { [$iterm isInputSignal] && ![regexp {^(DFF|SDF|ICG|DLL)} [[$inst getMaster] getName]]
       && $pin ne $forward_pin } {
    lappend mux_pins $pin
  }
}
if { [llength $mux_pins] != 2 } {
  error "expected the glitch-free mux's and the scan mux's tx_clk inputs, found: $mux_pins"
}
foreach pin [list {*}$mux_pins $forward_pin] {
  disconnect_pin tx_clk [get_pins $pin]
}
detailed_placement

# CLOCK GATES BY LOCATION
source flow/lib/clock_gates.tcl
split_clock_gates 12 ICGx3_ASAP7_75t_L
detailed_placement
set_cts_config -skip_nets $gated_nets

# TREES
# Every clock root gets its own tree. Wide LVT buffers keep the insertion
# short, and the trunks take double width and spacing.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -apply_ndr half

# ROOT DELAYS
# A chain of buffers at a clock port delays that clock's whole tree. The
# chain stands west of the port, one cell a micron.
proc delay_root { port count master } {
  set block [ord::get_db_block]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  for { set index 0 } { $index < $count } { incr index } {
    set loads [lmap iterm [[$block findNet $port] getITerms] \
      {expr { [$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue] }}]
    insert_buffer -buffer_cell $master -net $port -load_pins [get_pins $loads] \
      -location [list [expr { [$port_box xMin] / 1000.0 - 1.0 - $index }] [expr { [$port_box yMin] / 1000.0 }]] \
      -buffer_name ${port}_delay$index -net_name ${port}_delayed$index
  }
}

# TRANSMIT TREE DELAY
# In loopback the receive registers take tx_clk through the branch buffer,
# the mux and the receive tree, which arrives later than the transmit tree.
# The transmit tree's root is delayed by a chain of buffers at the port,
# so that both sides of the loopback paths are clocked alike.
delay_root tx_clk $tx_root_delay_cells $tx_root_delay_master

# CORE TREE DELAY
# In shift every tree runs from scan_clk, and the port budgets count from
# the mean arrival of all the partition's registers, of which the receive
# registers are four in five. The core_clk tree (293 registers) reached
# its registers about 120 ps at SS and 70 ps at FF before that mean, so
# shift hold strung buffers on every core_clk output, which then missed
# func output setup at SS. Its root is delayed towards the other trees,
# so that the core_clk registers sit just ahead of the shift mean: the
# outputs then keep hold by their clock-to-output, and the inputs by their
# port buffers. In func and loopback the core_clk ports count from the
# core_clk tree's own mean, and the core_clk registers meet the tx_clk
# registers, with which they are timed. A BUFx4 takes about 25 ps at SS
# and 14 ps at FF. On the routed partition of 04d7335 the core_clk mean
# was 121.1 ps at SS and 70.1 ps at FF, against 243.8 ps and 140.5 ps for
# every register in shift, so four cells leave it about 20 ps ahead.
set core_root_delay_cells 4
set core_root_delay_master BUFx4_ASAP7_75t_L
delay_root core_clk $core_root_delay_cells $core_root_delay_master

# BRANCHES HUNG BACK
# The mux inputs take a buffer of their own at the root net, placed midway
# to the mux, and the inverter joins the leaf net of the tx_data[0]
# register.
foreach pin $mux_pins {
  connect_pin tx_clk [get_pins $pin]
}
set port_x [[[lindex [[$block findBTerm tx_clk] getBPins] 0] getBBox] xMin]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net tx_clk -load_pins [get_pins $mux_pins] \
  -location [list [expr { ($port_x + $centre_x) / 2000.0 }] [expr { $centre_y / 1000.0 }]] \
  -buffer_name tx_clk_mux_branch -net_name tx_clk_mux

set inst [net_driver [[$block findBTerm {tx_data[0]}] getNet]]
while { ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
  set inst [net_driver [[$inst findITerm A] getNet]]
}
connect_pin [[[$inst findITerm CLK] getNet] getName] [get_pins $forward_pin]
