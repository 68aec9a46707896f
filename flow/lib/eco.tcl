source flow/lib/common.tcl

# One round of the ECO on the routed database: the mode's constraints
# (ECO_SDC) at the corners given, on parasitics extracted from the round's
# input, then an incremental route of every net that the repair touched.
source flow/$design/eco.tcl
set ::clock_tree_built 1
set corners $::env(ECO_CORNERS)
read_views $corners 1
read_db $out/$::env(ECO_INPUT)
set_wire_estimates
set_dont_use $dont_use
if { [info exists eco_constraints_first] && $eco_constraints_first } {
  set ::env(SDC) $::env(ECO_SDC)
  read_constraints
  set_propagated_clock [all_clocks]
}

# The repair estimates the nets that it changes from placement (from
# global routes it stopped on RSZ-0074, since a routed database read afresh
# has none); every routed net takes its extracted parasitics.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $out/$::env(ECO_SPEF)
}

# The constraints come after the parasitics: their port budgets count the
# clocks' mean arrival when they are read. Read before, on the placement
# estimate, the top's scan input budgets came out 2.7 ps looser than
# sign-off's at SS, and hold misses there went unrepaired.
if { !([info exists eco_constraints_first] && $eco_constraints_first) } {
  set ::env(SDC) $::env(ECO_SDC)
  read_constraints
  set_propagated_clock [all_clocks]
}
set mode [file rootname [file tail $::env(ECO_SDC)]]
puts "ECO round in $mode at $corners, before:"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# FORWARDED CLOCK OUTPUTS
# A hold miss at an output that a clock drives leaves repair_timing no data
# path to buffer. The port's own buffers and inverters, back to the first
# cell that drives anything else, take a slower threshold voltage one at a
# time until the port meets the margin.
proc slower_flavor { master } {
  foreach { from to } { _SL _L _L _R } {
    if { [string match *_ASAP7_75t$from $master] } {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
proc repair_forwarded { margin } {
  set block [ord::get_db_block]
  foreach port [get_ports -filter "direction == output"] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set inst [driver_of $net]
    while { [get_property $port slack_min] < $margin && $inst ne ""
            && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      # A cell kept from repair (a port's own buffer) keeps its master
      set slower [expr { [$inst isDoNotTouch] ? "" : [slower_flavor [[$inst getMaster] getName]] }]
      if { $slower ne "" } {
        puts [format "forwarded output %s: %s from %s to %s at %.1f ps" [get_full_name $port] [$inst getName] \
          [[$inst getMaster] getName] $slower [get_property $port slack_min]]
        replace_cell [$inst getName] $slower
        continue
      }
      set input [lindex [lmap iterm [$inst getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0]
      set upstream [$input getNet]
      set loads [lmap iterm [$upstream getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
      set inst [expr { [llength $loads] == 1 && [llength [$upstream getBTerms]] == 0 ? [driver_of $upstream] : "" }]
    }
    # Where the threshold voltages are spent, a design that names a delay
    # buffer (eco_forwarded_buffer in flow/DESIGN/eco.tcl) gets it beside
    # the port's own buffer, at its input, up to eco_forwarded_buffers of
    # them
    set added 0
    set kept 0
    set inserted {}
    while { [get_property $port slack_min] < $margin && [info exists ::eco_forwarded_buffer]
            && $added < $::eco_forwarded_buffers } {
      set inst [driver_of $net]
      set input [lindex [lmap iterm [$inst getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}] 0]
      set upstream [$input getNet]
      set location [lmap dbu [$inst getLocation] {expr { double($dbu) / [$block getDbUnitsPerMicron] }}]
      # A bus index inside a name (tx_data0[11]_forward_0) is written
      # with underscores: OpenROAD's SPEF named such nets in a form that
      # OpenSTA did not match, and the top's sign-off failed its
      # parasitics check on 44 of them at c959ce6
      set name [string map {[ _ ] _} [get_full_name $port]]_forward_$added
      puts [format "forwarded output %s: %s inserted ahead of %s at %.1f ps" [get_full_name $port] \
        $::eco_forwarded_buffer [$inst getName] [get_property $port slack_min]]
      # A net kept from repair is opened for the insertion; the new buffers
      # and their nets are kept once the port is done
      if { [$upstream isDoNotTouch] } {
        $upstream setDoNotTouch 0
        set kept 1
      }
      insert_buffer -buffer_cell $::eco_forwarded_buffer -net [$upstream getName] -location $location \
        -buffer_name $name -net_name ${name}_net
      # The tool may number the name that it is given: the new buffer is
      # the one that now drives the port's buffer
      lappend inserted [driver_of [$input getNet]]
      incr added
    }
    if { $kept } {
      foreach buffer $inserted {
        $buffer setDoNotTouch 1
        foreach iterm [$buffer getITerms] {
          if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
            [$iterm getNet] setDoNotTouch 1
          }
        }
      }
    }
    if { [get_property $port slack_min] < 0 } {
      puts [format "forwarded output %s: %.1f ps left" [get_full_name $port] [get_property $port slack_min]]
    }
  }
}

# CLOCK PIN SLEW
# A register whose clock pin's slew is over eco_clock_slew (ps, from
# flow/DESIGN/eco.tcl) at the round's corners moves to the clock net of the
# nearest register on the same tree, within eco_clock_leaf_radius um. A
# net is on a tree when it is a leaf that the tree builder named
# clknet_leaf_N_ROOT, or lies behind buffers alone (the tree step's leaf
# delay cells) on such a leaf; both registers then take the same clock,
# ungated as before. Only the register's clock pin changes net, and the two
# nets are routed again. At the top of 75adc55 the tree had left
# u_bridge_core.u_alive_sync.stage1 on a leaf whose buffer stood 157 um
# away (84 ps at TT), while its neighbours had moved behind a leaf delay
# cell; a clock buffer beside the register, the repair that follows where
# no register is near, rerouted that whole leaf along the banks' pin column,
# and the ECO route stopped at 62 violations on it.
proc tree_root { net } {
  for { set step 0 } { $step < 8 && $net ne "NULL" } { incr step } {
    if { [regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root] } {
      return $root
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return ""
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}
proc clock_pins_over { limit } {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $limit } {
      lappend over $pin
    }
  }
  return $over
}
proc clock_net_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
# The clock net of the nearest register to an instance whose clock net is
# on tree root, other than skip, within radius um. Returns the net, or NULL.
proc nearest_leaf { inst root skip radius } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set limit [expr { $radius * $units }]
  set near {}
  foreach other [$block getInsts] {
    if { $other eq $inst || ![[$other getMaster] isSequential] } {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr { abs($ox - $x) + abs($oy - $y) }]
    if { $distance <= $limit } {
      lappend near [list $distance $other]
    }
  }
  foreach entry [lsort -integer -index 0 $near] {
    set net [clock_net_of [lindex $entry 1]]
    if { $net ne "NULL" && [$net getName] ne $skip && [tree_root $net] eq $root } {
      return $net
    }
  }
  return "NULL"
}
set eco_rewired_nets {}
proc repair_clock_slew { limit } {
  global eco_rewired_nets
  set block [ord::get_db_block]
  set radius [expr { [info exists ::eco_clock_leaf_radius] ? $::eco_clock_leaf_radius : 0 }]
  set number 0
  foreach pin [clock_pins_over $limit] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [get_full_name [get_nets -of_objects $pin]]
    set slew [get_property $pin slew_max]
    set root [tree_root [$block findNet $net]]
    set leaf "NULL"
    if { $root ne "" && $radius > 0 } {
      set leaf [nearest_leaf $inst $root $net $radius]
    }
    if { $leaf ne "NULL" } {
      set leaf [$leaf getName]
      puts [format "clock pin %s: %.1f ps, moved from %s to %s" [get_full_name $pin] $slew $net $leaf]
      disconnect_pin $net $pin
      connect_pin $leaf $pin
      lappend eco_rewired_nets $net $leaf
      continue
    }
    set location [lmap dbu [$inst getLocation] {expr { double($dbu) / [$block getDbUnitsPerMicron] }}]
    puts [format "clock pin %s: %.1f ps, %s inserted on %s" [get_full_name $pin] $slew \
      $::eco_clock_buffer $net]
    insert_buffer -buffer_cell $::eco_clock_buffer -net $net -load_pins [list $pin] \
      -location $location -buffer_name eco_clock_slew_$number -net_name eco_clock_slew_net_$number
    incr number
  }
}

# REPAIR
# Setup is repaired by sizing alone: inside the incremental route, a new or
# removed buffer on a routed net stopped the repair on routes that the
# global router did not have (RSZ-0074, GRT-0703).
# A cell keeps its routes while its footprint stays: its place, and its
# master up to the threshold voltage, whose flavors share every outline
# and pin
proc footprint { inst } {
  list [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] ""] [$inst getLocation]
}
# CROSSING MARGIN
# A design may ask hold repair for more margin on the paths between two of
# its clocks (eco_hold_uncertainty in flow/DESIGN/eco.tcl: a list of two
# clocks and a hold uncertainty in ps, which replaces the clocks' own on the
# paths between them, both ways). It serves where the design's clocks reach
# it over trees that the level above builds apart. A mode without both
# clocks leaves the pair out, and says so.
# A mode may have its own list (eco_hold_uncertainty_MODE), which then
# replaces the design's one in that mode's rounds.
if { [info exists eco_hold_uncertainty_$mode] } {
  set eco_hold_uncertainty [set eco_hold_uncertainty_$mode]
}
if { [info exists eco_hold_uncertainty] } {
  foreach { first second uncertainty } $eco_hold_uncertainty {
    if { [llength [get_clocks -quiet $first]] == 0 || [llength [get_clocks -quiet $second]] == 0 } {
      puts "ECO round in $mode: no crossing margin between $first and $second, a clock is missing"
      continue
    }
    set_clock_uncertainty -hold $uncertainty -from [get_clocks $first] -to [get_clocks $second]
    set_clock_uncertainty -hold $uncertainty -from [get_clocks $second] -to [get_clocks $first]
    puts "ECO round in $mode: hold uncertainty $uncertainty ps between $first and $second"
  }
  puts "ECO round in $mode, with the crossing margin:"
  report_worst_slack -min
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
set needed {}
foreach repair $::env(ECO_REPAIRS) {
  switch $repair {
    design { set open [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0 }] }
    setup { set open [expr { [sta::worst_slack_cmd max] < 0 }] }
    hold - forwarded { set open [expr { [sta::worst_slack_cmd min] < 0 }] }
    clock { set open [expr { [llength [clock_pins_over $eco_clock_slew]] > 0 }] }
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
    design { repair_design_released }
    setup { repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_gate_cloning -skip_buffering -skip_buffer_removal }
    hold { repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10 }
    forwarded { repair_forwarded $eco_hold_margin }
    clock { repair_clock_slew $eco_clock_slew }
  }
}

# Cells that the repair left alone are locked while the new and resized
# ones are legalized, so that only their nets are routed again
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [dict get $before $name] eq [footprint $inst] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a cell that is new, resized or moved loses its wires and is
# routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [footprint $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
# A register moved to another clock leaf changes no footprint: both
# leaves are routed again
foreach name $eco_rewired_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "ECO round in $mode: rewired net $name is not in the database"
  }
  dict set touched $name $net
}
foreach net [dict values $touched] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO round in $mode: [expr { [llength [$block getInsts]] - [dict size $before] }] cells added, [dict size $touched] nets to route again"

