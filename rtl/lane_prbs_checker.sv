// Free-running PRBS31 or PRBS9 checker with a 32-bit error counter and a 48-bit timer.
module lane_prbs_checker (
  input  logic        clk,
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

  // A seed is the newest bits of one word. An all-zero seed is the lock-up
  // state, so it is dropped and the next word seeds again, and a lane stuck
  // at 0 never locks. After a seed every word is compared with the
  // prediction, a mismatch starts a new seed, and 64 clean words declare
  // lock. From then on the state runs free and every mismatching bit counts
  // once.
  logic        restart;
  logic        enable_previous;
  logic        prbs9_previous;
  logic        active;
  logic [30:0] state;
  logic [30:0] state_next;
  logic [30:0] seed;
  logic [49:0] predicted;
  logic        state_zero_unused;

  // A change of polynomial also restarts acquisition.
  assign restart = !datapath_rst_n || !enable || clear || (prbs9 != prbs9_previous);

  // ACTIVITY
  // The checker runs while it is enabled, for one cycle after, so that the
  // restart takes effect, and for resets and clears. Resets and clears act
  // only while it runs, so synthesis can gate every register below.
  always_ff @(posedge clk) begin
    enable_previous <= enable;
    prbs9_previous  <= prbs9;
  end

  assign active = enable || enable_previous || clear || !rst_n || !datapath_rst_n;

  lane_prbs_step u_step (
    .prbs9      (prbs9),
    .state      (state),
    .word       (predicted),
    .state_next (state_next),
    .state_zero (state_zero_unused)
  );

  assign seed = prbs9 ? {word[49:41], 22'd0} : word[49:19];

  // ACQUISITION
  logic [49:0] mismatch_now;
  logic        wrong;
  logic        seeded;
  logic [5:0]  clean_words;
  logic        lock_declared;

  assign mismatch_now  = word ^ predicted;
  assign wrong         = (mismatch_now != '0);
  assign lock_declared = !locked && seeded && !wrong && (clean_words == 6'd63);

  always_ff @(posedge clk) begin
    if (active) begin
      if (!locked && !seeded) begin
        state <= seed;
      end else begin
        state <= state_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (restart) begin
        seeded      <= 1'b0;
        clean_words <= '0;
        locked      <= 1'b0;
      end else if (!locked) begin
        if (!seeded) begin
          seeded      <= (seed != '0);
          clean_words <= '0;
        end else if (wrong) begin
          seeded <= 1'b0;
        end else begin
          clean_words <= clean_words + 1'b1;
          locked      <= lock_declared;
        end
      end
    end
  end

  // ERROR COUNT
  // The mismatches of locked words are registered, then counted.
  logic [49:0] mismatch;
  logic [5:0]  error_bits;
  logic [5:0]  error_step;

  always_ff @(posedge clk) begin
    if (active) begin
      if (restart || !locked) begin
        mismatch <= '0;
      end else begin
        mismatch <= mismatch_now;
      end
    end
  end

  always_comb begin
    error_bits = '0;
    for (int i = 0; i < 50; i++) begin
      error_bits = error_bits + 6'(mismatch[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (active) begin
      if (restart) begin
        error_step <= '0;
      end else begin
        error_step <= error_bits;
      end
    end
  end

  // The counters are kept over a datapath reset and cleared at each new
  // lock and by CLEAR.
  lane_counter #(
    .WIDTH      (32),
    .STEP_WIDTH (6)
  ) u_errors (
    .clk    (clk),
    .enable (active),
    .rst_n  (rst_n),
    .clear  (clear || lock_declared),
    .step   (error_step),
    .value  (errors)
  );

  lane_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (1)
  ) u_timer (
    .clk    (clk),
    .enable (active),
    .rst_n  (rst_n),
    .clear  (clear || lock_declared),
    .step   (locked && !restart),
    .value  (timer)
  );

endmodule
