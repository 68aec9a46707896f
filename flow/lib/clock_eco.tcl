source flow/lib/common.tcl

# CLOCK WINDOW ECO
# On the routed database and its extracted parasitics, at SS in the mode
# that flow/DESIGN/clock_eco.tcl names. The top's sinks of the clock are its
# registers, its lockup latches at their enabling falling edge, and the
# banks' clock pins. Each step walks up the clock path of the top's
# earliest sink and gives the cell nearest the root whose sinks are all of
# the top's sinks and nothing else (no partition pin, no tx_clk divider)
# the next slower threshold voltage, so that the top's tree moves later as
# a whole and its paths among themselves keep their slack. A cell that
# breaks a condition of the settings goes back and the next cell down the
# path is tried. The steps end when no cell can take a step. Hold at TT
# and FF is not judged here: the timing stage and sign-off read it.
source flow/$design/clock_eco.tcl
set ::clock_tree_built 1
read_views SS 1
read_db $out/$::env(CLOCK_ECO_INPUT)
read_spef $out/$::env(CLOCK_ECO_SPEF)
set ::env(SDC) constraints/$design/$clock_eco_mode.sdc
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/$::env(CLOCK_ECO_SPEF)

set block [ord::get_db_block]
set divider_name {u_clocks.tx_divider$_SDFF_PP1_}
if { [$block findInst $divider_name] eq "NULL" } {
  error "no tx_clk divider register $divider_name"
}
set half_period [expr { [get_property [get_clocks $clock_eco_clock] period] / 2.0 }]

set bank_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $bank_master } {
    foreach name {wclk rclk} {
      lappend bank_pins "[$inst getName]/$name"
    }
  }
}
if { [llength $bank_pins] == 0 } {
  error "no $bank_master at the top"
}

# The top's own sinks of the clock, as the database's pin name to arrival
# (ps at SS); sink_iterms gives each name's pin
proc top_sinks { } {
  global clock_eco_clock divider_name half_period bank_pins sink_iterms
  set pins [all_registers -clock $clock_eco_clock -clock_pins]
  foreach name $bank_pins {
    lappend pins [sta::find_pin $name]
  }
  set sinks {}
  set sink_iterms {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if { $ref eq "pcs_lane" || [get_full_name $cell] eq $divider_name } {
      continue
    }
    if { [string match DLL* $ref] } {
      set arrival [expr { [get_property $pin arrival_max_fall] - $half_period }]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    # The database escapes the brackets that the timer's names leave bare
    set iterm [sta::sta_to_db_pin $pin]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    dict set sinks $name $arrival
    dict set sink_iterms $name $iterm
  }
  if { [dict size $sinks] == 0 } {
    error "no sink of $clock_eco_clock at the top"
  }
  return $sinks
}

proc extreme { sinks which } {
  set found ""
  dict for {pin arrival} $sinks {
    if { $found eq "" || ($which eq "min" ? $arrival < [lindex $found 1] : $arrival > [lindex $found 1]) } {
      set found [list $pin $arrival]
    }
  }
  return $found
}

proc clock_cell { inst } {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# The clock cells above a sink pin, from the sink up to the first cell that
# is no buffer, inverter or clock gate
proc clock_path { pin_name } {
  global sink_iterms
  set iterm [dict get $sink_iterms $pin_name]
  set cells {}
  while { 1 } {
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      break
    }
    set driver [driver_iterm $net]
    if { $driver eq "" || ![clock_cell [$driver getInst]] } {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set iterm ""
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK} } {
        set iterm $input
      }
    }
    if { $iterm eq "" } {
      break
    }
  }
  return $cells
}

# The tree builder's dummy loads (clkload*) drive nothing
proc dummy_load { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      return 0
    }
  }
  return 1
}

