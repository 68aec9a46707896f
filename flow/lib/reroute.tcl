# Signal nets that a detailed route's violation report names, and a reroute
# of them: their wires are destroyed and the router runs again, up to the
# number of attempts given. Returns the violations left.
proc violation_nets { report } {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $names } {
          lappend names $name
        }
      }
    }
  }
  close $file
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
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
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
