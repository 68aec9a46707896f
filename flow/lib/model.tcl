source flow/lib/common.tcl

# One corner a session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top. The
# constraints leave out the driving cells, which write_timing_model would
# count into every arc, and the views come from a built tree, since an
# unbuffered clock net gives the top no insertion to balance against.
set corner $::env(CORNER)
set stage $::env(MODEL_STAGE)
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_views $corner
read_db $out/$stage.odb
set_wire_estimates
if { [file exists $out/$stage.spef] } {
  read_spef $out/$stage.spef
} else {
  estimate_parasitics -placement
}
read_constraints
set_propagated_clock [all_clocks]

# The port loads that the constraints set are timed only once the
# parasitics are read again after them
if { [file exists $out/$stage.spef] } {
  read_spef $out/$stage.spef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEWS_DIR)/${design}_$corner.lib

# FORWARDED CLOCK ARCS
# tx_clk_out is tx_clk inverted, so it falls after a rising tx_clk edge and
# rises after a falling one. write_timing_model also writes the opposite
# transition on each arc (3.8 ps for a rise after the rising edge, -762 ps
# for a fall after the falling edge), which no path has; the top then took
# the forwarded clock's rise 11 ps after tx_clk. Those two tables and their
# transitions are dropped here, and the view says so.
proc drop_forwarded_arcs { path pin } {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set in_pin 0
  set type ""
  set skip 0
  set depth 0
  set dropped 0
  foreach line $lines {
    if { $skip } {
      incr depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      if { $depth <= 0 } {
        set skip 0
      }
      continue
    }
    if { [regexp "^\\s*pin\\(\"?$pin\"?\\)" $line] } {
      set in_pin 1
    } elseif { $in_pin && [regexp {^\s*pin\(} $line] } {
      set in_pin 0
    }
    if { $in_pin && [regexp {timing_type\s*:\s*(\w+)} $line -> found] } {
      set type $found
    }
    if { $in_pin && (($type eq "rising_edge" && [regexp {^\s*(cell_rise|rise_transition)\(} $line])
                     || ($type eq "falling_edge" && [regexp {^\s*(cell_fall|fall_transition)\(} $line])) } {
      set skip 1
      set depth [expr { [regexp -all {\{} $line] - [regexp -all {\}} $line] }]
      incr dropped
      continue
    }
    lappend kept $line
  }
  if { $dropped != 4 } {
    error "$path: expected 4 opposite-transition tables on $pin, found $dropped"
  }
  set file [open $path w]
  puts $file "/* Written by write_timing_model (flow/lib/model.tcl), with the opposite-transition tables of the inverted forwarded clock $pin dropped */"
  puts -nonewline $file [join $kept \n]
  close $file
}
drop_forwarded_arcs $::env(VIEWS_DIR)/${design}_$corner.lib tx_clk_out
