// Reset synchronizer: asserts at once, releases on the STAGES-th clk edge.
module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,      // raw reset, active low
  input  logic scan_mode,
  output logic rst_n        // released on clk
);

  logic stage1;
  logic stage2;
  logic stage2_input;

  // These flops keep their asynchronous clear, so they are the only
  // non-scan flops besides the clock mux controls.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage2_input;
    end
  end

  if (STAGES > 2) begin : g_middle
    logic [STAGES-3:0] middle;

    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        middle <= '0;
      end else begin
        middle[0] <= stage1;
        for (int i = 1; i < STAGES - 2; i++) begin
          middle[i] <= middle[i - 1];
        end
      end
    end

    assign stage2_input = middle[STAGES-3];
  end else begin : g_direct
    assign stage2_input = stage1;
  end

  // bypass in test mode
  assign rst_n = scan_mode ? arst_n : stage2;

endmodule
