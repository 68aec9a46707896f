// Reset synchronizer: asserts at once, releases on the second clk edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,      // raw reset, active low
  input  logic scan_mode,
  output logic rst_n        // released on clk
);

  logic stage1;
  logic stage2;

  // These two flops keep their asynchronous clear, so they are the only
  // non-scan flops besides the clock mux controls.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // bypass in test mode
  assign rst_n = scan_mode ? arst_n : stage2;

endmodule
