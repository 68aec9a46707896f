source flow/lib/common.tcl

# One round of the ECO on the routed database: the mode's constraints
# (ECO_SDC) at the corners given, on parasitics extracted from the round's
# input, then an incremental route of every net that the repair touched.
source flow/$design/eco.tcl
set ::clock_tree_built 1
set corners $::env(ECO_CORNERS)
read_views $corners 1
read_db $out/$::env(ECO_INPUT)
set ::env(SDC) $::env(ECO_SDC)
read_constraints
set_wire_estimates
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# The repair estimates the nets that it changes from placement (from
# global routes it stopped on RSZ-0074, since a routed database read afresh
# has none); every routed net takes its extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ECO_SPEF)
}
set mode [file rootname [file tail $::env(ECO_SDC)]]
puts "ECO round in $mode at $corners, before:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Setup is repaired by sizing alone: inside the incremental route, a new or
# removed buffer on a routed net stopped the repair on routes that the
# global router did not have (RSZ-0074, GRT-0703).
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set needed {}
foreach repair $::env(ECO_REPAIRS) {
  switch $repair {
    design { set open [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 }] }
    setup { set open [expr { [sta::worst_slack_cmd max] < 0 }] }
    hold { set open [expr { [sta::worst_slack_cmd min] < 0 }] }
    default { error "unknown ECO repair $repair" }
  }
  if { $open } {
    lappend needed $repair
  }
}
if { [llength $needed] == 0 } {
  puts "ECO round in $mode: nothing to repair"
  write_db $out/$::env(ECO_OUTPUT)
  exit
}
# No layer adjustments here, and the incremental route may leave congestion
# to the detailed router: otherwise it spent over 20 minutes on one thread
# on the partition, disabling clock rules for congestion.
global_route -start_incremental
foreach repair $needed {
  switch $repair {
    design {
      # repair_design leaves alone a net held by case analysis, which left
      # the loopback select at 1 ns of slew. Those that eco.tcl names are
      # released for it and held again after.
      set held {}
      foreach name $eco_released {
        foreach pin [get_pins -quiet $name] {
          lappend held $pin [sta::pin_sim_logic_value $pin]
          unset_case_analysis $pin
        }
        foreach port [get_ports -quiet $name] {
          set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
          set load [lindex [get_pins -of_objects [get_nets [$net getName]]] 0]
          lappend held $port [sta::pin_sim_logic_value $load]
          unset_case_analysis $port
        }
      }
      repair_design
      foreach {pin value} $held {
        set_case_analysis $value $pin
      }
    }
    setup { repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal }
    hold { repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 }
  }
}
detailed_placement

# Every net on a cell that is new, resized or moved loses its wires and is
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO round in $mode: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $out/$::env(ECO_OUTPUT).congestion.rpt
detailed_route -output_drc $out/$::env(ECO_OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1

# CHECKS
check_placement -verbose
write_db $out/$::env(ECO_OUTPUT)
set violations 0
if { [file exists $out/$::env(ECO_OUTPUT).drc.rpt] } {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $out/$::env(ECO_OUTPUT).drc.rpt]]]
}
if { $violations > 0 } {
  error "ECO route left $violations violations"
}
