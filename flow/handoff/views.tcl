source flow/lib/common.tcl
source flow/lib/pins.tcl
source flow/check/chain_trace.tcl

set handoff $::env(HANDOFF_DIR)
read_views SS 1
read_db $out/6_final.odb
set block [ord::get_db_block]

# LVS NETLIST
# Every cell, fill, taps and decaps included, with its supply pins
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    error "net [$net getName] shares its name with an instance, which the netlist can't hold"
  }
}
write_verilog -include_pwr_gnd $handoff/${design}_lvs.v

# PIN MAP
# The committed map gives edge, layer and order. Each pin is checked
# against the database and written with its place, south to north on each
# edge.
set die [$block getDieArea]
set rows [lsort -integer -index 3 [read_pin_map $::env(HANDOFF_PINS)]]
set faults {}
set placed {}
foreach row $rows {
  lassign $row pin edge layer order
  set bterm [$block findBTerm $pin]
  if { $bterm eq "NULL" } {
    lappend faults "$pin is not a port of the database"
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set box_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set found_edge [expr { [$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E" : "-" }]
  if { $found_edge ne $edge || $box_layer ne $layer } {
    lappend faults "$pin is on edge $found_edge, $box_layer in the database, $edge, $layer in the map"
  }
  lappend placed [list $pin [string tolower [$bterm getIoType]] $edge $order $layer $y $box]
}
foreach edge {W E} {
  set last ""
  foreach row [lsearch -all -inline -exact -index 2 $placed $edge] {
    if { $last ne "" && [lindex $row 5] <= [lindex $last 5] } {
      lappend faults "[lindex $row 0] (order [lindex $row 3]) lies no higher than [lindex $last 0] (order [lindex $last 3])"
    }
    set last $row
  }
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact -index 0 $rows [$bterm getName]] < 0 } {
    lappend faults "port [$bterm getName] is not in the map"
  }
}
if { [llength $faults] } {
  error "pin map: [llength $faults] faults, the first: [lindex $faults 0]"
}

proc centre_and_size { box } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f,%.3f,%.3f,%.3f" [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }] [expr { ([$box xMax] - [$box xMin]) / double($dbu) }] \
    [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]]
}

set file [open $handoff/${design}_pins.csv w]
puts $file "# $design pins: centre and size in um from the die's lower left corner, south to north on each edge"
puts $file "pin,direction,edge,order,layer,x_um,y_um,width_um,height_um"
foreach edge {W E} {
  foreach row [lsearch -all -inline -exact -index 2 $placed $edge] {
    lassign $row pin direction edge order layer y box
    puts $file [format "%s,%s,%s,%d,%s,%s" $pin $direction $edge $order $layer [centre_and_size $box]]
  }
}

# Supply pins follow, one line per shape, since each strap is a pin
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [format "%s,inout,strap,-,%s,%s" [$bterm getName] [[$box getTechLayer] getName] [centre_and_size $box]]
    }
  }
}
close $file

# SCAN CHAINS
# The clock of each flop in func, from the level's own constraints
read_constraints

proc flop_domain { inst } {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if { [llength $clocks] != 1 } {
    error "scan flop [$inst getName] has [llength $clocks] clocks in func"
  }
  return [get_name [lindex $clocks 0]]
}

# The partition's chain lengths and domains, from its own hand-off table
set lane_chains {}
if { $design eq "pcs_tgc" } {
  set file [open $::env(HANDOFF_LANE_SCAN)]
  foreach line [split [read $file] \n] {
    if { [regexp {^(\d+)\s+scan_in\S+\s+scan_out\S+\s+(\d+)\s+(\d+)\s+(\d+)\s+(.*)$} $line -> bit flops falling lockups domains] } {
      dict set lane_chains $bit [list $flops $falling $lockups $domains]
    }
  }
  close $file
}

set ports {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] } {
    lappend ports $bit
  }
}
set report [open $handoff/${design}_scan.txt w]
puts $report "$design scan chains. In shift every chain runs on scan_clk (scan_mode = 1, scan_en = 1). Domains are"
puts $report "the clocks of func, in chain order; falling counts the flops on the falling edge."
puts $report ""
puts $report [format "%-5s %-13s %-14s %6s %7s %7s  %s" chain in out flops falling lockups "domains (flops)"]
set details {}
foreach bit [lsort -integer $ports] {
  lassign [trace_chain $block $bit] fault elements
  if { $fault ne "" } {
    error $fault
  }
  set flops 0
  set falling 0
  set lockups 0
  set runs {}
  set previous ""
  set latch ""
  foreach element $elements {
    lassign $element kind inst pin
    if { $kind eq "flop" } {
      incr flops
      if { [string match SDFL* [[$inst getMaster] getName]] } {
        incr falling
      }
      set domain [flop_domain $inst]
      if { $latch ne "" } {
        set clock [get_name [lindex [get_property [get_pins [$latch getName]/CLK] clocks] 0]]
        lappend details "chain $bit: lockup latch [$latch getName] on $clock, after [$previous getName], into $domain"
        set latch ""
      }
      if { ![llength $runs] || [lindex $runs end 0] ne $domain } {
        lappend runs [list $domain 0]
      }
      lset runs end 1 [expr { [lindex $runs end 1] + 1 }]
      set previous $inst
    } elseif { $kind eq "latch" } {
      incr lockups
      set latch $inst
    } else {
      regexp {\[(\d+)\]} $pin -> lane_bit
      lassign [dict get $lane_chains $lane_bit] lane_flops lane_falling lane_lockups lane_domains
      incr flops $lane_flops
      incr falling $lane_falling
      incr lockups $lane_lockups
      lappend runs [list "[$inst getName] chain $lane_bit: $lane_domains" ""]
    }
  }
  set domains [join [lmap run $runs {string trim [join $run " "]}] ", "]
  puts $report [format "%-5d %-13s %-14s %6d %7d %7d  %s" $bit "scan_in\[$bit\]" "scan_out\[$bit\]" \
    $flops $falling $lockups $domains]
}
puts $report ""
puts $report [join $details \n]

# Flops kept out of scan, with the reason
set reasons {
  *u_clock_mux.*  "glitch-free clock mux control on the raw clocks, forced by scan_mode"
  *tx_divider*    "tx_clk divider, drives the clock that scan_mode replaces"
}
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![string match DFF* $master] } {
    continue
  }
  set reason ""
  foreach {pattern text} $reasons {
    if { [string match $pattern [$inst getName]] } {
      set reason $text
      break
    }
  }
  if { $reason eq "" && [string match DFFASR* $master] } {
    set reason "reset synchronizer, keeps its asynchronous clear, which the kit's scan flops lack; scan_mode bypasses it"
  }
  if { $reason eq "" } {
    error "flop [$inst getName] ($master) is out of scan for no known reason"
  }
  lappend kept [list [$inst getName] $master $reason]
}
puts $report ""
puts $report "[llength $kept] flops kept out of scan:"
foreach flop [lsort -index 0 $kept] {
  puts $report [format "  %-52s %-24s %s" {*}$flop]
}
close $report
puts [exec cat $handoff/${design}_scan.txt]
