// Glitch-free receive clock selection between rx_clk and tx_clk.
module lane_clock_mux (
  input  logic rx_clk,
  input  logic tx_clk,
  input  logic rx_rst_n,       // raw PHY reset, clears the rx side at once
  input  logic tx_rst_n,       // tx domain reset, from the pin
  input  logic rx_force_off,   // from a core register, clears the rx side at once
  input  logic rx_select,      // from a core register
  input  logic tx_select,      // from a core register
  input  logic scan_mode,
  output logic rx_enabled,
  output logic tx_enabled,
  output logic clk_out
);

  // Every flop here stays out of scan. The rx side keeps an asynchronous
  // clear so that it can be switched off while rx_clk is stopped. The
  // sequencer forces it only after the rx side has had time to let go on
  // its own, so a running rx_clk is not cut short.
  logic rx_clear_n;

  assign rx_clear_n = rx_rst_n & (scan_mode | ~rx_force_off);

  // RX SIDE
  logic rx_select_meta;
  logic rx_select_sync;
  logic tx_enabled_meta;
  logic tx_enabled_sync;

  always_ff @(posedge rx_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      rx_select_meta  <= 1'b0;
      rx_select_sync  <= 1'b0;
      tx_enabled_meta <= 1'b0;
      tx_enabled_sync <= 1'b0;
    end else begin
      rx_select_meta  <= rx_select;
      rx_select_sync  <= rx_select_meta;
      tx_enabled_meta <= tx_enabled;
      tx_enabled_sync <= tx_enabled_meta;
    end
  end

  always_ff @(negedge rx_clk or negedge rx_clear_n) begin
    if (!rx_clear_n) begin
      rx_enabled <= 1'b0;
    end else begin
      rx_enabled <= rx_select_sync & ~tx_enabled_sync;
    end
  end

  // TX SIDE
  // The enable flop has no asynchronous clear, because a tx reset arrives
  // while tx_clk is high and would cut a pulse short. It follows the
  // cleared synchronizer at the next falling edge instead.
  logic tx_clear_n;
  logic tx_select_meta;
  logic tx_select_sync;
  logic rx_enabled_meta;
  logic rx_enabled_sync;

  always_ff @(posedge tx_clk) begin
    tx_clear_n <= tx_rst_n;
  end

  always_ff @(posedge tx_clk or negedge tx_clear_n) begin
    if (!tx_clear_n) begin
      tx_select_meta  <= 1'b0;
      tx_select_sync  <= 1'b0;
      rx_enabled_meta <= 1'b0;
      rx_enabled_sync <= 1'b0;
    end else begin
      tx_select_meta  <= tx_select;
      tx_select_sync  <= tx_select_meta;
      rx_enabled_meta <= rx_enabled;
      rx_enabled_sync <= rx_enabled_meta;
    end
  end

  always_ff @(negedge tx_clk) begin
    tx_enabled <= tx_select_sync & ~rx_enabled_sync;
  end

  // CLOCK GATING AND TEST MUX
  logic selected_clk;

  assign selected_clk = (rx_clk & rx_enabled) | (tx_clk & tx_enabled);

  clock_mux_scan u_scan_mux (
    .func_clk  (selected_clk),
    .scan_clk  (tx_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_out)
  );

endmodule
