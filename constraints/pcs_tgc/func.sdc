set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# MODE
# Functional operation, with scan off and every synchronizer in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
