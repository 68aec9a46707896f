# The lockup latch is open while its clock is low, so data launched on a
# rising edge reaches the next domain half a period later
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L
set enable_group 32                     ;# scan flops on one scan_en buffer
set column_width [expr { 8 * $row_height }]

proc scan_excluded { name } {
  foreach pattern $::scan_excluded {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS AND CLOCK GATES
# A twin has two more pins, which swapMaster refuses, so each flop is made
# again under its own name on the same nets. SI and SE stay open until the
# chains are stitched after placement.
proc insert_scan_flops { } {
  global scan_twins
  set block [ord::get_db_block]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set base [regsub {_ASAP7_75t_.*$} $master ""]
    if { ![dict exists $scan_twins $base] } {
      continue
    }
    set name [$inst getName]
    if { [scan_excluded $name] } {
      incr kept
      continue
    }
    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]_ASAP7_75t_[regsub {^.*_ASAP7_75t_} $master ""]]
    set nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" } {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    incr swapped
  }

  set scan_en [[$block findBTerm scan_en] getNet]
  set gates 0
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    incr gates
    set enable [$inst findITerm SE]
    set old [$enable getNet]
    if { $old ne "NULL" && [$old getName] eq [$scan_en getName] } {
      continue
    }
    $enable disconnect
    $enable connect $scan_en
    incr moved
    if { $old ne "NULL" } {
      remove_lone_tie $old
    }
  }
  puts "scan: $swapped flops now scan twins, $kept kept out, $gates clock gates with SE on scan_en ($moved moved)"
}

# A tie cell left with no load goes, with its net
proc remove_lone_tie { net } {
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [llength [$net getBTerms]] == 0 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match TIE* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# The net that the flops see for an input port: the output of its port
# buffer, or of a buffer of their own where the port has none. A port that
# also reaches a partition has none, because its net must not be touched.
proc inside_net { port } {
  global scan_buffer_master
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 } {
    set inst [[lindex $iterms 0] getInst]
    if { [string match BUF* [[$inst getMaster] getName]] } {
      return [[$inst findITerm Y] getNet]
    }
  }
  set name [string map {[ "" ] ""} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] ${name}_buffer]
  set inside [odb::dbNet_create $block ${name}_buffered]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $kept
  [$buffer findITerm Y] connect $inside
  place_near $buffer [pin_location $port]
  return $inside
}

