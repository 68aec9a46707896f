set edge_by_pin {}

# Triggering transition at a register clock pin, from its clock-to-output arc
proc active_edge { pin } {
  global edge_by_pin
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if { ![dict exists $edge_by_pin $key] } {
    set active ""
    foreach arc_edge [concat {*}[get_timing_edges -from $pin]] {
      if { [$arc_edge role] in {"Reg Clk to Q" "Latch En to Q"} } {
        set active [[lindex [$arc_edge timing_arcs] 0] from_edge_name]
      }
    }
    dict set edge_by_pin $key $active
  }
  return [dict get $edge_by_pin $key]
}

# Late latency of each clock that reaches the pin on the given transition,
# in ps: the arrival less the time of the source edge that launched it. A
# clock therefore counts from its source port, and tx_clk from core_clk
# through the divider.
proc pin_latencies { pin transition } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition max]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark] } {
      continue
    }
    set source [expr { $mark eq "^" ? "rise" : "fall" }]
    set latency [expr { ([$path arrival] - [[sta::find_clock $clock] time $source]) * 1e12 }]
    if { ![dict exists $found $clock] || $latency > [dict get $found $clock] } {
      dict set found $clock $latency
    }
  }
  $paths finish
  return $found
}

# Registers that belong to the tree rather than hang from it:
# - the glitch-free mux's select flops in each partition, on the raw
#   clocks ahead of the mux;
# - the registers that drive a generated clock's source (the tx_clk
#   divider), found through the combinational fan-in of that source.
proc tree_registers { } {
  set names {}
  foreach cell [get_cells -hierarchical -quiet *u_clock_mux.*] {
    dict set names [get_full_name $cell] 1
  }
  foreach clock [all_clocks] {
    if { ![$clock is_generated] } {
      continue
    }
    foreach source [$clock sources] {
      if { [get_property $source is_port] } {
        continue
      }
      foreach cell [sta::find_fanin_insts [list $source] 1 0 0 0 0 0] {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  return $names
}

# Sinks by clock: a list of {pin latency} for each clock. The banks' clock
# pins are kept apart, since they are clocked ahead on purpose and each
# report shows them both ways, and so are the clock pins of a partition
# seen through its timing view, which are no sinks of the level's own tree.
proc clock_sinks { bank_master block_master } {
  worst_slack -max
  set skipped [tree_registers]
  set sinks {}
  set blocks {}
  set excluded 0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if { $master eq $bank_master } {
      continue
    }
    if { [dict exists $skipped [get_full_name $cell]] } {
      incr excluded
      continue
    }
    set transition [active_edge $pin]
    if { $transition eq "" } {
      error "[get_full_name $pin]: no clock-to-output arc to find its active edge"
    }
    dict for {clock latency} [pin_latencies $pin $transition] {
      if { $master eq $block_master } {
        dict lappend blocks $clock [list [get_full_name $pin] $latency]
      } else {
        dict lappend sinks $clock [list [get_full_name $pin] $latency]
      }
    }
  }
  set banks {}
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $bank_master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        dict for {clock latency} [pin_latencies $pin rise] {
          dict lappend banks $clock [list [get_full_name $pin] $latency]
        }
      }
    }
  }
  return [list $sinks $banks $blocks $excluded]
}

# Earliest and latest sink of a list of {pin latency}
proc spread { entries } {
  set sorted [lsort -real -index 1 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}
