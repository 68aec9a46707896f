source flow/lib/common.tcl

read_views SS
read_db $out/$::env(STAGE_DB)
write_def $out/layout.def

set lefs [list $tech_lef {*}$cell_lefs]
if { $design eq "pcs_tgc" } {
  lappend lefs $bank_lef $::env(LANE_LEF)
}
exec $::env(PYTHON_EXE) flow/lib/layout_image.py $out/layout.def $out/layout.png \
  $platform_dir/KLayout/asap7.lyp {*}$lefs
