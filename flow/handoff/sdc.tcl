source flow/lib/common.tcl

set mode $::env(HANDOFF_MODE)
set path $::env(HANDOFF_DIR)/${design}_$mode.sdc

# The port budgets count from a register near the mean clock arrival, which
# the constraints find on the built tree with its parasitics. With the
# three corners loaded, that register is the one nearest the mean at all
# of them.
set ::clock_tree_built 1
read_views {SS TT FF} 1
read_db $out/6_final.odb
read_spef $out/6_final.spef
read_constraints
set_propagated_clock [all_clocks]

if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6 } {
  error "the session's units are not ps and fF"
}
write_sdc -no_timestamp $path.body

# HEADER
# write_sdc resolves every query, loop and helper into plain commands on
# named objects, so the file reads alone. With a Liberty view for each
# corner, the banks' derate comes out once per view, and the repeats go.
set body [open $path.body]
set lines {}
set seen {}
foreach line [split [read $body] \n] {
  if { [string match set_timing_derate* $line] } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  lappend lines $line
}
close $body
file delete $path.body
set text [join $lines \n]
set file [open $path w]
puts $file "# $design, $mode mode, on the final database"
puts $file "# Units: time ps, capacitance fF"
puts $file "# Port delays with -reference_pin count from the clock arrival at that register clock pin, a"
puts $file "# register near the mean arrival of its clock at SS, TT and FF. Clocks are propagated."
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file
