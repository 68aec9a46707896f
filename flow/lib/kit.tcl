# ASAP7 views, read in place from the ORFS platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

# LVT first: it gives the flops, tie cells and clock buffers
set vt_tags {L R SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by corner: SS (WC) for setup, FF (BC) and TT (TC) for hold
proc kit_libs { corner } {
  global lib_dir vt_tags
  set libs {}
  foreach tag $vt_tags {
    set vt ${tag}VT
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend libs [seq_lib $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  }
  return $libs
}

# The clock gates' CLK to GCLK arcs hold only when ENA or SE is high, and
# OpenSTA then passes no rising edge through a gate whose ENA or SE is held
# at 1, which leaves its registers untimed in shift. Sign-off times them.
# The flow reads a copy of each SEQ library without that condition, made
# once in the build folder.
proc seq_lib { path } {
  set folder [file normalize $::env(OUT_DIR)/../kit]
  set copy $folder/[file tail $path]
  if { [file exists $copy] } {
    return $copy
  }
  file mkdir $folder
  set source [open $path]
  set text [read $source]
  close $source
  set count [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if { $count == 0 } {
    error "$path: no clock gate arc with an enable condition"
  }
  set temporary $copy.[pid]
  set target [open $temporary w]
  puts -nonewline $target $text
  close $target
  file rename -force $temporary $copy
  return $copy
}

set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_hi {TIEHIx1_ASAP7_75t_L H}
set tie_lo {TIELOx1_ASAP7_75t_L L}
set dont_use $::env(DONT_USE_CELLS)

# Scan twins: both have D, CLK and QN, the twin adds SI and SE
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# Deskew bank, typical view only
set bank_master fakeregfile_128x64
set bank_lef $platform_dir/lef/$bank_master.lef
set bank_lib $lib_dir/$bank_master.lib

# Fill in every threshold flavor, since each row segment takes the implant
# of the cells beside it. Decaps go first.
set fill_cells {}
foreach tag $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fill_cells DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Buffer for a port that buffer_ports leaves out
set port_buffer BUFx4_ASAP7_75t_L
