source flow/lib/common.tcl

read_views SS
read_db $out/$::env(EXTRACT_INPUT)
source flow/lib/via_resistance.tcl

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$::env(EXTRACT_OUTPUT)
