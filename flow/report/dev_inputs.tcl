source flow/lib/common.tcl

read_views SS 1
read_db $::env(REPORT_DB)
read_constraints

# The estimate leaves ideal clock nets without wires, and does not depend
# on the corner
set_propagated_clock [all_clocks]
set_wire_estimates
estimate_parasitics -placement -spef_file $::env(REPORT_DEV_DIR)/$design.spef
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(REPORT_DEV_DIR)/$design.v
