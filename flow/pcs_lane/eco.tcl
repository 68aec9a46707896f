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
