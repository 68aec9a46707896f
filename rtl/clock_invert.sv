// Clock inverter for the forwarded transmit clock.
module clock_invert (
  input  logic clk_in,
  output logic clk_out
);

  assign clk_out = ~clk_in;

endmodule
