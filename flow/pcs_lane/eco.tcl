# ECO ROUNDS
# mode, corners and repairs of each round on the routed database. Shift has
# no round: its output hold, counted from the mean arrival of all three
# trees, wants the core_clk outputs 108 ps later than func's output budget
# allows (the shift hold stage's buffers on rxq_payload broke func setup by
# 130 ps), so the shift budget changes first.
set eco_rounds {
  {func SS {design setup}}
  {flow {SS FF} hold}
  {loopback {SS FF} hold}
}
set eco_setup_margin 5
# Nets held by case analysis in the rounds' constraints, released for
# the electrical repair
set eco_released {{loopback_select$*/QN} scan_mode}
set eco_hold_margin 5
