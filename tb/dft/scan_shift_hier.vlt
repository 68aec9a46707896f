`verilator_config

// The partition is built once and shared by its eight instances
hier_block -module "pcs_lane"
