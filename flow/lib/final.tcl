source flow/lib/common.tcl

set ::clock_tree_built 1
read_views SS 1
# The ECO stage's database, or that of a last round after it where the
# design has one (FINAL_INPUT)
read_db $out/[expr { [info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "6_eco.odb" }]

# FILL
filler_placement $fill_cells
check_placement -verbose

# global_connect passes over kept cells, so the ECO's buffers at the PHY
# ports would keep their supply pins open: they are released while it runs
set block [ord::get_db_block]
set kept [lmap inst [$block getInsts] {expr { [$inst isDoNotTouch] ? $inst : [continue] }}]
foreach inst $kept {
  $inst setDoNotTouch 0
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

# VIEWS
# A buffer or inverter that a repair named after a bus port, and its nets,
# carry a bus index inside the name (tx_data0[11]_forward_014152 at the top
# of c959ce6). The SPEF that OpenROAD writes then names them in a form
# that OpenSTA does not match to the netlist, and sign-off's parasitics
# check failed on those 44 nets at every corner. Their brackets become
# underscores. Only an index followed by an underscore counts: bus bits
# end on theirs, registers put a $ after it and generate blocks a dot.
# The ECO's forwarded-output repair names its buffers without brackets
# since the release build; this step stays for any other repair that names
# a cell after a bus bit, and reports how many it renamed.
proc inner_index { name } {
  regexp {\]_} $name
}
set renamed 0
foreach inst [$block getInsts] {
  if { [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] && [inner_index [$inst getName]] } {
    $inst rename [string map {[ _ ] _} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if { [inner_index [$net getName]] && [llength [$net getBTerms]] == 0 } {
    $net rename [string map {[ _ ] _} [$net getName]]
    incr renamed
  }
}
puts "final: $renamed names with an inner bus index written without brackets"

# A net named like an instance makes the written netlist illegal Verilog
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
  }
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match DECAP* [$master getName]]
         || [string match FILLER* [$master getName]] } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/6_final.v
write_def $out/6_final.def
write_db $out/6_final.odb

# EXTRACTION
# Extraction drops the router's patches from the wires, so the database and
# the DEF are written before it. The kit has one set of extraction rules,
# so one SPEF serves every corner.
source flow/lib/via_resistance.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef

# REPORTS ON EXTRACTED PARASITICS
read_spef $out/6_final.spef
read_constraints
set_propagated_clock [all_clocks]
read_spef $out/6_final.spef
report_clock_slack $out/6_final_slack.rpt
report_worst_paths $out/6_final_worst.rpt 10
report_clock_latency -digits 1 > $out/6_final_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/6_final_electrical.rpt
report_design_area
