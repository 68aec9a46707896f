# Chain inputs that a net reaches through buffers and inverters: SI of a
# scan flop, D of a lockup latch, a partition's scan_in pin and a scan_out
# port. Functional loads on the same nets are passed over.
proc chain_sinks { net } {
  set sinks {}
  set nets [list $net]
  set seen {}
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]] } {
        lappend sinks $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if { ($pin eq "SI" && [string match SDF* [$master getName]])
           || ($pin eq "D" && [string match DLL* [$master getName]])
           || ([$master isBlock] && [string match scan_in* $pin]) } {
        lappend sinks $iterm
      } elseif { $pin eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]] } {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Follows chain bit from scan_in to scan_out. Returns the fault, empty if
# none, and the elements in order: {flop INST}, {latch INST} or
# {partition INST PIN}.
proc trace_chain { block bit } {
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set elements {}
  set seen {}
  while { 1 } {
    set sinks [chain_sinks $net]
    if { [llength $sinks] != 1 } {
      set where [expr { $net eq "NULL" ? "an open output" : "net [$net getName]" }]
      return [list "chain $bit [expr { [llength $sinks] ? "branches" : "breaks" }] after [llength $elements] elements at $where" $elements]
    }
    set sink [lindex $sinks 0]
    if { [string match *dbBTerm* $sink] } {
      if { [$sink getName] ne "scan_out\[$bit\]" } {
        return [list "chain $bit ends at [$sink getName]" $elements]
      }
      return [list "" $elements]
    }
    set inst [$sink getInst]
    if { [dict exists $seen [$inst getName]] } {
      return [list "chain $bit loops at [$inst getName]" $elements]
    }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if { [string match SDF* $master] } {
      lappend elements [list flop $inst]
      set net [[$inst findITerm QN] getNet]
    } elseif { [string match DLL* $master] } {
      lappend elements [list latch $inst]
      set net [[$inst findITerm Q] getNet]
    } else {
      set pin [[$sink getMTerm] getName]
      lappend elements [list partition $inst $pin]
      set net [[$inst findITerm [string map {scan_in scan_out} $pin]] getNet]
    }
  }
}
