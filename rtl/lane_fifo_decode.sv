// Converts a synchronized FIFO pointer code back to its index.
module lane_fifo_decode #(
  parameter  int DEPTH = 8,
  localparam int WIDTH = $clog2(2 * DEPTH)
) (
  input  logic [WIDTH-1:0] code,
  output logic [WIDTH-1:0] index
);

  localparam int OFFSET = (1 << (WIDTH - 1)) - DEPTH;

  logic [WIDTH-1:0] binary;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      binary[i] = ^(code >> i);
    end
  end

  assign index = binary - WIDTH'(OFFSET);

endmodule
