// Counts checked blocks, errored blocks and bit errors on the descrambled stream.
module port_checker (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         check_enable,
  input  logic         clear,
  input  logic [1:0]   checked,
  input  logic [1:0]   header_bad,
  input  logic [127:0] difference,
  output logic [47:0]  checked_count,
  output logic [31:0]  errored_count,
  output logic [31:0]  bit_error_count
);

  // GROUP COUNTS
  logic [4:0] group_ones [8];
  logic [4:0] group_count [8];
  logic [1:0] block_errored;
  logic [1:0] block_checked;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_ones[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_ones[g] = group_ones[g] + 5'(difference[16 * g + i]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= '0;
      end
      block_errored <= '0;
      block_checked <= '0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        group_count[g] <= group_ones[g];
      end
      for (int k = 0; k < 2; k++) begin
        block_errored[k] <= header_bad[k] | (|difference[64 * k +: 64]);
      end
      block_checked <= checked;
    end
  end

  // STEPS
  logic [7:0] bit_sum;
  logic [7:0] bit_step;
  logic [1:0] errored_step;
  logic [1:0] checked_step;

  always_comb begin
    bit_sum = '0;
    for (int g = 0; g < 8; g++) begin
      bit_sum = bit_sum + 8'(group_count[g]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !check_enable) begin
      bit_step <= '0;
      errored_step <= '0;
      checked_step <= '0;
    end else begin
      bit_step <= bit_sum;
      errored_step <= 2'(block_errored[0]) + 2'(block_errored[1]);
      checked_step <= 2'(block_checked[0]) + 2'(block_checked[1]);
    end
  end

  // COUNTERS
  port_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (2)
  ) u_checked (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear),
    .step       (checked_step),
    .count      (checked_count)
  );

  port_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (2)
  ) u_errored (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear),
    .step       (errored_step),
    .count      (errored_count)
  );

  port_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (8)
  ) u_bit_errors (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear),
    .step       (bit_step),
    .count      (bit_error_count)
  );

endmodule
