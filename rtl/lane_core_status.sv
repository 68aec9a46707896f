// Receive and clock-mux status brought into the core domain, and the status pins.
module lane_core_status (
  input  logic       clk,               // core_clk
  input  logic       rst_n,
  input  logic [4:0] slot_locked,       // receive domain
  input  logic       prbs_locked,       // receive domain
  input  logic       heartbeat,         // receive domain, toggles every two cycles
  input  logic       rx_rst_n,          // receive reset pin
  input  logic       scan_mode,
  input  logic       rx_reset_n,        // receive domain reset, asserted at once
  input  logic       rx_enabled,        // clock mux status
  input  logic       tx_enabled,
  input  logic       overflow,          // core, one cycle per FIFO overflow
  output logic [4:0] locked,            // core
  output logic       prbs_lock,
  output logic       rx_pin_reset,      // rx_rst_n is asserted
  output logic       rx_domain_reset,   // the receive domain is in reset
  output logic       rx_enabled_sync,
  output logic       tx_enabled_sync,
  output logic [4:0] lane_locked,       // pins
  output logic       lane_overflow
);

  logic [4:0] slot_locked_sync;
  logic       prbs_lock_sync;
  logic       heartbeat_sync;
  logic       heartbeat_seen;
  logic       rx_reset_sync_n;
  logic       rx_pin_sync_n;

  for (genvar s = 0; s < 5; s++) begin : g_locked_sync
    sync_bit u_locked_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (slot_locked[s]),
      .data_out (slot_locked_sync[s])
    );
  end

  sync_bit u_prbs_lock_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (prbs_locked),
    .data_out (prbs_lock_sync)
  );

  sync_bit u_heartbeat_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (heartbeat),
    .data_out (heartbeat_sync)
  );

  // This copy is not cleared by the core reset either, so that it shows the
  // receive domain's reset during and after rst_n as it is.
  sync_bit u_rx_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (rx_reset_n),
    .data_out (rx_reset_sync_n)
  );

  // The raw rx_rst_n enters the core domain through a reset synchronizer,
  // as a reset does, and is used as status.
  reset_sync u_rx_pin_sync (
    .clk       (clk),
    .arst_n    (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_pin_sync_n)
  );

  sync_bit u_rx_enabled_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (rx_enabled),
    .data_out (rx_enabled_sync)
  );

  // This copy is not cleared by the core reset, so that the loopback
  // sequencer sees the mux during its own reset.
  sync_bit u_tx_enabled_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (tx_enabled),
    .data_out (tx_enabled_sync)
  );

  assign rx_pin_reset    = !rx_pin_sync_n;
  assign rx_domain_reset = !rx_reset_sync_n;

  // RECEIVE CLOCK ACTIVITY
  // A lane whose receive clock has stopped keeps its lock flags, so it is
  // reported unlocked once the heartbeat has not moved for 64 core cycles
  // (16 expected changes). While rx_rst_n is asserted the mux stops the
  // receive clock too, so the reset is applied here at once.
  logic [5:0] idle_count;
  logic       clock_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      heartbeat_seen <= 1'b0;
      idle_count     <= '0;
    end else begin
      heartbeat_seen <= heartbeat_sync;
      if (heartbeat_sync != heartbeat_seen) begin
        idle_count <= '0;
      end else if (!clock_lost) begin
        idle_count <= idle_count + 1'b1;
      end
    end
  end

  assign clock_lost = (idle_count == 6'd63);
  assign locked     = (clock_lost || rx_domain_reset) ? 5'd0 : slot_locked_sync;
  assign prbs_lock  = prbs_lock_sync && !clock_lost && !rx_domain_reset;

  // STATUS PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_locked   <= '0;
      lane_overflow <= 1'b0;
    end else begin
      lane_locked   <= locked;
      lane_overflow <= overflow;
    end
  end

endmodule
