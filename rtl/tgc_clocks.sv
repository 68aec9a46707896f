// Clock roots, transmit clock divider and core reset pipe of the top.

// A test build gives the reset pipe registers a clock-to-output delay in ns
// with +define+TGC_CLOCK_TO_Q=<ns>, so that a tx_clk register takes their
// old value at an edge that tx_clk shares with core_clk, as in the layout.
// Without it they switch in the edge's time step, where tx_clk, a delta
// behind core_clk, already sees the new value.
`ifdef TGC_CLOCK_TO_Q
`define TGC_DELAY #(`TGC_CLOCK_TO_Q)
`else
`define TGC_DELAY
`endif

module tgc_clocks (
  input  logic core_clk,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic core_clk_root,
  output logic hclk_root,
  output logic tx_clk,
  output logic core_rst_n,
  output logic tx_rst_n,
  output logic tx_mid
);

  // CLOCK ROOTS
  clock_mux_scan u_core_clk_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clk_root)
  );

  clock_mux_scan u_hclk_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_root)
  );

  // CORE RESET
  logic       core_reset_sync_n;
  logic [1:0] core_reset_pipe;

  reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_reset_sync_n)
  );

  always_ff @(posedge core_clk_root) begin
    core_reset_pipe[0] <= `TGC_DELAY core_reset_sync_n;
    core_reset_pipe[1] <= `TGC_DELAY core_reset_pipe[0];
  end

  assign core_rst_n = core_reset_pipe[1];

  // TX CLOCK DIVIDER
  // The divider keeps running in reset so that the tx_clk domain sees its
  // reset. It is set high in the one cycle in which the synchronized reset
  // has released and the pipe has not, so tx_clk is high in the cycle before
  // core_rst_n releases and core_rst_n always releases on a mid edge. If the
  // divider was already high, that tx_clk cycle is one core cycle longer.
  logic phase_align;
  logic tx_divider;

  assign phase_align = core_reset_sync_n & ~core_reset_pipe[0];

  always_ff @(posedge core_clk_root) begin
    if (phase_align) begin
      tx_divider <= 1'b1;
    end else begin
      tx_divider <= ~tx_divider;
    end
  end

  // The scan mux is the gate after the divider register that carries the
  // tx_clk generated clock.
  clock_mux_scan u_tx_clk_mux (
    .func_clk  (tx_divider),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (tx_clk)
  );

  // MID EDGE MARKER
  // A copy of the divider keeps the clock net free of data loads. tx_mid is
  // high in the core cycle that ends on a core edge between two tx_clk
  // rising edges.
  always_ff @(posedge core_clk_root) begin
    if (phase_align) begin
      tx_mid <= 1'b1;
    end else begin
      tx_mid <= ~tx_mid;
    end
  end

  // TX RESET
  // The tx_clk register takes the last two stages of the pipe, which are
  // low together, or one after the other, for at least three core cycles
  // after any core reset, however short. tx_clk rises at least once in
  // them, so every core reset reaches the tx_clk domain, and the release
  // still comes one core cycle after that of core_rst_n.
  always_ff @(posedge tx_clk) begin
    tx_rst_n <= core_reset_pipe[0] & core_reset_pipe[1];
  end

endmodule

`undef TGC_DELAY
