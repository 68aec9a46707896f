set handoff $::env(HANDOFF_DIR)
set mode $::env(TRIAL_MODE)
set corner $::env(TRIAL_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Messages of one step, echoed, with the warnings returned
proc run_step { name body } {
  sta::redirect_string_begin
  set failed [catch { uplevel 1 $body } result]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if { $failed } {
    fail "$name: $result"
  }
  set warnings [regexp -all -inline -line {^Warning(?: \d+)?: .*$} $text]
  puts "$name: [llength $warnings] warnings"
  return $warnings
}

proc fail { message } {
  puts "TRIAL FAIL $::mode $::corner: $message"
  exit 1
}

# SEQ LIBRARIES
# The integration notes ask for the clock gates' CLK to GCLK arcs without
# their enable condition: with it, OpenSTA passes no edge through a gate
# whose enable is held, and registers behind it go untimed in shift. The
# trial makes that copy in its own folder.
proc seq_copy { path } {
  set copy $::env(TRIAL_WORK)/[file tail $path]
  if { [file exists $copy] } {
    return $copy
  }
  set source [open $path]
  set text [read $source]
  close $source
  if { [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text] == 0 } {
    fail "$path: no clock gate arc with an enable condition"
  }
  set temporary $copy.[pid]
  set target [open $temporary w]
  puts -nonewline $target $text
  close $target
  file rename -force $temporary $copy
  return $copy
}

# INPUTS
# The kit's own views, in the Vt flavors and releases that the block was built with
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  set seq $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  if { ![file readable $seq] } {
    fail "1 inputs missing, the first: $seq"
  }
  lappend libs [seq_copy $seq]
}
lappend libs $lib_dir/fakeregfile_128x64.lib $handoff/pcs_lane/pcs_lane_$corner.lib
set netlist $handoff/pcs_tgc/pcs_tgc.v
set spef $handoff/pcs_tgc/pcs_tgc.spef
set sdc $handoff/pcs_tgc/pcs_tgc_$mode.sdc

set missing {}
foreach file [concat $libs [list $netlist $spef $sdc]] {
  if { ![file readable $file] } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  fail "[llength $missing] inputs missing, the first: [lindex $missing 0]"
}

# LIBRARIES AND NETLIST
set library_warnings [run_step libraries {
  foreach lib $libs {
    read_liberty $lib
  }
}]
set verilog_warnings [run_step verilog { read_verilog $netlist }]

# Every warning of the link is an error, since each one leaves an instance
# or a pin without its cell
set link_warnings [run_step link { link_design pcs_tgc }]
if { [llength $link_warnings] } {
  fail "link: [llength $link_warnings] warnings, the first: [lindex $link_warnings 0]"
}

# PARASITICS AND CONSTRAINTS
set spef_warnings [run_step spef { read_spef $spef }]
set sdc_warnings [run_step sdc { read_sdc $sdc }]
set unmatched [lsearch -all -inline -regexp $sdc_warnings { not found\.?$}]
foreach warning $unmatched {
  puts "unmatched: $warning"
}
if { [llength $unmatched] } {
  fail "sdc: [llength $unmatched] objects match nothing, the first: [lindex $unmatched 0]"
}

# CHECKS
puts "\nNets without parasitics"
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set unannotated 0
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

puts "\nConstraint checks"
sta::redirect_string_begin
check_setup -verbose
set checks [sta::redirect_string_end]
puts -nonewline $checks
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $checks -> unconstrained

# WORST PATHS
puts "\nWorst setup path of each group"
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "\nWorst hold path of each group"
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1

# Slack of a mode with no path of that kind reads as none
set slacks {}
foreach kind {max min} {
  set slack [sta::worst_slack_cmd $kind]
  lappend slacks [expr { $slack > 1e20 ? "none" : [format %.1f [expr { $slack * 1e12 }]] }]
}
set counts [lmap warnings [list $library_warnings $verilog_warnings $spef_warnings $sdc_warnings] { llength $warnings }]
puts [format "TRIAL %-8s %s setup %8s ps  hold %8s ps  unconstrained %d  unannotated %d  warnings: libraries %d, verilog %d, spef %d, sdc %d" \
  $mode $corner {*}$slacks $unconstrained $unannotated {*}$counts]
exit 0
