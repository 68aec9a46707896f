set constraints [file dirname [info script]]

# SDC_FOR_VIEWS=1 in the environment leaves the driving cells out, for
# timing views that write_timing_model would otherwise count them into.
set views [expr {[info exists ::env(SDC_FOR_VIEWS)] && $::env(SDC_FOR_VIEWS)}]

source $constraints/clocks.sdc

# MODE
# Functional operation, with scan off and every synchronizer in use
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/derates.sdc
source $constraints/drivers.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
