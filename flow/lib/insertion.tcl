source flow/lib/common.tcl

# PARTITION INSERTION
# The mean late arrival at SS of each clock's registers, counted from the
# partition's clock pins in func, as the top's clock step counts its own
# registers. The top's tree is built to these figures. With INSERTION_MODE
# loopback (a session of its own, after func) the same figures in loopback,
# where the receive registers run on tx_clk through the clock mux, go to a
# file of their own: the top's window must hold them too.
set mode [expr { [info exists ::env(INSERTION_MODE)] ? $::env(INSERTION_MODE) : "func" }]
if { $mode ni {func loopback} } {
  error "INSERTION_MODE $mode: func or loopback"
}
set ::env(SDC_FOR_VIEWS) 1
set ::env(SDC) constraints/$design/$mode.sdc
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
    # on rx_clk and loopback on tx_clk
    set clocks [lmap arriving [get_property $pin clocks] {get_name $arriving}]
    # Each register counts at its active edge: the falling-edge flops (DFFL,
    # SDFL) at the falling one, the flops and the lockup latches (DLL, which
    # close on the rising edge) at the rising one
    # The glitch-free mux's select flops, on the raw clocks ahead of the mux,
    # belong to the tree and are left out, as the flat report leaves them.
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if { [regexp {^(DFF|SDF|DLL)} $master] && $clocks eq $clock
         && ![string match *u_clock_mux.* [get_full_name [get_cells -of_objects $pin]]] } {
      if { [regexp {^(DFFL|SDFL)} $master] } {
        # less the time of the source's falling edge
        lappend arrivals [expr { [get_property $pin arrival_max_fall] - [[sta::find_clock $clock] time fall] * 1e12 }]
      } else {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    error "no register on $clock"
  }
  set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
  lappend insertion $clock [format %.1f $mean]
  lappend earliest $clock [format %.1f [tcl::mathfunc::min {*}$arrivals]]
  lappend latest $clock [format %.1f [tcl::mathfunc::max {*}$arrivals]]
  puts [format "%s %s: %d registers, late arrival at SS %.1f ps mean, %.1f to %.1f" $mode $clock [llength $arrivals] \
    $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

if { $mode eq "func" } {
  set file [open $out/insertion.tcl w]
  puts $file "# Written by flow/lib/insertion.tcl from [file tail $out]/6_final.odb: late arrival at SS in ps, func"
  puts $file "set lane_insertion {$insertion}"
  puts $file "set lane_earliest {$earliest}"
  puts $file "set lane_latest {$latest}"
} else {
  set file [open $out/insertion_loopback.tcl w]
  puts $file "# Written by flow/lib/insertion.tcl from [file tail $out]/6_final.odb: late arrival at SS in ps, loopback"
  puts $file "set lane_loopback_insertion {$insertion}"
  puts $file "set lane_loopback_earliest {$earliest}"
  puts $file "set lane_loopback_latest {$latest}"
}
close $file
