# Splits each clock gate's registers into local groups of at most
# max_sinks, by halving the group across its longer side, and gives every
# group but the first a copy of the gate at its centre. The tree then
# reaches each gate at the depth of the registers around it, and a gated
# group needs at most one leaf buffer, so gated and free registers see
# about the same insertion. The gates take a stronger master and drive
# their group without a buffer: the tree builder skips the nets left in
# ::gated_nets, since it would put two levels under even a small gate.
proc split_clock_gates { max_sinks master } {
  set block [ord::get_db_block]
  set copies 0
  set ::gated_nets {}
  foreach inst [$block getInsts] {
    if { ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    set gated [[$inst findITerm GCLK] getNet]
    $gated rename [plain_name [$gated getName]]
    lappend ::gated_nets [$gated getName]
    set sinks [lmap iterm [$gated getITerms] {expr { [$iterm isInputSignal] ? $iterm : [continue] }}]
    if { [llength $sinks] <= $max_sinks } {
      continue
    }
    set groups [split_by_location $sinks $max_sinks]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$inst getName]_split$index"
      set copy [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [plain_name "${name}_gclk"]]
      $net setSigType CLOCK
      lappend ::gated_nets [$net getName]
      [$copy findITerm GCLK] connect $net
      set x 0
      set y 0
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
      }
      $copy setLocation [expr { $x / [llength $group] }] [expr { $y / [llength $group] }]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  global_connect
  puts "clock gates: $copies copies added"
}

proc split_by_location { iterms max_sinks } {
  if { [llength $iterms] <= $max_sinks } {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $span_x >= $span_y ? 1 : 2 }] $points]
  set half [expr { [llength $sorted] / 2 }]
  set lower [lmap point [lrange $sorted 0 [expr { $half - 1 }]] {lindex $point 0}]
  set upper [lmap point [lrange $sorted $half end] {lindex $point 0}]
  return [concat [split_by_location $lower $max_sinks] [split_by_location $upper $max_sinks]]
}

# The tree builder finds skipped nets by name, and escaped brackets in a
# name defeat the lookup
proc plain_name { name } {
  return [string map {"\\\[" _ "\\\]" _ "[" _ "]" _} $name]
}
