// PRBS31 or PRBS9 pattern generator, 50 bits per cycle, with single-bit injection.
module lane_prbs_generator (
  input  logic        clk,
  input  logic        enable,       // pattern sent, or reset
  input  logic        rst_n,
  input  logic        prbs9,        // 0: x^31 + x^28 + 1, 1: x^9 + x^5 + 1
  input  logic        inject,       // flip bit 0 of the next word
  output logic [49:0] word          // bit 0 first
);

  // state[30] is the newest bit sent. PRBS9 uses state[30:22].
  logic [30:0] state;
  logic [30:0] state_next;
  logic [49:0] word_next;
  logic        locked_up;

  lane_prbs_step u_step (
    .prbs9      (prbs9),
    .state      (state),
    .word       (word_next),
    .state_next (state_next),
    .state_zero (locked_up)
  );

  // An all-zero state would send zeros for ever, for example after a
  // change of polynomial, so it is restarted. Reset acts only with enable,
  // which the caller holds high during reset, so synthesis can gate the
  // whole generator.
  always_ff @(posedge clk) begin
    if (enable) begin
      if (!rst_n || locked_up) begin
        state <= '1;
      end else begin
        state <= state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= word_next ^ {49'd0, inject};
      end
    end
  end

endmodule
