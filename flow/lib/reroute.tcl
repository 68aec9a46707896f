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

# Violations of a router's report that the stored database still shows:
# drt::check_drc runs on each violation's box, grown by margin (um), and a
# violation counts only where a violation of the same type on the same
# layer overlaps its box. At the top of a5e6fc5 the router's last report
# kept a short on M6 at a partition's edge that no stored wire makes: the
# net that it names has no guide and no shape at the box (its M5 trunk runs
# 2 um east of it), and check_drc over the box finds no short. With a margin of 0.5 um check_drc
# missed a spacing violation that it reports over a larger box; at 5 um it
# finds it. Returns the confirmed violations,
# one line each, and writes each box's check beside the report.
proc confirmed_violations { report margin } {
  set confirmed {}
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set number 0
  foreach { - type x0 y0 x1 y1 layer } [regexp -all -inline \
      {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    incr number
    set check $report.check$number.rpt
    file delete $check
    drt::check_drc -output_file $check -box [list \
      [expr { round(($x0 - $margin) * $units) }] [expr { round(($y0 - $margin) * $units) }] \
      [expr { round(($x1 + $margin) * $units) }] [expr { round(($y1 + $margin) * $units) }]]
    if { ![file exists $check] } {
      error "route: check_drc wrote no report for violation $number ($type on $layer)"
    }
    set found 0
    set file [open $check]
    set checked [read $file]
    close $file
    foreach { - ctype cx0 cy0 cx1 cy1 clayer } [regexp -all -inline \
        {violation type: ([^\n]+)\n[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $checked] {
      if { $ctype eq $type && $clayer eq $layer && $cx0 <= $x1 && $cx1 >= $x0 && $cy0 <= $y1 && $cy1 >= $y0 } {
        set found 1
      }
    }
    set line "$type on $layer at ($x0, $y0) - ($x1, $y1)"
    if { $found } {
      lappend confirmed $line
      puts "route: violation $number confirmed in the database: $line"
    } else {
      puts "route: violation $number not in the database (check_drc over its box finds none): $line"
    }
  }
  if { $number != [count_violations $report] } {
    error "route: $report holds [count_violations $report] violations, of which $number were read"
  }
  return $confirmed
}
