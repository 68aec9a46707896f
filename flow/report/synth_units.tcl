yosys -import
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT_DIR)

proc count_cells { selection } {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

# READ
# Settings and steps as in flow/lib/synth.tcl, except that no module is
# flattened, so that every cell stays in the module of its RTL.
set ss_libs [kit_libs SS]
foreach lib $ss_libs {
  read_liberty -lib $lib
}
if { $design eq "pcs_tgc" } {
  read_liberty -lib $bank_lib
}

set slang_args [list --top $design -D SYNTHESIS --ignore-assertions --keep-hierarchy \
  -y $::env(RTL_DIR) --libext .sv]
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
foreach {name value} $parameters {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args $top_file
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -noabc -run :fine
synth -top $design -noabc -run fine:
opt -purge

# CLOCK GATES
# Test enables stay tied low, since scan_en reaches only the top module
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# FLOPS AND LOGIC
splitnets
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
setundef -zero
set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $abc_target_ps]
foreach lib $ss_libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# CELLS BY MODULE
# read_slang names each instance's module MODULE$PATH, so a module's own
# cells are those that are not instances of another such module. Rows sum
# the instances of one RTL module.
set stat_args {}
foreach lib $ss_libs {
  lappend stat_args -liberty $lib
}
# One stat run gives every module's own area, since each run reads the
# Liberty files again
set report [tee -q -s result.string stat -top $design {*}$stat_args]
set areas [dict create]
foreach {line module area} [regexp -all -inline {Chip area for module '\\?([^']*)': ([0-9.]+)} $report] {
  dict set areas $module $area
}
set rows [dict create]
foreach module [tee -q -s result.string select -list-mod *] {
  set name [lindex [split $module \$] 0]
  set instances [count_cells [list $module/t:*\$*]]
  set macros [count_cells [list $module/t:$bank_master $module/t:pcs_lane]]
  set cells [expr { [count_cells [list $module/t:*]] - $instances - $macros }]
  set flops [count_cells [list $module/t:DFF* $module/t:SDF* $module/t:DHL* $module/t:DLL*]]
  set gates [count_cells [list $module/t:ICG*]]
  set buffers [count_cells [list $module/t:BUF* $module/t:HB*]]
  set area 0.0
  if { [dict exists $areas $module] } {
    set area [dict get $areas $module]
  } elseif { $cells } {
    error "no area for $module"
  }
  foreach {key value} [list instances 1 cells $cells flops $flops gates $gates buffers $buffers \
                         macros $macros area $area] {
    if { [dict exists $rows $name $key] } {
      set value [expr { [dict get $rows $name $key] + $value }]
    }
    dict set rows $name $key $value
  }
}

# TABLE
set table [open $out/synth_units.txt w]
set format "%-22s %9s %7s %6s %6s %7s %6s %9s"
puts $table [format $format module instances cells flops gates buffers macros area_um2]
set totals [dict create]
foreach name [lsort [dict keys $rows]] {
  set row [dict get $rows $name]
  puts $table [format $format $name [dict get $row instances] [dict get $row cells] [dict get $row flops] \
    [dict get $row gates] [dict get $row buffers] [dict get $row macros] [format %.1f [dict get $row area]]]
  foreach key {cells flops gates buffers macros area} {
    set value [dict get $row $key]
    if { [dict exists $totals $key] } {
      set value [expr { [dict get $totals $key] + $value }]
    }
    dict set totals $key $value
  }
}
puts $table [format $format total "" [dict get $totals cells] [dict get $totals flops] \
  [dict get $totals gates] [dict get $totals buffers] [dict get $totals macros] \
  [format %.1f [dict get $totals area]]]
close $table
set report_file [open $out/synth_units_yosys_stat.txt w]
puts $report_file $report
close $report_file
