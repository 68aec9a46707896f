# CORE CLOCK
create_clock -name core_clk -period 969.697 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# TRANSMIT CLOCK
# The top divides core_clk by two, so tx_clk rises on every other core_clk
# rising edge and both start at 0.
create_clock -name tx_clk -period 1939.394 [get_ports tx_clk]
set_clock_uncertainty -setup 50 [get_clocks tx_clk]
set_clock_uncertainty -hold 10 [get_clocks tx_clk]

# Forwarded clock, tx_clk inverted at the pin
if {!$views} {
  create_generated_clock -name tx_clk_out -source [get_ports tx_clk] -master_clock tx_clk \
    -divide_by 1 -invert [get_ports tx_clk_out]
  set_clock_uncertainty -setup 50 [get_clocks tx_clk_out]
  set_clock_uncertainty -hold 10 [get_clocks tx_clk_out]
}

# RECEIVE CLOCK
# 515.625 MHz at the fast end of +-100 ppm
create_clock -name rx_clk -period 1939.2 [get_ports rx_clk]
set_clock_uncertainty -setup 50 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]
