# ECO ROUNDS
# mode, corners and repairs of each round on the routed database. Loopback
# times the top as func does, so it has no round of its own.
# - The clock pins' slew limit holds at TT, so that round reads TT alone.
# - The flow SDC leaves scan_en free, so its round repairs the scan-enable
#   nets' slew, which func and shift hold by case analysis, and the scan
#   inputs' hold into their chains' first flops.
# - Shift has no generated clock, so SS and FF share its session. The
#   forwarded clock outputs come first: repair_timing stops at an output
#   that a clock drives and leaves the other hold misses.
set eco_rounds {
  {func TT clock}
  {func SS {design setup}}
  {flow {SS FF} {design hold}}
  {shift {SS FF} {forwarded hold}}
}
set eco_setup_margin 5
set eco_hold_margin 5

# Sign-off's clock slew limit at TT is 60 ps; the repair starts 2 ps short
# of it
set eco_clock_slew 58
set eco_clock_buffer BUFx4_ASAP7_75t_L

# A register over that slew moves to a leaf of its own tree with a register
# within this many um, before a clock buffer is put beside it. 20 um is
# about the span of one of the tree's leaf clusters in the strip.
set eco_clock_leaf_radius 20

# tx_clk_out leaves on scan_clk through the partition in shift and must
# follow the mean of the top's scan_clk registers. The port's buffer is the
# only cell at the top on that path; its threshold voltage alone gives too
# little, so up to four regular-Vt buffers go ahead of it.
set eco_forwarded_buffer BUFx2_ASAP7_75t_R
set eco_forwarded_buffers 4
