# LAST ECO ROUND
# One round after the ECO stage's rounds (flow/lib/eco.tcl, with the
# environment that flow/lib/eco_late.sh sets), on the parasitics extracted
# from 6_eco.odb, with the settings of flow/DESIGN/eco_late.tcl:
# - eco_late_slew_target (ps): its design repair puts a repeater midway
#   between a net's driver and the centre of its standard-cell loads whose
#   extracted slew is over the target, driving those loads, ahead of the
#   tool's repair. The tool's
#   repair estimates a buffered net from placement, and on the routed top
#   it left a scan-enable net at 367 ps (limit 320), one BUFx16f at the
#   driver end of 86 um of wire. With a margin of 20% below the limit it
#   put 47 buffers on 37 nets instead, and the route of their new nets
#   stopped at 30 violations against the supply rails' via stacks in the
#   strip, the same after two reroutes of those nets.
# - eco_late_repeater: the repeater's master.
# - eco_late_retries: where the route leaves violations, the signal nets
#   that the report names lose their wires and are routed again, up to
#   that many times.
source flow/$::env(DESIGN)/eco_late.tcl

proc far_load_repeaters { target master } {
  set block [ord::get_db_block]
  set groups {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $target } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    # Only standard cells' pins carry a slew limit; a partition's or a
    # bank's pins have none in their views
    if { $inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if { $net eq "NULL" || [$net isDoNotTouch] } {
      puts [format "repeater: %s at %.1f ps left alone (kept net)" [get_full_name $pin] $slew]
      continue
    }
    dict lappend groups [$net getName] $pin
  }
  set number 0
  dict for {name pins} $groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [$inst getLocation] px py
      set x [expr { $x + $px }]
      set y [expr { $y + $py }]
    }
    # Midway between the driver and the loads' centre, so that a single far
    # load gets its wire halved too
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr { $x / [llength $pins] }]
    set y [expr { $y / [llength $pins] }]
    if { $driver ne "" } {
      lassign [$driver getLocation] dx dy
      set x [expr { ($x + $dx) / 2.0 }]
      set y [expr { ($y + $dy) / 2.0 }]
    }
    set location [list [expr { $x / $units }] [expr { $y / $units }]]
    puts [format "repeater %d on %s: %d loads over %.0f ps, at %.1f %.1f" $number $name [llength $pins] $target {*}$location]
    insert_buffer -buffer_cell $master -net $name -load_pins $pins -location $location \
      -buffer_name eco_far_repeater_$number -net_name eco_far_repeater_net_$number
    incr number
  }
  puts "repeaters: $number"
}

# A driver whose own output is over the target (an INVx1 at 338.8 ps on
# a partition pin's net) takes the next size up of its kind that exists,
# at least three times its drive
proc larger_drivers { target } {
  set block [ord::get_db_block]
  set resized 0
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    if { $slew eq "" || $slew <= $target } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst eq "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isDoNotTouch] } {
      continue
    }
    set master [[$inst getMaster] getName]
    if { ![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> kind size fast flavor] } {
      puts [format "driver %s (%s) at %.1f ps: no larger size known" [get_full_name $pin] $master $slew]
      continue
    }
    set larger ""
    foreach candidate {3 4 5 6 8 11 12 13 16} {
      set name ${kind}x${candidate}${fast}_ASAP7_75t_$flavor
      if { $candidate > $size && [[ord::get_db] findMaster $name] ne "NULL" } {
        set larger $name
        break
      }
    }
    if { $larger eq "" } {
      puts [format "driver %s (%s) at %.1f ps: no larger size known" [get_full_name $pin] $master $slew]
      continue
    }
    puts [format "driver %s from %s to %s at %.1f ps" [get_full_name $pin] $master $larger $slew]
    replace_cell [$inst getName] $larger
    incr resized
  }
  puts "drivers resized: $resized"
}

# flow/lib/eco.tcl calls repair_design for its design repair (through
# repair_design_released in common.tcl); here that call places the
# repeaters first, then runs the tool's repair, and last resizes a driver
# whose own output is still over the target. The tool's repair does not
# resize such a driver (on the top of 8fc435b it counted _34779_, an INVx1
# at 353.1 ps, as repaired and left it), and with the driver resized ahead
# of it, with no repeater between, it stopped on EST-0104 (inconsistent
# parasitics state).
rename repair_design eco_kit_repair_design
proc repair_design { args } {
  far_load_repeaters $::eco_late_slew_target $::eco_late_repeater
  eco_kit_repair_design {*}$args
  larger_drivers $::eco_late_slew_target
}

source flow/lib/reroute.tcl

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
