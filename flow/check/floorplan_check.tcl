source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/check/chain_trace.tcl

set failures 0

proc result { level check ok message } {
  global failures
  if { $ok } {
    puts [format "PASS %-9s %-14s %s" $level $check $message]
  } else {
    puts [format "FAIL %-9s %-14s %s" $level $check $message]
    incr failures
  }
}

proc um { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc master_area { master } {
  return [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
}

# Scan twin of a flop master, or the master itself
proc scan_area { master } {
  global scan_twins
  set name [$master getName]
  set base [regsub {_ASAP7_75t_.*$} $name ""]
  if { [dict exists $scan_twins $base] } {
    set twin [dict get $scan_twins $base]_ASAP7_75t_[regsub {^.*_ASAP7_75t_} $name ""]
    set master [[ord::get_db] findMaster $twin]
  }
  return [master_area $master]
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr { $ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6 }]
}

proc check_level { level db_path map_path } {
  global scan_twins bank_master bank_lib
  if { ![file exists $db_path] } {
    result $level database 0 "$db_path is missing"
    return
  }
  source flow/$level/setup.tcl

  # The slow corner's views give each flop's clock in the chain checks
  foreach lib [kit_libs SS] {
    read_liberty $lib
  }
  if { $level eq "pcs_tgc" } {
    read_liberty $bank_lib
  }
  read_db $db_path
  set block [ord::get_db_block]
  set die [box_um [$block getDieArea]]
  lassign $die die_x1 die_y1 die_x2 die_y2

  # UTILIZATION
  # Standard cells over the rows, each flop at its scan twin's area
  set row_area 0.0
  foreach row [$block getRows] {
    lassign [box_um [$row getBBox]] x1 y1 x2 y2
    set row_area [expr { $row_area + ($x2 - $x1) * ($y2 - $y1) }]
  }
  set cell_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] } {
      lappend macros $inst
    } else {
      lappend cells $inst
      set cell_area [expr { $cell_area + [scan_area $master] }]
    }
  }
  set used [expr { $cell_area / $row_area }]
  # A fixed outline is sized for the routed cells: setup.tcl then gives the
  # share that the synthesized cells take of it at placement.
  if { [info exists placed_utilization] } {
    set utilization $placed_utilization
  }
  set low [expr { $utilization - 0.02 }]
  set high [expr { $utilization + 0.06 }]
  result $level utilization [expr { $used >= $low && $used <= $high }] \
    [format "%.1f%% of the rows (set %.0f%%, allowed %.0f to %.0f%%)" \
      [expr { 100 * $used }] [expr { 100 * $utilization }] [expr { 100 * $low }] [expr { 100 * $high }]]

  # PIN SIDES AND ORDER
  if { [catch { set rows [read_pin_map $map_path] } message] } {
    result $level pins 0 $message
    set rows {}
  }
  set bad {}
  set mapped {}
  foreach row $rows {
    lassign $row pin edge layer order
    lappend mapped $pin
    set bterm [$block findBTerm $pin]
    if { $bterm eq "NULL" } {
      lappend bad "$pin not in the design"
      continue
    }
    set bpins [$bterm getBPins]
    if { [llength $bpins] != 1 } {
      lappend bad "$pin has [llength $bpins] shapes"
      continue
    }
    set boxes [[lindex $bpins 0] getBoxes]
    set box [lindex $boxes 0]
    lassign [box_um $box] x1 y1 x2 y2
    set side [expr { abs($x1 - $die_x1) < 1e-6 ? "W" : abs($x2 - $die_x2) < 1e-6 ? "E" : \
      abs($y1 - $die_y1) < 1e-6 ? "S" : abs($y2 - $die_y2) < 1e-6 ? "N" : "inside" }]
    if { $side ne $edge } {
      lappend bad "$pin on $side, map says $edge"
    }
    if { [[$box getTechLayer] getName] ne $layer } {
      lappend bad "$pin on [[$box getTechLayer] getName], map says $layer"
    }
    dict lappend along $edge [list $order [expr { $edge in {E W} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2 }] $pin]
  }
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $mapped } {
      lappend bad "[$bterm getName] not in the map"
    }
  }
  if { [info exists along] } {
    foreach edge [dict keys $along] {
      set previous -1e9
      foreach entry [lsort -integer -index 0 [dict get $along $edge]] {
        lassign $entry order position pin
        if { $position < $previous } {
          lappend bad "$pin out of map order on $edge"
        }
        set previous $position
      }
    }
    unset along
  }
  result $level pins [expr { [llength $bad] == 0 && [llength $rows] > 0 }] \
    [expr { [llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "[llength $rows] pins on their edge, layer and order" }]

  # ROUTING LAYERS
  # Signal routing and pins end at the level's top layer, as do the supply
  # pins, which the level above joins.
  set top_number [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
  set expected [dict get {pcs_lane M6 pcs_tgc M7} $level]
  set bad {}
  if { $max_routing_layer ne $expected } {
    lappend bad "flow routes to $max_routing_layer"
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getRoutingLevel] > $top_number } {
          lappend bad "[$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  set supply_layers {}
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if { ![$wire isVia] } {
            set level_number [[$wire getTechLayer] getRoutingLevel]
            if { $level_number > $top_number } {
              lappend bad "[$net getName] strap on [[$wire getTechLayer] getName]"
            }
            dict set supply_layers [[$wire getTechLayer] getName] 1
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if { [[$box getTechLayer] getName] ne $expected } {
              lappend bad "[$net getName] pin on [[$box getTechLayer] getName]"
            }
          }
        }
      }
    }
  }
  if { ![dict exists $supply_layers $expected] } {
    lappend bad "no supply strap on $expected"
  }
  result $level layers [expr { [llength $bad] == 0 }] \
    [expr { [llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "signals, pins and supply pins up to $expected" }]

  # SCAN
  # Ports, every flop with a scan twin swapped for it unless setup.tcl keeps
  # it out, which only a flop that drives a clock or an asynchronous clear
  # may be, and every scan flop's and clock gate's test enable on scan_en
  set bits [dict get {pcs_lane 2 pcs_tgc 20} $level]
  set bad {}
  foreach port {scan_en scan_mode} {
    if { [$block findBTerm $port] eq "NULL" } {
      lappend bad "no port $port"
    }
  }
  for { set bit 0 } { $bit < $bits } { incr bit } {
    foreach port [list scan_in\[$bit\] scan_out\[$bit\]] {
      if { [$block findBTerm $port] eq "NULL" } {
        lappend bad "no port $port"
      }
    }
  }
  set scan_en [expr { [$block findBTerm scan_en] eq "NULL" ? "NULL" : [[$block findBTerm scan_en] getNet] }]
  set scan_flops {}
  set kept_out 0
  set asynchronous 0
  set gates 0
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set base [regsub {_ASAP7_75t_.*$} $master ""]
    set excluded [llength [lmap pattern $scan_excluded {expr { [string match $pattern $name] ? 1 : [continue] }}]]
    if { [string match SDF* $base] } {
      lappend scan_flops $inst
      if { $excluded } {
        lappend bad "$name is kept out of scan by setup.tcl but is a scan flop"
      }
    } elseif { [dict exists $scan_twins $base] } {
      if { $excluded } {
        incr kept_out
        if { ![drives_clock $inst] } {
          lappend bad "$name is kept out of scan but drives no clock or asynchronous clear"
        }
      } else {
        lappend bad "$name is $master, not its scan twin"
      }
    } elseif { [string match DFFASRHQN* $base] } {
      incr asynchronous
    } elseif { [string match DFF* $base] } {
      lappend bad "$name is $master, which has no scan twin"
    } elseif { [string match ICG* $base] } {
      incr gates
      set enable [buffered_source [[$inst findITerm SE] getNet]]
      if { $enable eq "NULL" || $scan_en eq "NULL" || [$enable getName] ne [$scan_en getName] } {
        lappend bad "clock gate $name has no scan_en on SE"
      }
    }
  }

  # Flops get SE when the chains are stitched after global placement
  set stitched [expr { [llength $scan_flops] && [[lindex $scan_flops 0] isPlaced] }]
  if { $stitched } {
    foreach inst $scan_flops {
      set enable [buffered_source [[$inst findITerm SE] getNet]]
      if { $enable eq "NULL" || $scan_en eq "NULL" || [$enable getName] ne [$scan_en getName] } {
        lappend bad "scan flop [$inst getName] has no scan_en on SE"
      }
    }
  }
  result $level scan [expr { [llength $bad] == 0 }] \
    [expr { [llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "ports present, [llength $scan_flops] scan flops, $kept_out kept out by setup.tcl, $asynchronous asynchronous-clear flops, $gates clock gates[expr { $stitched ? " and every scan flop" : "" }] on scan_en" }]

  if { $stitched } {
    check_chains $level $block $bits $scan_flops
  } else {
    result $level chains 1 "not placed yet, so not stitched"
  }

  # MACROS AND KEEP-OUTS
  if { [llength $macros] == 0 } {
    result $level macros 1 "none at this level"
    return
  }
  set bad {}
  set lane_boxes {}
  set bank_boxes {}
  foreach inst $macros {
    set box [box_um [$inst getBBox]]
    set name [[$inst getMaster] getName]
    if { [$inst getOrient] ne "R0" } {
      lappend bad "[$inst getName] is [$inst getOrient], not R0"
    }
    if { ![$inst isPlaced] } {
      lappend bad "[$inst getName] is not placed"
    }
    if { $name eq "pcs_lane" && [regexp {u_lane(\d)$} [$inst getName] -> index] } {
      dict set lane_boxes $index $box
    } elseif { $name eq $bank_master && [regexp {port(\d).*bank(\d)} [$inst getName] -> port bank] } {
      dict set bank_boxes [expr { 4 * $port + $bank }] $box
    } else {
      lappend bad "unexpected macro [$inst getName]"
    }
  }
  if { [dict size $lane_boxes] != 8 || [dict size $bank_boxes] != 8 } {
    lappend bad "[dict size $lane_boxes] partitions and [dict size $bank_boxes] banks, expected 8 and 8"
  } else {
    set core [box_um [$block getCoreArea]]
    for { set index 0 } { $index < 8 } { incr index } {
      lassign [dict get $lane_boxes $index] x1 y1 x2 y2
      if { $x1 - $die_x1 > 2 * $macro_halo } {
        lappend bad "u_lane$index is [format %.2f $x1] um from the west edge"
      }
      if { $index > 0 } {
        set channel [expr { $y1 - [lindex [dict get $lane_boxes [expr { $index - 1 }]] 3] }]
        if { $channel < 0 || $channel > 10 } {
          lappend bad "channel below u_lane$index is [format %.2f $channel] um"
        }
      }
      lassign [dict get $bank_boxes $index] bx1 by1 bx2 by2
      if { abs($bx2 - [lindex $core 2]) > 1e-3 } {
        lappend bad "bank $index is not at the core's east edge"
      }
      if { $index > 0 && $by1 < [lindex [dict get $bank_boxes [expr { $index - 1 }]] 3] } {
        lappend bad "bank $index is not north of bank [expr { $index - 1 }]"
      }
    }
  }
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    # The PHY port column abuts the partitions' west edges
    set west [expr { [[$inst getMaster] getName] eq "pcs_lane" ? 0.0 : $macro_halo }]
    set keep_out [list [expr { $x1 - $west + 0.01 }] [expr { $y1 - $macro_halo + 0.01 }] \
      [expr { $x2 + $macro_halo - 0.01 }] [expr { $y2 + $macro_halo - 0.01 }]]
    foreach row [$block getRows] {
      if { [overlaps [box_um [$row getBBox]] $keep_out] } {
        lappend bad "row [$row getName] inside the keep-out of [$inst getName]"
        break
      }
    }
    foreach cell $cells {
      if { [$cell isPlaced] && [overlaps [box_um [$cell getBBox]] $keep_out] } {
        lappend bad "[$cell getName] inside the keep-out of [$inst getName]"
        break
      }
    }
  }
  result $level macros [expr { [llength $bad] == 0 }] \
    [expr { [llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "8 partitions in lane order on the west edge, 8 banks R0 at the east edge, keep-outs of $macro_halo um clear" }]
}

