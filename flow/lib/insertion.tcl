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
set earliest {}
set latest {}
foreach clock {core_clk tx_clk} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # The receive registers reach tx_clk through the mux that func holds
    set clocks [lmap arriving [get_property $pin clocks] {get_name $arriving}]
    if { [regexp {^(DFF|SDF)} [get_property [get_cells -of_objects $pin] ref_name]] && $clocks eq $clock } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no register on $clock"
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  lappend insertion $clock [format %.1f $mean]
  lappend earliest $clock [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  lappend latest $clock [format %.1f [tcl::mathfunc::max {*}$arrivals]]
  puts [format "%s: %d registers, late arrival at SS %.1f ps mean, %.1f to %.1f" $clock [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

set file [open $out/insertion.tcl w]
puts $file "# Written by flow/lib/insertion.tcl from [file tail $out]/6_final.odb: late arrival at SS in ps"
puts $file "set lane_insertion {$insertion}"
puts $file "set lane_earliest {$earliest}"
puts $file "set lane_latest {$latest}"
close $file
