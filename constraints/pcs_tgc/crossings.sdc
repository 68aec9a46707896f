# CROSSINGS
# hclk and core_clk are asynchronous. The bridge passes a four-phase
# request and acknowledge through sync_bit, and the request word and the
# response are held while they cross. Each path is held to one core period,
# the shorter clock, and has no hold check.
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 969.697 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# RESETS
# rst_n is asynchronous and clears the core reset synchronizer. It is
# bounded like a crossing, with no hold check.
set_max_delay 969.697 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Each PHY's rx_rst_n goes straight to its partition, which synchronizes
# it. No clock launches it, so the bound is set at the partition's pin,
# where the view's setup arcs add the path inside the partition.
set_max_delay 969.697 -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]
set_false_path -hold -to [get_pins u_lane*/rx_rst_n]

# CORE TO TRANSMIT HOP
# Outside reset, the generator loads its output register on the core edge
# midway between two tx_clk edges, never on an edge that tx_clk shares (the
# generator asserts this), so txq_data and txq_valid hold until the next
# mid edge. Hold is checked against that edge, one core cycle after the
# default launch. The reset that clears them at any edge resets the
# partitions' transmit side too.
set_multicycle_path -hold 1 -start -from [get_clocks core_clk] -to [get_pins {u_lane*/txq_data[*] u_lane*/txq_valid}]
