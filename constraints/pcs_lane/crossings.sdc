# CROSSINGS
# rx_clk and core_clk are asynchronous. Every path between them goes through
# a synchronizer or is FIFO or snapshot data held while its pointer or
# acknowledge crosses. Each is held to one core period, the shorter clock,
# so that a Gray pointer's bits arrive within one capture cycle, and has no
# hold check.
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# The lane's own tx_data register reaches the receive registers through the
# loopback data mux, which selects it only in loopback, where both sides run
# on tx_clk. In func the path is bounded like the other crossings.
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks rx_clk]

# RESETS
# rx_rst_n from the PHY is asynchronous. It clears the receive reset
# synchronizer and the clock mux controls at once and is released on the
# receive clock, so it is bounded like a crossing, with no hold check.
set_max_delay 969.697 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# CORE TO TRANSMIT HOP
# Outside reset, the top loads txq_data and txq_valid on the core edge
# midway between two tx_clk edges, never on an edge that tx_clk shares (the
# generator asserts this), so they hold until the next mid edge. Hold is
# checked against that edge, one core cycle after the default launch. The
# reset that clears them at any edge resets this transmit side too.
set_multicycle_path -hold 1 -start -from [get_ports {txq_data[*] txq_valid}] -to [get_clocks tx_clk]
