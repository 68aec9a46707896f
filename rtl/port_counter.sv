// Saturating event counter with a synchronous clear.
module port_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  // A clear in the same cycle as a step wins, and the step is lost.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      count <= '0;
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
