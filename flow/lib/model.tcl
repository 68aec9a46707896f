source flow/lib/common.tcl

# One corner a session. With several corners loaded, every view gets the
# slow corner's clock-to-output, which hides hold misses at the top. The
# constraints leave out the driving cells, which write_timing_model would
# count into every arc, and the views come from the built tree, since an
# unbuffered clock net gives the top no insertion to balance against.
set corner $::env(CORNER)
set ::env(SDC_FOR_VIEWS) 1
read_views $corner
read_db $out/5_cts.odb
read_constraints
set_wire_estimates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
