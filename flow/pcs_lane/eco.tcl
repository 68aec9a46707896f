# ECO ROUNDS
# mode, corners and repairs of each round on the routed database
set eco_rounds {
  {func SS {design setup}}
  {flow {SS FF} hold}
  {shift {SS FF} hold}
  {loopback {SS FF} hold}
}
set eco_setup_margin 5
# Nets held by case analysis in the rounds' constraints, released for
# the electrical repair
set eco_released {{loopback_select$*/QN} scan_mode}
set eco_hold_margin 5
