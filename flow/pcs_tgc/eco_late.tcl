# LAST ECO ROUND (flow/lib/eco_late.tcl)
# The flow SDC at SS again, on the parasitics extracted after the ECO
# stage's rounds, so that a net that they buffered is judged on its routed
# wire. In the build of 5519a70 the flow-SDC round buffered the scan-enable
# net to chains 18 and 19 to the 320 ps limit on its placement estimate
# (one BUFx16f at the driver end of an 86 um net), and the routed net read
# 367 ps at its far loads.
set eco_late_round {flow SS design}

# A repeater for the loads over the 320 ps limit, midway to them, halves
# the wire that each part of the net drives. A target under the limit put
# repeaters on functional nets whose slew met it, after the timing rounds.
set eco_late_slew_target 320
set eco_late_repeater BUFx8_ASAP7_75t_L

# Routes left with violations are torn up and routed again
set eco_late_retries 2
