source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT_DIR)
set_thread_count $::env(THREADS)
suppress_message STA 1212

# The top reads the partition's timing views only from placement on, one
# for each corner loaded
proc read_views { corners { lane_model 0 } } {
  global tech_lef cell_lefs bank_lef bank_lib design
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if { $design eq "pcs_tgc" } {
    read_lef $bank_lef
    read_lef $::env(LANE_LEF)
  }

  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [kit_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if { $design eq "pcs_tgc" } {
      read_liberty -corner $corner $bank_lib
      if { $lane_model } {
        read_liberty -corner $corner $::env(LANE_VIEWS)/pcs_lane_$corner.lib
      }
    }
  }
}

# Wire estimates. Clock nets are estimated on M5, where the tree is routed,
# and not at the platform's mean of all layers.
proc set_wire_estimates { } {
  global platform_dir min_routing_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
}

# A constraint that matches nothing is an error, not the timer's warning
proc read_constraints { } {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if { [llength $warnings] } {
    error "$::env(SDC): [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Worst and total negative setup slack of the paths each clock captures
proc report_clock_slack { path } {
  set report [open $path w]
  puts $report [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
  set endpoints [sta::endpoints]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    set total 0.0
    set failing 0
    foreach pin $endpoints {
      set slack [sta::endpoint_slack $pin $name max]
      if { $slack > 1e20 } {
        continue
      }
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    if { $worst eq "" } {
      puts $report [format "%-12s %10s %12s %10s" $name - - 0]
    } else {
      puts $report [format "%-12s %10.1f %12.1f %10d" $name $worst $total $failing]
    }
  }
  close $report
  puts [exec cat $path]
}

# Every endpoint must be timed. check_setup wants a clocked path to each
# endpoint, and two kinds that it lists are taken out and judged here:
# - The source port of a generated clock is a forwarded clock. The data
#   that it frames is timed against it, and nothing is timed to it.
# - A pin reached only from an asynchronous input counts if a set_max_delay
#   gives it a path with a slack.
proc check_constrained { } {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  set names {}
  set count 0
  set listing 0
  foreach line [split $messages \n] {
    if { [regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count] } {
      set listing 1
    } elseif { $listing && [regexp {^  (\S+)$} $line -> name] } {
      lappend names $name
    } else {
      set listing 0
    }
  }
  if { [llength $names] != $count } {
    error "check_setup listed [llength $names] of $count unconstrained endpoints"
  }

  set clock_sources {}
  foreach clock [all_clocks] {
    if { [$clock is_generated] } {
      foreach pin [$clock sources] {
        dict set clock_sources [get_full_name $pin] [get_name $clock]
      }
    }
  }
  set block [ord::get_db_block]
  set forwarded 0
  set bounded 0
  set open {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if { $bterm ne "NULL" && [dict exists $clock_sources $name] && [$bterm getIoType] eq "OUTPUT" } {
      incr forwarded
      continue
    }
    set pin [expr { $bterm ne "NULL" ? [get_ports -quiet $name] : [get_pins -quiet $name] }]
    if { [llength $pin] == 1 } {
      set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
      if { [llength $ends] && [[lindex $ends 0] is_path_delay] } {
        incr bounded
        continue
      }
    }
    lappend open $name
  }
  if { [llength $open] } {
    error "[llength $open] unconstrained endpoints, the first: [lindex $open 0]"
  }
  puts "endpoints: none unconstrained; $forwarded forwarded clock ports, $bounded pins bounded by set_max_delay"
}

# Setup repair on a legal placement. Cells that repair leaves alone stay
# where they are, and only new and resized cells move in the legalization.
proc repair_setup_legal { args } {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  repair_timing -setup {*}$args
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
         && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

# Every supply pin on its net, and each net's grid connected
proc check_supply { args } {
  global_connect
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        lappend open [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if { [llength $open] } {
    error "[llength $open] supply pins on no net, the first: [lindex $open 0]"
  }
  check_power_grid -net VDD {*}$args
  check_power_grid -net VSS {*}$args
}

# Macros placed inside the core, apart from each other and from the rows
proc check_macros { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [lmap inst [$block getInsts] {expr { [[$inst getMaster] isBlock] ? $inst : [continue] }}]
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if { ![$inst isPlaced] } {
      lappend faults "[$inst getName] is not placed"
    } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
               || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend faults "[$inst getName] is outside the core"
    }
    foreach other $macros {
      if { $other ne $inst && [boxes_overlap $box [$other getBBox]] } {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
    foreach row [$block getRows] {
      if { [boxes_overlap $box [$row getBBox]] } {
        lappend faults "[$inst getName] lies on row [$row getName]"
        break
      }
    }
  }
  if { [llength $faults] } {
    error "[llength $faults] macro placement faults, the first: [lindex $faults 0]"
  }
  puts "[llength $macros] macros placed legally"
}

proc boxes_overlap { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                 && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# The worst paths of each clock with their depth, all paths and those
# between registers: cells passed after the launch point, and of those the
# buffers and inverters
proc report_worst_paths { path count } {
  set report [open $path w]
  set registers [all_registers]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {title selection} [list "all paths" {} "register to register" \
                                 [list -from $registers -to $registers]] {
      puts $report "$name, $title"
      foreach path_end [find_timing_paths -path_group $name -group_path_count $count \
                          -endpoint_path_count 1 -sort_by_slack {*}$selection] {
        set levels 0
        set buffers 0
        foreach point [lrange [get_property $path_end points] 1 end] {
          set pin [get_property $point pin]
          if { [get_property $pin direction] eq "output" && ![get_property $pin is_port] } {
            incr levels
            if { [regexp {^(BUF|INV|HB)} [get_property [get_cells -of_objects $pin] ref_name]] } {
              incr buffers
            }
          }
        }
        puts $report [format "  %8.1f ps  %2d levels (%d buffers)  %s -> %s" \
          [get_property $path_end slack] $levels $buffers \
          [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
  }
  close $report
}

# repair_design leaves alone a net held by case analysis, which left the
# partition's loopback select at 1 ns of slew. The pins and ports that
# setup.tcl names in case_released are released for it and held again
# after.
proc repair_design_released { } {
  global case_released
  set held {}
  foreach name $case_released {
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
