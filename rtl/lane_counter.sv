// Saturating event counter with a synchronous clear.
module lane_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      value
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, value} + (WIDTH + 1)'(step);

  // a clear wins over a step in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else if (sum[WIDTH]) begin
      value <= '1;
    end else begin
      value <= sum[WIDTH-1:0];
    end
  end

endmodule
