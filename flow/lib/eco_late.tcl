# LAST ECO ROUND
# One round after the ECO stage's rounds (flow/lib/eco.tcl, with the
# environment that flow/lib/eco_late.sh sets), on the parasitics extracted
# from 6_eco.odb, with the settings of flow/DESIGN/eco_late.tcl:
# - eco_slew_margin: its design repair aims that many percent below the
#   slew limit. A buffer that the repair adds has its new nets estimated
#   from placement, and the router can lay them on layers that the
#   estimate does not assume.
# - eco_late_retries: where the route leaves violations, the signal nets
#   that the report names lose their wires and are routed again, up to
#   that many times.
source flow/$::env(DESIGN)/eco_late.tcl

# repair_design_released (common.tcl) calls repair_design plainly, so the
# margin is passed through a wrapper
rename repair_design eco_kit_repair_design
proc repair_design { args } {
  eco_kit_repair_design -slew_margin $::eco_slew_margin {*}$args
}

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

if { [catch { source flow/lib/eco.tcl } result] } {
  if { ![regexp {^ECO route left (\d+) violations$} $result -> violations] } {
    error $result
  }
  set report $out/$::env(ECO_OUTPUT).drc.rpt
  set block [ord::get_db_block]
  for { set attempt 1 } { $violations > 0 && $attempt <= $eco_late_retries } { incr attempt } {
    set names [violation_nets $report]
    if { [llength $names] == 0 } {
      error "ECO route left $violations violations on no signal net"
    }
    foreach name $names {
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO route: $violations violations left; [llength $names] nets routed again, attempt $attempt: [join $names { }]"
    file delete $report
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations 0
    if { [file exists $report] } {
      set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]]
    }
  }
  check_placement -verbose
  write_db $out/$::env(ECO_OUTPUT)
  if { $violations > 0 } {
    error "ECO route left $violations violations after $eco_late_retries attempts"
  }
  puts "ECO route: no violations after [expr { $attempt - 1 }] attempts"
}
