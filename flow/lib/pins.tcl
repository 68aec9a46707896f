proc read_pin_map { path } {
  set rows {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if { $line eq "" || [string match #* $line] || [string match pin,* $line] } {
      continue
    }
    lassign [split $line ,] pin edge layer order
    if { $edge ni {N S E W} || ![string is integer -strict $order] } {
      error "pin map $path: bad line '$line'"
    }
    lappend rows [list $pin $edge $layer $order]
  }
  close $file
  return $rows
}

# Track closest to a coordinate, on the layer's grid across the edge
proc nearest_track { layer_name coordinate } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tracks [[$block findTrackGrid $layer] getGridY]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $coordinate) < abs($best - $coordinate) } {
      set best $track
    }
  }
  return $best
}

# Places the pins of a pin map on the east and west edges. Each edge in
# spans is either {low high}, in um, over which its pins are spread in map
# order from south to north, or "facing": each pin then takes the height of
# the block pin that its net reaches.
proc place_pins_from_map { path spans } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows [read_pin_map $path]

  set mapped {}
  foreach row $rows {
    lappend mapped [lindex $row 0]
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      lappend ports [$bterm getName]
    }
  }
  set missing [lmap port $ports {expr { $port in $mapped ? [continue] : $port }}]
  set extra [lmap pin $mapped {expr { $pin in $ports ? [continue] : $pin }}]
  if { [llength $missing] || [llength $extra] } {
    error "pin map $path: ports not in the map: $missing; map pins not in the design: $extra"
  }

  foreach edge [dict keys $spans] {
    set edge_rows [lsort -integer -index 3 [lsearch -all -inline -index 1 $rows $edge]]
    set x [expr { $edge eq "W" ? [$die xMin] : [$die xMax] }]
    set count [llength $edge_rows]
    set span [dict get $spans $edge]
    set used {}
    set index -1
    foreach row $edge_rows {
      lassign $row pin edge layer order
      incr index
      if { $span eq "facing" } {
        set y [facing_pin_height [$block findBTerm $pin]]
      } else {
        lassign $span low high
        set y [expr { round(($low + ($index + 0.5) * ($high - $low) / $count) * $dbu) }]
      }
      set y [nearest_track $layer $y]
      if { [dict exists $used $layer,$y] } {
        error "pins $pin and [dict get $used $layer,$y] share a $layer track at [expr { $y / double($dbu) }]"
      }
      dict set used $layer,$y $pin
      set width [[[ord::get_db_tech] findLayer $layer] getWidth]
      place_pin -pin_name $pin -layer $layer -force_to_die_boundary \
        -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
        -pin_size [list 0.240 [expr { $width / double($dbu) }]]
    }
  }
}

proc facing_pin_height { bterm } {
  foreach iterm [[$bterm getNet] getITerms] {
    if { [[[$iterm getInst] getMaster] isBlock] } {
      set box [$iterm getBBox]
      return [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  error "port [$bterm getName] reaches no block pin"
}