# 1 if the sinks below the cell are all of the top's sinks and nothing else
proc whole_tree { inst sinks } {
  set todo [list $inst]
  set found 0
  while { [llength $todo] } {
    set cell [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach out [$cell getITerms] {
      if { ![$out isOutputSignal] || [$out getNet] eq "NULL" } {
        continue
      }
      if { [llength [[$out getNet] getBTerms]] } {
        return 0
      }
      foreach load [[$out getNet] getITerms] {
        if { ![$load isInputSignal] } {
          continue
        }
        set load_inst [$load getInst]
        if { [clock_cell $load_inst] && [[$load getMTerm] getName] in {A CLK} } {
          lappend todo $load_inst
        } elseif { [dict exists $sinks "[$load_inst getName]/[[$load getMTerm] getName]"] } {
          incr found
        } elseif { ![dummy_load $load_inst] } {
          return 0
        }
      }
    }
  }
  expr { $found == [dict size $sinks] }
}

proc slower_flavor { master } {
  foreach { from to } { _SL _L _L _R } {
    if { [string match *_ASAP7_75t$from $master] } {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

proc state { } {
  set sinks [top_sinks]
  list [lindex [extreme $sinks min] 1] [lindex [extreme $sinks max] 1] \
    [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]
}

lassign [state] early late setup hold
set first [list $early $late $setup $hold]
puts [format "CLOCK ECO before: top %s sinks from %.1f to %.1f ps, setup %.1f ps, hold %.1f ps at SS in %s" \
  $clock_eco_clock $early $late $setup $hold $clock_eco_mode]
set changed {}
for { set step 0 } { $step < $clock_eco_steps } { incr step } {
  set sinks [top_sinks]
  lassign [extreme $sinks min] early_pin early
  set candidates {}
  foreach inst [lreverse [clock_path $early_pin]] {
    if { [slower_flavor [[$inst getMaster] getName]] ne "" && [whole_tree $inst $sinks] } {
      lappend candidates $inst
    }
  }
  set taken ""
  foreach inst $candidates {
    set master [[$inst getMaster] getName]
    set slower [slower_flavor $master]
    replace_cell [$inst getName] $slower
    lassign [state] new_early new_late new_setup new_hold
    set reasons {}
    if { $new_early <= $early } {
      lappend reasons [format "earliest sink %.1f ps" $new_early]
    }
    if { $new_late > $clock_eco_latest_limit } {
      lappend reasons [format "latest sink %.1f ps" $new_late]
    }
    if { $new_setup < min($clock_eco_setup_margin, $setup) } {
      lappend reasons [format "setup %.1f ps" $new_setup]
    }
    if { $new_hold < min($clock_eco_hold_margin, $hold) } {
      lappend reasons [format "hold %.1f ps" $new_hold]
    }
    if { [llength $reasons] } {
      replace_cell [$inst getName] $master
      puts [format "CLOCK ECO step %d: %s %s to %s refused (%s)" $step [$inst getName] $master $slower [join $reasons {, }]]
      continue
    }
    puts [format "CLOCK ECO step %d: %s %s to %s, above %s: sinks from %.1f to %.1f ps, setup %.1f ps, hold %.1f ps" \
      $step [$inst getName] $master $slower $early_pin $new_early $new_late $new_setup $new_hold]
    lappend changed [$inst getName] $master $slower
    lassign [list $new_early $new_late $new_setup $new_hold] early late setup hold
    set taken $inst
    break
  }
  if { $taken eq "" } {
    puts [format "CLOCK ECO step %d: no cell above %s (%.1f ps) can take a slower threshold voltage" $step $early_pin $early]
    break
  }
}
puts [format "CLOCK ECO after %d cells: top %s sinks from %.1f to %.1f ps (from %.1f to %.1f), setup %.1f ps, hold %.1f ps at SS" \
  [expr { [llength $changed] / 3 }] $clock_eco_clock $early $late {*}[lrange $first 0 1] $setup $hold]
write_db $out/$::env(CLOCK_ECO_OUTPUT)
