// Receive-domain counters, static settings and the snapshot side of register reads.
module lane_rx_registers (
  input  logic          clk,                // rx_lane_clk
  input  logic          rst_n,              // receive domain reset (rx_rst_n only)
  // events from the slots, one cycle each
  input  logic [4:0]    bip_error,
  input  logic [4:0]    header_error,
  input  logic [4:0]    am_invalid,
  input  logic [24:0]   lane_map,           // slot s at 5s
  input  logic [31:0]   prbs_errors,
  input  logic [47:0]   prbs_timer,
  // from the core domain
  input  logic [13:0]   am_spacing,         // static
  input  logic          rx_prbs,            // static
  input  logic          prbs9,              // static
  input  logic [3:0]    clear_request,      // toggles for BIP, SH, AM_INVALID, PRBS
  input  logic          snap_request,       // toggle
  input  logic [4:0]    snap_address,       // held from before the toggle
  // to the core domain
  output logic          snap_acknowledge,   // toggle, follows snap_request
  output logic [31:0]   snap_data,          // held from before the acknowledge
  output logic          heartbeat,
  // receive settings
  output logic [13:0]   am_spacing_rx,
  output logic          am_spacing_change,  // with the first cycle of a new value
  output logic          rx_prbs_rx,
  output logic          prbs9_rx,
  output logic          clear_prbs
);

  // STATIC SETTINGS
  // AM_SPACING changes only by a register write or a core reset. The marker
  // locks then start again, without counting the markers that the old
  // spacing misplaces, so a plain register copy is enough. The
  // change flag is high in the first cycle of the new value, so a marker
  // lock never decides a block on the new value before it restarts.
  logic [13:0] am_spacing_meta;
  logic [13:0] am_spacing_sync;

  always_ff @(posedge clk) begin
    am_spacing_meta <= am_spacing;
    am_spacing_sync <= am_spacing_meta;
    am_spacing_rx   <= am_spacing_sync;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      am_spacing_change <= 1'b0;
    end else begin
      am_spacing_change <= (am_spacing_sync != am_spacing_rx);
    end
  end

  sync_bit u_rx_prbs_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rx_prbs),
    .data_out (rx_prbs_rx)
  );

  sync_bit u_prbs9_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (prbs9),
    .data_out (prbs9_rx)
  );

  // CLOCK ACTIVITY
  logic [1:0] heartbeat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heartbeat_count <= '0;
    end else begin
      heartbeat_count <= heartbeat_count + 1'b1;
    end
  end

  assign heartbeat = heartbeat_count[1];

  // CLEARS
  logic [3:0] clear_sync;
  logic [3:0] clear_seen;
  logic [3:0] clear_pulse;

  for (genvar c = 0; c < 4; c++) begin : g_clear_sync
    sync_bit u_clear_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (clear_request[c]),
      .data_out (clear_sync[c])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen  <= '0;
      clear_pulse <= '0;
    end else begin
      clear_seen  <= clear_sync;
      clear_pulse <= clear_sync ^ clear_seen;
    end
  end

  assign clear_prbs = clear_pulse[3];

  // COUNTERS
  logic [15:0] bip_count    [5];
  logic [15:0] header_count [5];
  logic [15:0] am_count     [5];

  for (genvar s = 0; s < 5; s++) begin : g_slot
    lane_counter u_bip_count (
      .clk    (clk),
      .enable (1'b1),
      .rst_n  (rst_n),
      .clear  (clear_pulse[0]),
      .step   (bip_error[s]),
      .value  (bip_count[s])
    );

    lane_counter u_header_count (
      .clk    (clk),
      .enable (1'b1),
      .rst_n  (rst_n),
      .clear  (clear_pulse[1]),
      .step   (header_error[s]),
      .value  (header_count[s])
    );

    lane_counter u_am_count (
      .clk    (clk),
      .enable (1'b1),
      .rst_n  (rst_n),
      .clear  (clear_pulse[2]),
      .step   (am_invalid[s]),
      .value  (am_count[s])
    );
  end

  // SNAPSHOT
  // A request is served in the cycle after it is seen, and the acknowledge
  // toggles with the capture. The core side takes the data two synchronizer
  // stages later. A clear that is seen but has not yet acted reads as 0,
  // and a capture in the cycle of an increment holds the value before it.
  logic        request_sync;
  logic        request_seen;
  logic        request_new;
  logic [3:0]  clear_pending;
  logic        pending_bip;
  logic        pending_header;
  logic        pending_am;
  logic        pending_prbs;
  logic [31:0] selected;
  logic [47:0] timer_hold;
  logic [31:0] timer_low;
  logic [31:0] timer_high;

  assign timer_low     = timer_hold[31:0];
  assign timer_high    = {16'd0, timer_hold[47:32]};
  assign request_new   = request_sync ^ request_seen;
  assign clear_pending = (clear_sync ^ clear_seen) | clear_pulse;
  assign pending_bip    = clear_pending[0];
  assign pending_header = clear_pending[1];
  assign pending_am     = clear_pending[2];
  assign pending_prbs   = clear_pending[3];

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snap_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen     <= 1'b0;
      snap_acknowledge <= 1'b0;
    end else begin
      request_seen     <= request_sync;
      if (request_new) begin
        snap_acknowledge <= request_sync;
      end
    end
  end

  always_comb begin
    selected = '0;
    case (snap_address)
      5'd2: begin
        selected = {7'd0, lane_map};
      end
      5'd4: begin
        selected = pending_prbs ? '0 : prbs_errors;
      end
      5'd5: begin
        selected = timer_low;
      end
      5'd6: begin
        selected = timer_high;
      end
      default: begin
        selected = '0;
      end
    endcase
    for (int s = 0; s < 5; s++) begin
      if (snap_address == 5'(8 + s)) begin
        selected = pending_bip ? '0 : {16'd0, bip_count[s]};
      end
      if (snap_address == 5'(13 + s)) begin
        selected = pending_header ? '0 : {16'd0, header_count[s]};
      end
      if (snap_address == 5'(18 + s)) begin
        selected = pending_am ? '0 : {16'd0, am_count[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_data  <= '0;
      timer_hold <= '0;
    end else if (request_new) begin
      snap_data <= selected;
      if (snap_address == 5'd4) begin
        timer_hold <= pending_prbs ? '0 : prbs_timer;
      end
    end
  end

endmodule
