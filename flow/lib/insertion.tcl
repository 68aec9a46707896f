source flow/lib/common.tcl

# PARTITION INSERTION
# The mean late arrival at SS of each clock's registers, counted from the
# partition's clock pins in func, as the top's clock step counts its own
# registers. The top's tree is built to these figures.
set ::env(SDC_FOR_VIEWS) 1
set ::env(SDC) constraints/$design/func.sdc
set ::clock_tree_built 1
read_views SS
read_db $out/6_final.odb
set_wire_estimates
read_spef $out/6_final.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef

set insertion {}
foreach clock {core_clk tx_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    # The receive registers reach tx_clk through the mux that func holds
    set clocks [lmap arriving [get_property $pin clocks] {get_name $arriving}]
    if { [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]] && $clocks eq $clock } {
      set total [expr { $total + [get_property $pin arrival_max_rise] }]
      incr count
    }
  }
  if { $count == 0 } {
    error "no register on $clock"
  }
  lappend insertion $clock [format %.1f [expr { $total / $count }]]
  puts [format "%s: %d registers, mean late arrival %.1f ps at SS" $clock $count [expr { $total / $count }]]
}

set file [open $out/insertion.tcl w]
puts $file "# Written by flow/lib/insertion.tcl from [file tail $out]/6_final.odb: mean late arrival at SS in ps"
puts $file "set lane_insertion {$insertion}"
close $file
