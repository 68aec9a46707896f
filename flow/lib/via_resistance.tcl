# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so extraction would take
# them as ideal. The platform's figures (setRC.tcl, in kilohms a cut) are
# set on the cut layers instead.
set rc_file [open $platform_dir/setRC.tcl]
set via_count 0
foreach line [split [read $rc_file] \n] {
  if { [regexp {^set_layer_rc -via (V\d+) -resistance (\S+)} $line -> layer kilohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr { $kilohms * 1000.0 }]
    incr via_count
  }
}
close $rc_file
if { $via_count == 0 } {
  error "no via resistance in $platform_dir/setRC.tcl"
}
