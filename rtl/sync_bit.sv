// Two-flop synchronizer for one signal entering the clk domain.
module sync_bit #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,     // synchronous, from the destination domain
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= data_in;
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
