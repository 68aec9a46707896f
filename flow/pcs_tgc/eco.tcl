# ECO ROUNDS
# mode, corners and repairs of each round on the routed database. Loopback
# times the top as func does, so it has no round of its own.
set eco_rounds {
  {func SS {design setup}}
  {flow {SS FF} hold}
  {shift {SS FF} hold}
}
set eco_setup_margin 5
set eco_hold_margin 5
