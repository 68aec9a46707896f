// Free-running PRBS31 or PRBS9 checker with a 32-bit error counter and a 48-bit timer.
module lane_prbs_checker (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,          // receive domain reset, keeps the counters otherwise
  input  logic        datapath_rst_n, // receive datapath reset, restarts acquisition
  input  logic        enable,         // LANE_CTRL.RX_PRBS, synchronized
  input  logic        prbs9,
  input  logic        clear,          // CLEAR.PRBS_ERRORS, one cycle
  input  logic [49:0] word,           // received word, bit 0 first
  output logic        locked,
  output logic [31:0] errors,
  output logic [47:0] timer
);

  // While acquiring, the state is reloaded from every received word and the
  // next word is compared with its prediction. Lock is declared after 64
  // words in a row with no mismatch and a state other than all zeros, since
  // a lane stuck at 0 would otherwise match for ever. From then on the state
  // runs free and every mismatching bit counts once.
  logic        restart;
  logic        enable_previous;
  logic        prbs9_previous;
  logic        gated_clk;
  logic [30:0] state;
  logic [30:0] state_next;
  logic [30:0] seed;
  logic [49:0] predicted;
  logic        state_zero;

  // A change of polynomial also restarts acquisition.
  assign restart = !datapath_rst_n || !enable || clear || (prbs9 != prbs9_previous);

  // CLOCK GATE
  // The checker's clock runs while it is enabled, for one cycle after, so
  // that the restart takes effect, and for resets and clears.
  always_ff @(posedge clk) begin
    enable_previous <= enable;
    prbs9_previous  <= prbs9;
  end

  clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || enable_previous || clear || !rst_n || !datapath_rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_comb begin
    logic [80:0] bits31;
    logic [58:0] bits9;
    bits31 = '0;
    bits9  = '0;
    bits31[30:0] = state;
    for (int k = 0; k < 50; k++) begin
      bits31[31 + k] = bits31[k] ^ bits31[k + 3];
    end
    bits9[8:0] = state[30:22];
    for (int k = 0; k < 50; k++) begin
      bits9[9 + k] = bits9[k] ^ bits9[k + 4];
    end
    if (prbs9) begin
      predicted  = bits9[58:9];
      state_next = {bits9[58:50], 22'd0};
      seed       = {word[49:41], 22'd0};
      state_zero = (state[30:22] == '0);
    end else begin
      predicted  = bits31[80:31];
      state_next = bits31[80:50];
      seed       = word[49:19];
      state_zero = (state == '0);
    end
  end

  // COMPARE
  logic [49:0] mismatch;
  logic        mismatch_valid;      // a comparison against a usable state
  logic        compare_locked;      // mismatch belongs to a locked word

  always_ff @(posedge gated_clk) begin
    mismatch <= word ^ predicted;
    state    <= locked ? state_next : seed;
  end

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      mismatch_valid <= 1'b0;
      compare_locked <= 1'b0;
    end else begin
      mismatch_valid <= !state_zero;
      compare_locked <= locked;
    end
  end

  // LOCK
  logic [5:0] good_words;
  logic       good;
  logic       lock_declared;

  assign good          = mismatch_valid && (mismatch == '0);
  assign lock_declared = !locked && good && (good_words == 6'd63);

  always_ff @(posedge gated_clk) begin
    if (restart) begin
      locked     <= 1'b0;
      good_words <= '0;
    end else if (!locked) begin
      locked     <= lock_declared;
      good_words <= good ? good_words + 1'b1 : '0;
    end
  end

  // ERROR COUNT
  logic [5:0] error_bits;

  always_comb begin
    error_bits = '0;
    for (int i = 0; i < 50; i++) begin
      error_bits = error_bits + 6'(mismatch[i]);
    end
  end

  logic [5:0] error_step;

  always_ff @(posedge gated_clk) begin
    if (restart || lock_declared || !compare_locked) begin
      error_step <= '0;
    end else begin
      error_step <= error_bits;
    end
  end

  // The counters are kept over a datapath reset and cleared at each new
  // lock and by CLEAR.
  lane_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (6)
  ) u_errors (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .clear (clear || lock_declared),
    .step  (error_step),
    .value (errors)
  );

  lane_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (1)
  ) u_timer (
    .clk   (gated_clk),
    .rst_n (rst_n),
    .clear (clear || lock_declared),
    .step  (locked && !restart),
    .value (timer)
  );

endmodule
