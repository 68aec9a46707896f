# ECO ROUNDS
# mode, corners and repairs of each round on the routed database
set eco_rounds {
  {func SS {design setup}}
  {flow {SS FF} hold}
  {loopback {SS FF} hold}
  {shift {SS FF} {hold forwarded}}
}
set eco_setup_margin 5
set eco_hold_margin 5

# The partition's ECO reads its constraints ahead of the extracted
# parasitics. The partition signed off in that order (runs/fifth_pass.rst),
# and its rebuild with the crossing margin below was tried in that order.
set eco_constraints_first 1

# Crossing margin. Timed flat at the top, the paths between core_clk and
# tx_clk inside a partition read up to 24 ps less hold at FF than the
# partition alone (runs/eighth_pass.rst): the top's two trees part at their
# last common buffer, about 450 ps ahead of the partition pins, and the top's
# 5% early and late derates then take about 45 ps from such a path. Hold
# repair of those crossings counts that 45 ps on top of the clocks' own 10 ps
# of hold uncertainty. Setup and sign-off keep the constraints' figures.
set eco_hold_uncertainty {core_clk tx_clk 55}
# In loopback the flat timing of the release build read 7 ps less on these
# crossings than in func: hold at FF -1.8 ps on u_lane0/snap_data[30] into
# u_lane0/cfg_rdata[30] (tx_clk to core_clk), against +5.6 ps for the worst
# func path, with the same 55 ps in the partition's rounds
# (runs/release_1_0.rst). The loopback rounds count 65 ps.
set eco_hold_uncertainty_loopback {core_clk tx_clk 65}
