source flow/check/chain_trace.tcl

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
lassign [trace_chain $block 0] fault elements
if { $fault ne "" } {
  error "$::env(SOURCE_DB): $fault already"
}
set flops [lmap element $elements {expr { [lindex $element 0] eq "flop" ? [lindex $element 1] : [continue] }}]

proc output_net { inst } {
  return [[$inst findITerm QN] getNet]
}

# Index of a flop at or after start whose SI sits on the previous flop's QN
# net, with no buffer or latch between
proc direct_link { start } {
  global flops
  for { set index $start } { $index < [llength $flops] } { incr index } {
    if { [[[lindex $flops $index] findITerm SI] getNet] eq [output_net [lindex $flops [expr { $index - 1 }]]] } {
      return $index
    }
  }
  error "no direct link after flop $start"
}

proc move_input { inst net } {
  set input [$inst findITerm SI]
  $input disconnect
  $input connect $net
}

# Takes flop index out of chain 0 and puts it after the last flop, where it
# drives scan_out[0]. The flop after it must sit directly on its QN net.
proc move_to_end { index } {
  global flops block
  set flop [lindex $flops $index]
  move_input [lindex $flops [expr { $index + 1 }]] [[$flop findITerm SI] getNet]
  set last_net [output_net [lindex $flops end]]
  set sink [$block findBTerm scan_out\[0\]]
  foreach iterm [$last_net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] eq [$sink getNet] } {
      set sink $iterm
    }
  }
  $sink disconnect
  $sink connect [output_net $flop]
  move_input $flop $last_net
}

# A synchronizer's first stage in chain 0 whose successor sits directly on
# its QN net
proc first_stage_index { } {
  global flops
  foreach index [lsearch -all -glob [lmap flop $flops {$flop getName}] $::env(FIRST_STAGE)] {
    if { $index < [llength $flops] - 2 && [direct_link [expr { $index + 1 }]] == $index + 1 } {
      return $index
    }
  }
  error "chain 0 has no first stage $::env(FIRST_STAGE) with a direct successor"
}

switch $::env(FAULT) {
  kept_out {
    # A flop that is kept out of scan left driving nothing
    foreach inst [$block getInsts] {
      if { [string match $::env(KEPT_OUT) [$inst getName]] } {
        [$inst findITerm QN] disconnect
        break
      }
    }
  }
  unswapped {
    # One flop of chain 0 back on its plain master
    set flop [lindex $flops [expr { [llength $flops] / 2 }]]
    set name [$flop getName]
    set plain [[ord::get_db] findMaster [string map {SDFH DFFHQN SDFL DFFLQN} [[$flop getMaster] getName]]]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$flop findITerm $pin] getNet]
    }
    set location [$flop getLocation]
    odb::dbInst_destroy $flop
    set flop [odb::dbInst_create $block $plain $name]
    foreach {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    $flop setLocation {*}$location
    $flop setPlacementStatus PLACED
  }
  enable {
    # One flop of chain 0 with its test enable open
    [[lindex $flops [expr { [llength $flops] / 2 }]] findITerm SE] disconnect
  }
  broken {
    # Chain 0 open in the middle
    [[lindex $flops [expr { [llength $flops] / 2 }]] findITerm SI] disconnect
  }
  skipped {
    # One flop left off chain 0, its successor taking its input
    set index [direct_link [expr { [llength $flops] / 2 }]]
    set flop [lindex $flops [expr { $index - 1 }]]
    move_input [lindex $flops $index] [[$flop findITerm SI] getNet]
    [$flop findITerm SI] disconnect
  }
  unbalanced {
    # 50 flops from the middle of chain 0 moved to the start of chain 1
    set first [direct_link [expr { [llength $flops] / 2 }]]
    set after [direct_link [expr { $first + 50 }]]
    set before_net [output_net [lindex $flops [expr { $first - 1 }]]]
    set segment_net [output_net [lindex $flops [expr { $after - 1 }]]]
    lassign [trace_chain $block 1] fault other
    set head [lindex [lmap element $other {expr { [lindex $element 0] eq "flop" ? [lindex $element 1] : [continue] }}] 0]
    set head_net [[$head findITerm SI] getNet]
    move_input [lindex $flops $after] $before_net
    move_input [lindex $flops $first] $head_net
    move_input $head $segment_net
  }
  lockup {
    # Chain 0's first lockup latch bypassed
    set position [lsearch -index 0 $elements latch]
    set latch [lindex $elements $position 1]
    set next [lindex $elements [expr { $position + 1 }] 1]
    set input [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
    move_input $next $input
  }
  first_stage {
    # Chain 0 ending on a synchronizer's first stage
    move_to_end [first_stage_index]
  }
  first_stage_lockup {
    # A synchronizer's first stage moved ahead of chain 0's first lockup
    set index [first_stage_index]
    set flop [lindex $flops $index]
    move_input [lindex $flops [expr { $index + 1 }]] [[$flop findITerm SI] getNet]
    set latch [lindex $elements [lsearch -index 0 $elements latch] 1]
    set input [$latch findITerm D]
    move_input $flop [$input getNet]
    $input disconnect
    $input connect [output_net $flop]
  }
  receive_end {
    # Chain 0 ending on a flop from its middle, which is in the receive domain
    move_to_end [expr { [direct_link [expr { [llength $flops] / 2 }]] - 1 }]
  }
}
write_db $::env(MANGLED_DB)
