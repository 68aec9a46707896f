# CORE CLOCK
create_clock -name core_clk -period 969.697 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# TRANSMIT CLOCK
# The divider register toggles on core_clk_root, and tx_clk is generated on
# the scan mux after it, because the tree builder fails on a clock created
# at a register output. Synthesis keeps the mux output's net name.
set tx_clk_root [get_pins -of_objects [get_nets tx_clk] -filter "direction == output"]
create_generated_clock -name tx_clk -source [get_ports core_clk] -master_clock core_clk \
  -divide_by 2 $tx_clk_root
set_clock_uncertainty -setup 50 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Forwarded clocks, tx_clk inverted inside each partition
for {set lane 0} {$lane < 8} {incr lane} {
  create_generated_clock -name tx_clk_out$lane -source $tx_clk_root -master_clock tx_clk \
    -divide_by 1 -invert [get_ports tx_clk_out$lane]
  set_clock_uncertainty -setup 50 [get_clocks tx_clk_out$lane]
  set_clock_uncertainty -hold 10 [get_clocks tx_clk_out$lane]
}

# RECEIVE CLOCKS
# 515.625 MHz at the fast end of +-100 ppm, one for each partition
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name rx_clk$lane -period 1939.2 [get_ports rx_clk$lane]
  set_clock_uncertainty -setup 50 [get_clocks rx_clk$lane]
  set_clock_uncertainty -hold 10 [get_clocks rx_clk$lane]
}

# AHB CLOCK
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks hclk]
