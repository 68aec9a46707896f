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

# The signed-off partition's ECO read its constraints ahead of the
# extracted parasitics, and its shift round then swapped the forwarded
# clock's inverter and port buffer to regular Vt. It keeps that order, so
# that it rebuilds to the same layout, until the partition is next rebuilt.
set eco_constraints_first 1
