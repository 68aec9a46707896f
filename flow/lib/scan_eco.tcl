source flow/lib/common.tcl

# SCAN CLOCK ECO
# On the routed database and its extracted parasitics. In shift the tx_clk
# mux passes scan_clk from its port buffer through the delay cells that
# the clock step puts ahead of the mux's scan input, while the partitions'
# core_clk pins take scan_clk behind the core root delay cells. The cells
# between the port buffer and the mux, and the mux's scan gate, carry
# scan_clk alone: in func and loopback scan_mode holds the gate off. This
# stage sets their threshold voltages and may put one more cell ahead of
# the mux's scan input, as flow/DESIGN/scan_eco.tcl says, so that the
# partitions' tx_clk pins move later in shift and in no other mode. The new
# cell is legalized with every other cell locked, and only its two nets
# are routed again; a threshold voltage swap keeps the footprint and the
# route. The flat report (flow/report/flat_timing.tcl) judges the result:
# the top alone sees the partitions only through their views, and no
# timer here sees the paths inside them. The top's own shift hold at FF is
# written before and after, for the record.
source flow/$design/scan_eco.tcl
set ::clock_tree_built 1
read_views FF 1
read_db $out/$::env(SCAN_ECO_INPUT)
set_wire_estimates
read_spef $out/$::env(SCAN_ECO_SPEF)
set ::env(SDC) constraints/$design/shift.sdc
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/$::env(SCAN_ECO_SPEF)
set block [ord::get_db_block]

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterms { net } {
  lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }
}

proc connected_inputs { inst } {
  lmap iterm [$inst getITerms] { expr { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue] } }
}

proc hold_ps { } {
  format %.1f [expr { [sta::worst_slack_cmd min] * 1e12 }]
}

proc arrival_ps { iterm } {
  format %.1f [expr { [get_property [sta::find_pin [iterm_name $iterm]] arrival_max_rise] }]
}

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# THE SCAN-ONLY CELLS
# The mux drives the net tx_clk. Its scan gate is the cell in front of it
# with an input that runs back, through buffers that drive nothing else,
# to a buffer whose input is the scan_clk port. That port buffer also
# feeds the core_clk mux and is left alone.
set tx_net [$block findNet tx_clk]
if { $tx_net eq "NULL" || [driver_iterm $tx_net] eq "" } {
  error "SCAN ECO: no driven net tx_clk"
}
set mux [[driver_iterm $tx_net] getInst]
set scan_net [[$block findBTerm scan_clk] getNet]
set found {}
foreach mux_input [connected_inputs $mux] {
  set driver [driver_iterm [$mux_input getNet]]
  if { $driver eq "" } {
    continue
  }
  set gate [$driver getInst]
  foreach gate_input [connected_inputs $gate] {
    set delays {}
    set net [$gate_input getNet]
    while { [set driver [driver_iterm $net]] ne "" } {
      set inst [$driver getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] || [llength [connected_inputs $inst]] != 1 } {
        break
      }
      set input [lindex [connected_inputs $inst] 0]
      if { [$input getNet] eq $scan_net } {
        lappend found [list $gate $gate_input $delays]
        break
      }
      if { [llength [input_iterms $net]] != 1 } {
        break
      }
      lappend delays $inst
      set net [$input getNet]
    }
  }
}
if { [llength $found] != 1 } {
  error "SCAN ECO: expected one scan input in front of the tx_clk mux [$mux getName], found [llength $found]"
}
lassign [lindex $found 0] gate gate_input delays
if { [llength $delays] == 0 } {
  error "SCAN ECO: no delay cell between the scan_clk port buffer and [iterm_name $gate_input]"
}
puts "SCAN ECO: tx_clk mux [$mux getName], scan gate [iterm_name $gate_input], delay cells [join [lmap inst $delays {$inst getName}] {, }]"
puts "SCAN ECO before: scan input arrival [arrival_ps $gate_input] ps, top shift hold [hold_ps] ps at FF"

# THRESHOLD VOLTAGES
proc set_flavor { inst flavor } {
  set master [[$inst getMaster] getName]
  set new [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_$flavor]
  if { $new eq $master } {
    return
  }
  if { [[ord::get_db] findMaster $new] eq "NULL" } {
    error "SCAN ECO: no master $new for [$inst getName]"
  }
  replace_cell [$inst getName] $new
  puts "SCAN ECO: [$inst getName] $master to $new"
}
foreach inst $delays {
  set_flavor $inst $scan_eco_delay_flavor
}
set_flavor $gate $scan_eco_gate_flavor

# ONE MORE CELL
# Every cell but the new one is locked while it is legalized, and the two
# nets at its pins are routed again
global_route -start_incremental
set touched {}
if { $scan_eco_insert ne "" } {
  set net [$gate_input getNet]
  lassign [$gate getLocation] x y
  set units [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $scan_eco_insert -net [$net getName] -load_pins [sta::find_pin [iterm_name $gate_input]] \
    -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
    -buffer_name tx_clk_scan_delay_eco -net_name tx_clk_scan_delayed_eco
  # insert_buffer appends a number to the names that it is given
  set new [[driver_iterm [$gate_input getNet]] getInst]
  if { [$new getName] eq [[lindex $delays 0] getName] || ![string match tx_clk_scan_delay_eco* [$new getName]] } {
    error "SCAN ECO: the scan input [iterm_name $gate_input] is not driven by a new cell"
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { $inst ne $new && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach iterm [$new getITerms] {
    if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set touched [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  lassign [$new getLocation] nx ny
  puts [format "SCAN ECO: %s (%s) at (%.3f, %.3f) um, ahead of %s" [$new getName] $scan_eco_insert \
    [expr { double($nx) / $units }] [expr { double($ny) / $units }] [iterm_name $gate_input]]
}
estimate_parasitics -placement
read_spef $out/$::env(SCAN_ECO_SPEF)
puts "SCAN ECO after: scan input arrival [arrival_ps $gate_input] ps, top shift hold [hold_ps] ps at FF (new nets estimated from placement)"

if { [dict size $touched] == 0 } {
  puts "SCAN ECO: no net to route again"
  write_db $out/$::env(SCAN_ECO_OUTPUT)
  exit
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  # Routed again on the default rule, as in the ECO rounds
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
puts "SCAN ECO: [dict size $touched] nets to route again: [join [dict keys $touched] {, }]"
global_route -end_incremental -congestion_iterations 5 -allow_congestion
source flow/lib/reroute.tcl
set report $out/$::env(SCAN_ECO_OUTPUT).drc.rpt
file delete $report
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
set violations [count_violations $report]
if { $violations > 0 } {
  set violations [reroute_violations $report 1]
}
if { $violations > 0 } {
  set confirmed [confirmed_violations $report 5]
  puts "SCAN ECO route: $violations violations in the router's report, [llength $confirmed] in the database"
  set violations [llength $confirmed]
}
check_placement -verbose
write_db $out/$::env(SCAN_ECO_OUTPUT)
if { $violations > 0 } {
  error "SCAN ECO route left $violations violations"
}
puts "SCAN ECO route: no violation"
