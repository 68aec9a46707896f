set failures 0

proc result { ok scope item message } {
  global failures
  if { !$ok } {
    incr failures
  }
  puts [format "%s %-22s %-30s %s" [expr { $ok ? "PASS" : "FAIL" }] $scope $item $message]
}

proc note { scope item message } {
  puts [format "INFO %-22s %-30s %s" $scope $item $message]
}

# A missing input ends the script with a failure
proc need_file { scope what path } {
  if { $path eq "" || ![file readable $path] || [file size $path] == 0 } {
    result 0 $scope $what "cannot read '$path'"
    exit 1
  }
}

proc finish { scope } {
  global failures
  if { $failures } {
    puts "$scope: failed items: $failures"
    exit 1
  }
  puts "$scope: every item passed"
}

# A limit may be tightened for the selftest, never loosened. A floor
# (least slack) is tightened by raising it.
proc limit { name required { kind ceiling } } {
  set variable REPORT_LIMIT_[string toupper $name]
  if { ![info exists ::env($variable)] } {
    return $required
  }
  set value $::env($variable)
  if { ![string is double -strict $value]
       || ($kind eq "ceiling" && $value > $required) || ($kind eq "floor" && $value < $required) } {
    error "$variable = '$value' would loosen the limit of $required"
  }
  return $value
}

# Output of a script as a string, as well as on the terminal
proc capture { script } {
  if { [info commands utl::teeStringBegin] ne "" } {
    utl::teeStringBegin
    set status [catch { uplevel 1 $script } message]
    set output [utl::teeStringEnd]
  } else {
    sta::redirect_string_begin
    set status [catch { uplevel 1 $script } message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
  }
  if { $status } {
    error $message
  }
  return $output
}

# Runs constraint commands and fails on any warning, which is usually a
# name that matches nothing. Warnings that match the pattern given are
# counted instead.
proc strictly { what script { tolerated "" } } {
  set output [capture [list uplevel 1 $script]]
  set warnings {}
  set count 0
  foreach line [regexp -all -inline -line -nocase {^.*warning.*$} $output] {
    if { $tolerated ne "" && [regexp $tolerated $line] } {
      incr count
    } else {
      lappend warnings $line
    }
  }
  if { [llength $warnings] } {
    error "$what: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
  return $count
}

# Every driver with a load must have parasitics from the SPEF. Drivers
# without a load, such as the tree's dummy loads and unread inputs, are
# counted apart.
proc check_annotation { scope } {
  set output [capture { report_parasitic_annotation -report_unannotated }]
  if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $output \
         -> count listing partial] } {
    error "report_parasitic_annotation: output not understood"
  }
  set names [regexp -all -inline -line {^ \S+$} $listing]
  if { [llength $names] != $count } {
    error "report_parasitic_annotation listed [llength $names] of $count unannotated drivers"
  }
  set loaded {}
  foreach name $names {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if { ![llength $pin] } {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    if { [$edges has_next] } {
      lappend loaded $name
    }
    $edges finish
  }
  result [expr { [llength $loaded] == 0 && $partial == 0 }] $scope parasitics \
    [format "%d drivers with loads without parasitics%s, %d partly annotated, %d unloaded drivers without" \
       [llength $loaded] [expr { [llength $loaded] ? " (first [lindex $loaded 0])" : "" }] $partial \
       [expr { $count - [llength $loaded] }]]
}
