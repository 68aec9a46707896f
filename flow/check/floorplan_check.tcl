source flow/lib/kit.tcl
source flow/lib/pins.tcl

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
  global scan_twins bank_master
  if { ![file exists $db_path] } {
    result $level database 0 "$db_path is missing"
    return
  }
  source flow/$level/setup.tcl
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
  # Ports, every flop a type with a scan twin except the asynchronous-clear
  # flops of reset synchronizers and the clock mux, every clock gate's test
  # enable on scan_en, and the chains once stitched.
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
  set stitched 0
  set flops 0
  set kept_out 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    set base [regsub {_ASAP7_75t_.*$} $master ""]
    if { [string match SDF* $base] } {
      incr stitched
      incr flops
    } elseif { [dict exists $scan_twins $base] } {
      incr flops
    } elseif { [string match DFFASRHQN* $base] } {
      incr kept_out
    } elseif { [string match DFF* $base] } {
      lappend bad "[$inst getName] is $master, which has no scan twin"
    } elseif { [string match ICG* $base] } {
      set enable [buffered_source [[$inst findITerm SE] getNet]]
      set scan_en [[$block findBTerm scan_en] getNet]
      if { $enable eq "NULL" || $scan_en eq "NULL" || [$enable getName] ne [$scan_en getName] } {
        lappend bad "clock gate [$inst getName] has no scan_en on SE"
      }
    }
  }
  if { $stitched } {
    set chained [check_chains $block $bits bad]
    set chains "$chained of $flops flops in $bits chains"
  } else {
    set chains "chains not stitched yet"
  }
  result $level scan [expr { [llength $bad] == 0 }] \
    [expr { [llength $bad] ? "[llength $bad] faults, first: [lindex $bad 0]" : "ports present, $flops scan-ready flops, $kept_out asynchronous-clear flops kept out, $chains" }]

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
    set keep_out [list [expr { $x1 - $macro_halo + 0.01 }] [expr { $y1 - $macro_halo + 0.01 }] \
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

# Follows each chain from scan_in to scan_out through the SI pins of scan
# flops and the one input of buffers, inverters and lockup latches, and
# returns the number of flops on the chains
proc check_chains { block bits bad_name } {
  upvar $bad_name bad
  set total 0
  for { set bit 0 } { $bit < $bits } { incr bit } {
    set net [[$block findBTerm scan_in\[$bit\]] getNet]
    set end [[$block findBTerm scan_out\[$bit\]] getNet]
    set length 0
    set seen {}
    while { $net ne "NULL" && $end ne "NULL" && [$net getName] ne [$end getName] } {
      set next ""
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set pin [[$iterm getMTerm] getName]
        if { ($pin eq "SI" && [string match SDF* [$master getName]])
             || ($pin in {A D} && [regexp {^(BUF|INV|HB|DLL)} [$master getName]]) } {
          set next [$iterm getInst]
        }
      }
      if { $next eq "" || [dict exists $seen [$next getName]] } {
        lappend bad "chain $bit breaks after $length flops at net [$net getName]"
        break
      }
      dict set seen [$next getName] 1
      if { [string match SDF* [[$next getMaster] getName]] } {
        incr length
      }
      set net NULL
      foreach iterm [$next getITerms] {
        if { [$iterm isOutputSignal] } {
          set net [$iterm getNet]
        }
      }
    }
    incr total $length
  }
  return $total
}

check_level $::env(CHECK_LEVEL) $::env(CHECK_DB) $::env(CHECK_PINS)
if { $failures } {
  puts "floorplan check of $::env(CHECK_LEVEL): $failures failed"
  exit 1
}
puts "floorplan check of $::env(CHECK_LEVEL): all passed"
