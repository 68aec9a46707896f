yosys -import
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
set out $::env(OUT_DIR)

proc count_cells { selection } {
  return [lindex [tee -q -s result.string select -count {*}$selection] 0]
}

# READ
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

# Source files actually read, for the stage hash of the next run
set sources {}
foreach module [tee -q -s result.string select -list-mod A:src] {
  foreach location [split [rtlil::get_attr -mod -string $module src] |] {
    lappend sources [lindex [split $location :] 0]
  }
}
set source_list [open $out/synth_sources.txt w]
puts $source_list [join [lsort -unique $sources] \n]
close $source_list

# GENERIC SYNTHESIS
# read_slang names each instance's module MODULE$PATH
foreach module $kept_modules {
  setattr -mod -set keep_hierarchy 1 $module "$module\$*"
}
synth -top $design -flatten -noabc -run :fine
synth -top $design -noabc -run fine:
opt -purge

# CLOCK GATES
# The RTL has none. Inferred gates take scan_en as test enable, so that
# shift reaches every flop.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
set inferred_gates [tee -q -s result.string select -list $design/t:ICGx1_ASAP7_75t_R]
yosys cd $design
foreach cell $inferred_gates {
  connect -port [string range $cell [string length $design/] end] SE scan_en
}
yosys cd
hierarchy -top $design
opt_clean

# FLOPS
# Flops are named after the register bit they hold before mapping.
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt

# LOGIC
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

# NETLIST
# Partition instances would carry the parameters that slang elaborated
# them with, and a hardened block takes none.
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v

# REPORTS
set stat_args {}
foreach lib $ss_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out/synth_yosys_stat.txt stat -top $design {*}$stat_args
set flops [count_cells {t:DFF* t:SDF* t:DHL* t:DLL*}]
set gates [count_cells {t:ICG*}]
set buffers [count_cells {t:BUF* t:HB*}]
set macros [count_cells [list t:$bank_master t:pcs_lane]]
set total [count_cells {t:*}]
set logic [expr { $total - $flops - $gates - $buffers - $macros }]
set summary [open $out/synth_stat.txt w]
puts $summary "design      $design"
puts $summary "cells       $total"
puts $summary "logic       $logic"
puts $summary "flops       $flops"
puts $summary "clock_gates $gates"
puts $summary "buffers     $buffers"
puts $summary "macros      $macros"
puts $summary ""
close $summary
exec cat $out/synth_yosys_stat.txt >> $out/synth_stat.txt
