// Transmit path: block capture, five gearboxes, interleave, PRBS and the pin register.
module lane_transmit (
  input  logic        clk,              // tx_clk
  input  logic        rst_n,            // tx domain reset, from a register
  input  logic [65:0] txq_data,         // from the pins
  input  logic        txq_valid,
  input  logic        prbs_enable,      // core register LANE_CTRL.TX_PRBS
  input  logic        prbs9,            // core register LANE_CTRL.PRBS9
  input  logic        inject_request,   // core toggle, one per PRBS_INJECT write
  output logic        inject_done,      // toggle, follows inject_request once applied
  output logic [49:0] tx_data
);

  // BLOCK CAPTURE
  // The top launches on the core edge midway between tx_clk edges, so the
  // capture has one core period.
  logic [65:0] block;
  logic        block_valid;
  logic [2:0]  slot;

  always_ff @(posedge clk) begin
    block <= txq_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= txq_valid;
    end
  end

  // Blocks are numbered by counting txq_valid from reset, modulo 5.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (block_valid) begin
      slot <= (slot == 3'd4) ? 3'd0 : slot + 1'b1;
    end
  end

  // GEARBOXES
  logic [9:0]  slot_word [5];
  logic [49:0] interleaved;

  for (genvar s = 0; s < 5; s++) begin : g_slot
    lane_tx_gearbox u_gearbox (
      .clk       (clk),
      .rst_n     (rst_n),
      .load      (block_valid && (slot == 3'(s))),
      .block     (block),
      .slot_word (slot_word[s])
    );

    for (genvar j = 0; j < 10; j++) begin : g_bit
      assign interleaved[5 * j + s] = slot_word[s][j];
    end
  end

  // PRBS CONTROL
  logic prbs_enable_sync;
  logic prbs9_sync;
  logic inject_request_sync;
  logic inject;

  sync_bit u_prbs_enable_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (prbs_enable),
    .data_out (prbs_enable_sync)
  );

  sync_bit u_prbs9_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (prbs9),
    .data_out (prbs9_sync)
  );

  sync_bit u_inject_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (inject_request),
    .data_out (inject_request_sync)
  );

  assign inject = inject_request_sync ^ inject_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_request_sync;
    end
  end

  // PRBS GENERATOR
  // It runs only while the pattern is sent, and during reset.
  logic [49:0] prbs_word;

  lane_prbs_generator u_prbs_generator (
    .clk    (clk),
    .enable (prbs_enable_sync || !rst_n),
    .rst_n  (rst_n),
    .prbs9  (prbs9_sync),
    .inject (inject),
    .word   (prbs_word)
  );

  // PIN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_data <= '0;
    end else begin
      tx_data <= prbs_enable_sync ? prbs_word : interleaved;
    end
  end

endmodule
