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
