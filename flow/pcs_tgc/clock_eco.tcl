# CLOCK WINDOW ECO (flow/lib/clock_eco.tcl)
# In loopback at SS the window of core_clk with tx_clk runs from the top's
# earliest core_clk sink, a deskew bank's clock pin, to the partitions'
# receive registers on tx_clk, which the partitions clock about 48 ps after
# their transmit ones. The top's clock step builds its trees on placement
# estimates. On the routed top of release 1.3 its core_clk sinks came out
# earlier than on the built tree (a bank pin at 480.8 ps against 499.3 ps)
# while the late end stayed, and the window widened to 147.7 ps. This stage
# moves the top's whole core_clk tree later, by a slower threshold voltage
# on a root delay cell below the partitions' tap, on the routed database: a
# cell of the same footprint needs no new routing.
set clock_eco_mode loopback
set clock_eco_clock core_clk

# The top's latest core_clk sink must stay at or before this (ps at SS), so
# that the top's tree never becomes the late end of the func window: the
# partitions' latest func register, a gearbox register on tx_clk, was at
# 580.5 ps in the flat clock report of release 1.3, and it does not move
# with the top's core_clk tree.
set clock_eco_latest_limit 580.0

# Setup and hold slack at SS that a step must keep (ps), or the slack
# before it where that was less. The top's paths among its own registers
# keep their slack within about 0.5 ps; the paths between the top and the
# partitions move. Setup keeps 5 ps rather than 10, so that a top whose
# worst path is one of its own, with a routed setup slack under 10 ps,
# can still take a step. The flow's slack is sign-off's within 0.5 ps.
set clock_eco_setup_margin 5.0
set clock_eco_hold_margin 10.0

# Steps at most
set clock_eco_steps 4