# A repair that changed no footprint leaves the routes as they are
if { [dict size $touched] == 0 } {
  puts "ECO round in $mode: no footprint changed, no route"
  write_db $out/$::env(ECO_OUTPUT)
  exit
}

# Read in a new session, the routed partition's clock nets on the tree's
# non-default rule met the M1 and M2 rails with 66 spacing violations that
# the main route had not reported, and the ECO route could not clear them.
# With the rule taken off, the same untouched database routed with none.
# Nets routed again here then take the default rule.
set ruled 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "ECO round in $mode: non-default rule taken off $ruled nets"
global_route -end_incremental -congestion_iterations 5 -allow_congestion -congestion_report_file $out/$::env(ECO_OUTPUT).congestion.rpt

# DRT-1231 (a pin without an access point) can stop the route on a net that
# the repair did not touch, beside a cell that moved. The nets of that pin's
# cell then lose their wires too, and the route runs again.
set blocked {}
while { [catch { detailed_route -output_drc $out/$::env(ECO_OUTPUT).drc.rpt -droute_end_iter 64 -verbose 1 } result] } {
  set file [open $::env(ECO_LOG)]
  set found [regexp -all -inline {Pin (\S+) does not have access point} [read $file]]
  close $file
  set pin [lindex $found end]
  if { ![string match *DRT-1231* $result] || $pin eq "" || $pin in $blocked || [llength $blocked] >= 10 } {
    error "ECO route stopped: $result"
  }
  lappend blocked $pin
  # The message escapes the brackets that the database may or may not keep
  set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  if { $inst eq "NULL" } {
    error "ECO route stopped at $pin, which names no instance"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO route stopped at $pin without an access point: its cell's nets are routed again"
}

# Violations left: as in the route stage (flow/lib/detail_route.tcl), one
# reroute with the nets near each violation, and then a violation counts
# where drt::check_drc finds it in the database, 5 um around its box
source flow/lib/reroute.tcl
set report $out/$::env(ECO_OUTPUT).drc.rpt
set violations [count_violations $report]
if { $violations > 0 } {
  set violations [reroute_violations $report 1]
}
if { $violations > 0 } {
  set confirmed [confirmed_violations $report 5]
  puts "ECO route: $violations violations in the router's report, [llength $confirmed] in the database"
  set violations [llength $confirmed]
}

# CHECKS
check_placement -verbose
write_db $out/$::env(ECO_OUTPUT)
if { $violations > 0 } {
  error "ECO route left $violations violations"
}