# Whether a flop's output reaches a clock pin or an asynchronous clear or set
# within a few levels of logic
proc drives_clock { inst } {
  set nets [list [[$inst findITerm QN] getNet]]
  set seen {}
  for { set level 0 } { $level < 8 && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if { $pin in {CLK RESETN SETN} } {
          return 1
        }
        if { [regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$load getMaster] getName]] || [[$load getMaster] isBlock] } {
          continue
        }
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# The net ahead of any buffers that placement put on a net, since a timed
# scan_en gets a port buffer and a buffer tree
proc buffered_source { net } {
  while { $net ne "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# SCAN CHAINS
# Each chain runs from its scan_in to its scan_out, and every scan flop is
# on exactly one. The level's own chains differ in length by at most 1% of
# the longest. Where a chain changes clock between two rising-edge flops, a
# lockup latch on the launching flop's clock stands between them, and no
# latch stands anywhere else. No chain leaves a synchronizer's first stage
# through a lockup latch or scan_out, and a partition's chains begin and end
# on core_clk or tx_clk flops. The top's bits 2k and 2k+1 run through
# partition k.
proc check_chains { level block bits scan_flops } {
  if { [catch { read_sdc constraints/$level/flow.sdc } message] } {
    result $level chains 0 "no clock domains, the constraints stop: $message"
    return
  }

  set chain_faults {}
  set lockup_faults {}
  set end_faults {}
  set visits {}
  set lengths {}
  set lockups 0
  set partitions 0
  for { set bit 0 } { $bit < $bits } { incr bit } {
    lassign [trace_chain $block $bit] fault elements
    if { $fault ne "" } {
      lappend chain_faults $fault
    }
    set previous ""
    set latches {}
    set first ""
    set last ""
    set length 0
    set own 1
    foreach element $elements {
      lassign $element kind inst pin
      set name [$inst getName]
      if { $kind eq "partition" } {
        incr partitions
        set own 0
        if { $level ne "pcs_tgc" || $name ne "u_lane[expr { $bit / 2 }]" || $pin ne "scan_in\[[expr { $bit % 2 }]\]" } {
          lappend chain_faults "chain $bit runs through $name/$pin"
        }
        continue
      }
      if { $kind eq "latch" } {
        if { ![llength $latches] && $previous ne "" && [synchronizer_first_stage {*}[lrange $previous 0 1]] } {
          lappend end_faults "chain $bit leaves synchronizer first stage [lindex $previous 0] through [$inst getName]"
        }
        lappend latches $inst
        continue
      }
      incr length
      dict incr visits $name
      set domain [clock_domain $inst]
      set rising [string match SDFH* [[$inst getMaster] getName]]
      if { $first eq "" } {
        set first [list $name $domain]
        if { [llength $latches] } {
          lappend lockup_faults "[[lindex $latches 0] getName] stands ahead of chain $bit's first flop"
        }
      } else {
        lassign $previous previous_name previous_domain previous_rising
        if { $domain eq $previous_domain } {
          if { [llength $latches] } {
            lappend lockup_faults "[[lindex $latches 0] getName] stands inside $domain after $previous_name"
          }
        } elseif { $previous_rising && $rising } {
          if { [llength $latches] != 1 } {
            lappend lockup_faults "[llength $latches] lockups from $previous_name ($previous_domain) to $name ($domain)"
          } elseif { [clock_domain [lindex $latches 0]] ne $previous_domain } {
            lappend lockup_faults "[[lindex $latches 0] getName] is on [clock_domain [lindex $latches 0]], not $previous_domain"
          } else {
            incr lockups
          }
        } elseif { !$previous_rising && !$rising } {
          lappend lockup_faults "chain $bit changes clock between falling-edge flops $previous_name and $name"
        } elseif { [llength $latches] } {
          lappend lockup_faults "[[lindex $latches 0] getName] stands where the edges differ, after $previous_name"
        }
      }
      set previous [list $name $domain $rising]
      set latches {}
    }
    if { [llength $latches] } {
      lappend lockup_faults "chain $bit ends on latch [[lindex $latches end] getName]"
    }
    if { $own } {
      lappend lengths $length
    }

    # Ends of a complete chain
    if { $fault ne "" || $previous eq "" } {
      continue
    }
    lassign $previous last_name last_domain
    if { [synchronizer_first_stage $last_name $last_domain] } {
      lappend end_faults "chain $bit ends on synchronizer first stage $last_name"
    }
    if { $level eq "pcs_lane" } {
      foreach {end name domain} [list begins {*}$first ends $last_name $last_domain] {
        if { $domain ni {core_clk tx_clk} } {
          lappend end_faults "chain $bit $end on $name, a $domain flop"
        }
      }
    }
  }

  set missing {}
  set repeated {}
  foreach inst $scan_flops {
    set name [$inst getName]
    if { ![dict exists $visits $name] } {
      lappend missing $name
    } elseif { [dict get $visits $name] > 1 } {
      lappend repeated $name
    }
  }

  result $level chains [expr { [llength $chain_faults] == 0 }] \
    [expr { [llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]"
            : "$bits chains from scan_in to scan_out[expr { $partitions ? ", $partitions of them through partitions" : "" }]" }]
  result $level coverage [expr { [llength $missing] + [llength $repeated] == 0 }] \
    [expr { [llength $missing] + [llength $repeated]
            ? "[llength $missing] scan flops on no chain, [llength $repeated] on more than one, first: [lindex [concat $missing $repeated] 0]"
            : "each of [llength $scan_flops] scan flops on exactly one chain" }]
  if { [llength $lengths] } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result $level balance [expr { $longest - $shortest <= max(1, 0.01 * $longest) }] \
      "[llength $lengths] chains of $shortest to $longest flops (at most 1% apart)"
  } else {
    result $level balance 0 "no chain of this level's own flops"
  }
  result $level lockups [expr { [llength $lockup_faults] == 0 }] \
    [expr { [llength $lockup_faults] ? "[llength $lockup_faults] faults, first: [lindex $lockup_faults 0]"
            : "$lockups lockup latches, one at each change of clock between rising-edge flops" }]
  result $level chain_ends [expr { [llength $end_faults] == 0 }] \
    [expr { [llength $end_faults] ? "[llength $end_faults] faults, first: [lindex $end_faults 0]"
            : "no chain leaves a synchronizer first stage through a lockup or scan_out[expr { $level eq "pcs_lane" ? ", all begin and end on core_clk or tx_clk flops" : "" }]" }]
}

# A flop whose data comes from another clock and which feeds one endpoint
# besides scan inputs, lockup latches and scan outputs
proc synchronizer_first_stage { name domain } {
  set loads 0
  foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
    if { [get_property $pin is_port] } {
      set scan [string match scan_out* [get_full_name $pin]]
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set scan [expr { [string match */SI [get_full_name $pin]] || [string match DLL* $cell] }]
    }
    if { !$scan } {
      incr loads
    }
  }
  if { $loads != 1 } {
    return 0
  }
  foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    foreach clock [get_property $pin clocks] {
      if { [get_name $clock] ne $domain } {
        return 1
      }
    }
  }
  return 0
}

# The one clock at a flop's or latch's clock pin in func
proc clock_domain { inst } {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if { [llength $clocks] != 1 } {
    return "[llength $clocks] clocks"
  }
  return [get_name [lindex $clocks 0]]
}

check_level $::env(CHECK_LEVEL) $::env(CHECK_DB) $::env(CHECK_PINS)
if { $failures } {
  puts "floorplan check of $::env(CHECK_LEVEL): $failures failed"
  exit 1
}
puts "floorplan check of $::env(CHECK_LEVEL): all passed"
