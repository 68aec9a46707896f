# Loopback changes only the clock of each partition's receive logic, behind
# its own glitch-free mux. The top sees the partitions through views that
# do not depend on the mode, so it is timed as in func.
source [file dirname [info script]]/func.sdc
