# Signal nets that a detailed route's violation report names, and a reroute
# of them: their wires are destroyed and the router runs again, up to the
# number of attempts given. Returns the violations left.
proc violation_nets { report } {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      # Split on spaces, not as a Tcl list, which would drop the
      # backslashes of an escaped name such as rxq_payload\[150\]
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names } {
          lappend names $name
        }
      }
    }
  }
  close $file
  return $names
}

# Signal nets with a pin or a wire shape within margin (um) of a violation's
# box, besides the nets that the report names. An instance that the report
# names alone, such as a partition whose pin a net overlaps, gives the nets
# of its pins near the box. Rerouted alone, the named net took the same
# track again at the top of 0370bc4 and of a5e6fc5 (an M6 short over a
# partition pin): the neighbours' wires must go too for the router to
# choose again.
proc violation_boxes { report } {
  set boxes {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer] } {
      lappend boxes [list $x0 $y0 $x1 $y1 $layer]
    }
  }
  close $file
  return $boxes
}

proc nets_near { boxes margin } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set names {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set xl [expr { round(($x0 - $margin) * $units) }]
    set yl [expr { round(($y0 - $margin) * $units) }]
    set xh [expr { round(($x1 + $margin) * $units) }]
    set yh [expr { round(($y1 + $margin) * $units) }]
    foreach inst [$block getInsts] {
      set bbox [$inst getBBox]
      if { [$bbox xMax] < $xl || [$bbox xMin] > $xh || [$bbox yMax] < $yl || [$bbox yMin] > $yh } { continue }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
        set pin [$iterm getBBox]
        if { [$pin xMax] < $xl || [$pin xMin] > $xh || [$pin yMax] < $yl || [$pin yMin] > $yh } { continue }
        if { [$net getName] ni $names } { lappend names [$net getName] }
      }
    }
  }
  return $names
}

proc count_violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]
}

proc reroute_violations { report attempts } {
  set block [ord::get_db_block]
  set violations [count_violations $report]
  for { set attempt 1 } { $violations > 0 && $attempt <= $attempts } { incr attempt } {
    set names [violation_nets $report]
    if { [llength $names] == 0 } {
      error "route left $violations violations on no signal net"
    }
    # With them, the nets of the pins near each violation: within 1 um at
    # the first attempt, 2 um at the second
    foreach name [nets_near [violation_boxes $report] $attempt] {
      if { $name ni $names } { lappend names $name }
    }
    foreach name $names {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        error "route: the violation report names net $name, which the database does not hold"
      }
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route: $violations violations left; [llength $names] nets routed again, attempt $attempt: [join $names { }]"
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations [count_violations $report]
  }
  return $violations
}