# Placed at a point in um, moved inside the core; legalization follows
proc place_near { inst point } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr { min(max(round([lindex $point 0] * $dbu), [$core xMin]), [$core xMax] - $width) }]
  set y [expr { min(max(round([lindex $point 1] * $dbu), [$core yMin]), [$core yMax] - $height) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_location { port } {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Flops {inst x y} in columns from west to east, up one column and down
# the next
proc snake_order { flops } {
  global column_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr { int(floor($x / $column_width)) }]
    lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# A synchronizer's first stage takes its data from another clock and feeds
# one flop, the second stage. Sign-off's crossing check counts a lockup
# latch or scan_out on it as a second load, though not an SI pin, which
# scan_en deselects. Loads of the chains themselves are not counted here.
proc synchronizer_first_stage { name domain } {
  set loads 0
  foreach pin [get_fanout -from [get_pins $name/QN] -endpoints_only -flat] {
    if { [get_property $pin is_port] } {
      set scan [string match scan_out* [get_full_name $pin]]
    } else {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      set scan [expr { [string match */SI [get_full_name $pin]] || [string match DLL* $cell] }]
    }
    if { !$scan } {
      incr loads
    }
  }
  if { $loads != 1 } {
    return 0
  }
  foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    foreach clock [get_property $pin clocks] {
      if { [get_name $clock] ne $domain } {
        return 1
      }
    }
  }
  return 0
}

# A chain must end on a flop that reset sets, so that scan_out is known once
# reset has been applied. Where setup.tcl names the reset register
# (scan_tail_reset), the last flop takes D from logic that it reaches.
proc set_by_reset { name } {
  if { ![info exists ::scan_tail_reset] } {
    return 1
  }
  foreach pin [get_fanin -to [get_pins $name/D] -startpoints_only -flat] {
    if { [string match $::scan_tail_reset [get_full_name $pin]] } {
      return 1
    }
  }
  return 0
}

# SCAN CHAINS
# Each chain takes its share of the domains that setup.tcl lists for it, in
# that order. A domain shared by several chains is cut south to north in
# chain order. Inside a domain the falling-edge flops come first, and each
# group is ordered in columns from east to west or back, whichever starts
# nearer to where the chain stands, or for the last group ends nearer to
# scan_out.
proc stitch_scan_chains { report_path } {
  global scan_chains scan_first_bit lockup_master scan_buffer_master enable_group
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FLOPS BY DOMAIN
  # A domain is the clock that reaches the flop in func
  set domains {}
  set domain_of {}
  set falling {}
  set kept_out {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match DFF* $master] } {
      lappend kept_out [$inst getName]
      continue
    }
    if { ![string match SDF* $master] } {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if { [llength $clocks] != 1 } {
      error "scan flop [$inst getName] has [llength $clocks] clocks in func"
    }
    set domain [get_name [lindex $clocks 0]]
    set box [$inst getBBox]
    dict lappend domains $domain [list $inst [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    dict set domain_of [$inst getName] $domain
    if { [string match SDFL* $master] } {
      dict set falling [$inst getName] 1
    }
  }

  # SHARES
  # Lengths are balanced: each chain's room is its part of all scan flops,
  # and a domain is shared in proportion to the room left.
  set chain_count [llength $scan_chains]
  set users {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    foreach domain [lindex $scan_chains $chain] {
      dict lappend users $domain $chain
    }
  }
  set total 0
  foreach domain [dict keys $domains] {
    if { ![dict exists $users $domain] } {
      error "no scan chain takes the [llength [dict get $domains $domain]] flops on $domain"
    }
    incr total [llength [dict get $domains $domain]]
  }
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set room($chain) [expr { $total / $chain_count + ($chain < $total % $chain_count) }]
  }
  set parts {}
  set by_users [lsort -integer -index 0 [lmap {domain chains} $users {list [llength $chains] $domain}]]
  foreach domain [lmap entry $by_users {lindex $entry 1}] {
    if { ![dict exists $domains $domain] } {
      continue
    }
    set flops [lsort -real -index 2 [dict get $domains $domain]]
    set chains [dict get $users $domain]
    set free 0
    foreach chain $chains {
      incr free [expr { max($room($chain), 0) }]
    }
    set given 0
    set filled 0
    foreach chain $chains {
      incr filled [expr { max($room($chain), 0) }]
      set end [expr { $chain eq [lindex $chains end] ? [llength $flops]
                      : round(double([llength $flops]) * $filled / max($free, 1)) }]
      dict set parts $chain $domain [lrange $flops $given [expr { $end - 1 }]]
      incr room($chain) [expr { $given - $end }]
      set given $end
    }
  }

  # ORDER
  # A group that the chain leaves through a lockup latch or scan_out ends on
  # a flop that is no synchronizer's first stage.
  set orders {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set bit [expr { $scan_first_bit + $chain }]
    set groups {}
    foreach domain [lindex $scan_chains $chain] {
      set fall {}
      set rise {}
      foreach flop [dict get $parts $chain $domain] {
        if { [dict exists $falling [[lindex $flop 0] getName]] } {
          lappend fall $flop
        } else {
          lappend rise $flop
        }
      }
      foreach {rising group} [list 0 $fall 1 $rise] {
        if { [llength $group] } {
          lappend groups [list $domain $rising $group]
        }
      }
    }
    set here [pin_location scan_in\[$bit\]]
    set scan_out [pin_location scan_out\[$bit\]]
    set order {}
    for { set number 0 } { $number < [llength $groups] } { incr number } {
      lassign [lindex $groups $number] domain rising group
      set eastward [snake_order $group]
      set westward [lreverse $eastward]
      set next [lindex $groups [expr { $number + 1 }]]
      if { $next eq "" } {
        set group [expr { [distance [lrange [lindex $eastward end] 1 2] $scan_out]
                          < [distance [lrange [lindex $westward end] 1 2] $scan_out] ? $eastward : $westward }]
      } else {
        set group [expr { [distance [lrange [lindex $eastward 0] 1 2] $here]
                          < [distance [lrange [lindex $westward 0] 1 2] $here] ? $eastward : $westward }]
      }
      if { $next eq "" || ([lindex $next 0] ne $domain && $rising && [lindex $next 1]) } {
        set last [expr { $next eq "" }]
        for { set index [expr { [llength $group] - 1 }] } { $index >= 0 } { incr index -1 } {
          set name [[lindex $group $index 0] getName]
          if { ![synchronizer_first_stage $name $domain] && (!$last || [set_by_reset $name]) } {
            break
          }
        }
        if { $index < 0 } {
          error "scan chain $bit: no $domain flop can end the group (synchronizer first stages, or no reset at the chain's end)"
        }
        set group [concat [lreplace $group $index $index] [list [lindex $group $index]]]
      }
      lappend order {*}$group
      set here [lrange [lindex $group end] 1 2]
    }
    lappend orders $order
  }

  # STITCH
  # Where a chain changes clock between two rising-edge flops, a lockup
  # latch on the launching flop's clock holds the bit for half a period. A
  # change into or out of a falling-edge flop has that half period already,
  # and a latch open while the clock is low would add nothing.
  set scan_enable [inside_net scan_en]
  set report [open $report_path w]
  puts $report [format "%-5s %-26s %6s %7s %7s %8s  %s" chain ports flops falling lockups wire_um domains]
  set details {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set bit [expr { $scan_first_bit + $chain }]
    set net [inside_net scan_in\[$bit\]]
    set here [pin_location scan_in\[$bit\]]
    set wire 0.0
    set previous ""
    set lockups {}
    set runs {}
    set fall_count 0
    foreach flop [lindex $orders $chain] {
      lassign $flop inst x y
      set name [$inst getName]
      set domain [dict get $domain_of $name]
      if { [dict exists $falling $name] } {
        incr fall_count
      }
      if { $previous ne "" && $domain ne [dict get $domain_of [$previous getName]] } {
        set rise_before [expr { ![dict exists $falling [$previous getName]] }]
        set rise_after [expr { ![dict exists $falling $name] }]
        if { $rise_before && $rise_after } {
          set latch_name scan_chain${bit}_lockup[expr { [llength $lockups] + 1 }]
          set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] $latch_name]
          set latch_out [odb::dbNet_create $block ${latch_name}_output]
          [$latch findITerm D] connect $net
          [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
          [$latch findITerm Q] connect $latch_out
          place_near $latch $here
          set net $latch_out
          lappend lockups "$latch_name [dict get $domain_of [$previous getName]] to $domain, after [$previous getName]"
        } elseif { !$rise_before && !$rise_after } {
          error "scan chain $bit changes clock between two falling-edge flops at $name"
        }
      }
      if { ![llength $runs] || [lindex $runs end 0] ne $domain } {
        lappend runs [list $domain 0]
      }
      lset runs end 1 [expr { [lindex $runs end 1] + 1 }]

      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $block scan_chain${bit}_[$inst getId]]
        $output connect $net
      }
      set wire [expr { $wire + [distance $here [list $x $y]] }]
      set here [list $x $y]
      set previous $inst
    }
    set wire [expr { $wire + [distance $here [pin_location scan_out\[$bit\]]] }]

    # Each run of flops along the chain takes SE from a buffer of its own at
    # its centre. With every SE pin on one net, repair had built a chain of
    # 12 buffers out to the far end of the partition.
    set order [lindex $orders $chain]
    for { set start 0 } { $start < [llength $order] } { incr start $enable_group } {
      set group [lrange $order $start [expr { $start + $enable_group - 1 }]]
      set name scan_chain${bit}_enable[expr { $start / $enable_group + 1 }]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] $name]
      set enable [odb::dbNet_create $block ${name}_output]
      [$buffer findITerm A] connect $scan_enable
      [$buffer findITerm Y] connect $enable
      set x 0.0
      set y 0.0
      foreach flop $group {
        [[lindex $flop 0] findITerm SE] connect $enable
        set x [expr { $x + [lindex $flop 1] / [llength $group] }]
        set y [expr { $y + [lindex $flop 2] / [llength $group] }]
      }
      place_near $buffer [list $x $y]
    }

    # The RTL ties scan_out low. The last flop drives it through the port
    # buffer, or through a new one where the tie left the port without.
    set port [$block findBTerm scan_out\[$bit\]]
    set driver ""
    foreach iterm [[$port getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
      set input [$driver findITerm A]
      set tie [$input getNet]
      $input disconnect
      $input connect $net
    } else {
      set tie [$port getNet]
      $port disconnect
      if { $tie ne "NULL" } {
        remove_lone_tie $tie
        set tie NULL
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_master] scan_out${bit}_buffer]
      set port_net [odb::dbNet_create $block [expr { [$block findNet [$port getName]] eq "NULL" ? [$port getName] : "scan_out${bit}_port" }]]
      $port connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      place_near $buffer [pin_location scan_out\[$bit\]]
    }
    if { $tie ne "NULL" } {
      remove_lone_tie $tie
    }

    puts $report [format "%-5d %-26s %6d %7d %7d %8.0f  %s" $bit "scan_in\[$bit\] scan_out\[$bit\]" \
      [llength [lindex $orders $chain]] $fall_count [llength $lockups] $wire [join [lmap run $runs {join $run " "}] ", "]]
    lappend details "chain $bit: first [[lindex $orders $chain 0 0] getName], last [$previous getName]"
    foreach lockup $lockups {
      lappend details "  lockup $lockup"
    }
  }
  puts $report ""
  puts $report [join $details \n]
  puts $report ""
  puts $report "[llength $kept_out] flops kept out of scan:"
  foreach name [lsort $kept_out] {
    puts $report "  $name"
  }
  close $report
  global_connect
  puts [exec cat $report_path]
}
