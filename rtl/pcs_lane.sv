// Lane partition: five PCS lanes of one PHY lane, receive and transmit.
module pcs_lane #(
  parameter int FIFO_DEPTH = 12
) (
  // west edge
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [49:0]  rx_data,
  output logic [49:0]  tx_data,
  output logic         tx_clk_out,
  // east edge
  input  logic         core_clk,
  input  logic         tx_clk,
  input  logic         core_rst_n,
  input  logic         tx_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [13:0]  cfg_am_spacing,
  output logic         cfg_ack,
  output logic         cfg_err,
  output logic [31:0]  cfg_rdata,
  output logic         rxq_valid,
  output logic [63:0]  rxq_payload,
  output logic         rxq_header_ok,
  output logic [4:0]   rxq_lane,
  output logic         rxq_marker,
  input  logic         rxq_pop,
  input  logic [65:0]  txq_data,
  input  logic         txq_valid,
  output logic [4:0]   lane_locked,
  output logic         lane_overflow,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // SCAN
  // Chains are stitched in the flow, so scan_out is tied low here. The RTL
  // has no clock gate, and synthesis connects scan_en to the test enable of
  // each gate that it infers.
  assign scan_out = 2'b00;

  logic scan_unused;

  assign scan_unused = ^{scan_en, scan_in};

  // RESETS
  // The core and tx resets arrive synchronized and are registered once more
  // at the east edge. The receive domain has two resets: rx_rst_n alone for
  // its counters, and rx_rst_n or a loopback switch for the datapath.
  logic core_reset_n;
  logic tx_reset_n;
  logic rx_lane_clk;
  logic rx_reset_n;
  logic rx_datapath_reset_n;
  logic datapath_hold;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge tx_clk) begin
    tx_reset_n <= tx_rst_n;
  end

  reset_sync u_rx_reset_sync (
    .clk       (rx_lane_clk),
    .arst_n    (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rx_reset_n)
  );

  // Four stages, so that the words captured while the receive clock mux
  // settles after power-up have left the input and loopback registers
  // before the datapath leaves reset.
  reset_sync #(
    .STAGES (4)
  ) u_rx_datapath_reset_sync (
    .clk       (rx_lane_clk),
    .arst_n    (rx_rst_n & (scan_mode | ~datapath_hold)),
    .scan_mode (scan_mode),
    .rst_n     (rx_datapath_reset_n)
  );

  // RECEIVE CLOCK
  logic rx_select;
  logic tx_select;
  logic rx_force_off;
  logic rx_enabled;
  logic tx_enabled;
  logic rx_enabled_sync;
  logic tx_enabled_sync;
  logic loopback;
  logic loopback_active;

  lane_clock_mux u_clock_mux (
    .rx_clk       (rx_clk),
    .tx_clk       (tx_clk),
    .rx_rst_n     (rx_rst_n),
    .tx_rst_n     (tx_rst_n),
    .rx_force_off (rx_force_off),
    .rx_select    (rx_select),
    .tx_select    (tx_select),
    .scan_mode    (scan_mode),
    .rx_enabled   (rx_enabled),
    .tx_enabled   (tx_enabled),
    .clk_out      (rx_lane_clk)
  );

  lane_loopback_control u_loopback_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .loopback        (loopback),
    .rx_enabled      (rx_enabled_sync),
    .tx_enabled      (tx_enabled_sync),
    .rx_select       (rx_select),
    .tx_select       (tx_select),
    .rx_force_off    (rx_force_off),
    .datapath_hold   (datapath_hold),
    .loopback_active (loopback_active)
  );

  // RECEIVE INPUT
  logic        loopback_select;
  logic [49:0] rx_word;

  sync_bit u_loopback_select_sync (
    .clk      (rx_lane_clk),
    .rst_n    (1'b1),
    .data_in  (tx_select),
    .data_out (loopback_select)
  );

  lane_rx_input u_rx_input (
    .clk             (rx_lane_clk),
    .rx_data         (rx_data),
    .loopback_data   (tx_data),
    .loopback_select (loopback_select),
    .word            (rx_word)
  );

  // RECEIVE SLOTS
  // Word bit i belongs to slot i mod 5.
  logic [13:0]   am_spacing_rx;
  logic          am_spacing_change;
  logic [5*66-1:0] slot_block;
  logic [4:0]    slot_write_valid;
  logic [4:0]    slot_write_marker;
  logic [24:0]   slot_lane;
  logic [4:0]    slot_locked;
  logic [4:0]    bip_error;
  logic [4:0]    header_error;
  logic [4:0]    am_invalid;

  for (genvar s = 0; s < 5; s++) begin : g_slot
    logic [9:0] slot_word;

    for (genvar j = 0; j < 10; j++) begin : g_bit
      assign slot_word[j] = rx_word[5 * j + s];
    end

    lane_rx_slot u_slot (
      .clk          (rx_lane_clk),
      .rst_n        (rx_datapath_reset_n),
      .slot_word    (slot_word),
      .am_spacing        (am_spacing_rx),
      .am_spacing_change (am_spacing_change),
      .block        (slot_block[66*s +: 66]),
      .write_valid  (slot_write_valid[s]),
      .write_marker (slot_write_marker[s]),
      .lane         (slot_lane[5*s +: 5]),
      .locked       (slot_locked[s]),
      .bip_error    (bip_error[s]),
      .header_error (header_error[s]),
      .am_invalid   (am_invalid[s])
    );
  end

  // RECEIVE QUEUE
  logic        entry_valid;
  logic [70:0] entry;
  logic        overrun;
  logic        read;
  logic        read_running;
  logic        read_available;
  logic [70:0] read_entry;
  logic        overflow;

  lane_rx_arbiter u_arbiter (
    .clk          (rx_lane_clk),
    .rst_n        (rx_datapath_reset_n),
    .block        (slot_block),
    .write_valid  (slot_write_valid),
    .write_marker (slot_write_marker),
    .lane         (slot_lane),
    .entry_valid  (entry_valid),
    .entry        (entry),
    .overrun      (overrun)
  );

  lane_fifo #(
    .DEPTH       (FIFO_DEPTH),
    .ENTRY_WIDTH (71)
  ) u_fifo (
    .write_clk      (rx_lane_clk),
    .write_rst_n    (rx_datapath_reset_n),
    .write_valid    (entry_valid),
    .write_entry    (entry),
    .write_overrun  (overrun),
    .read_clk       (core_clk),
    .read_rst_n     (core_reset_n),
    .read           (read),
    .read_running   (read_running),
    .read_available (read_available),
    .read_entry     (read_entry),
    .read_overflow  (overflow)
  );

  lane_queue_head u_queue_head (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .running       (read_running),
    .available     (read_available),
    .entry         (read_entry),
    .read          (read),
    .rxq_pop       (rxq_pop),
    .rxq_valid     (rxq_valid),
    .rxq_payload   (rxq_payload),
    .rxq_header_ok (rxq_header_ok),
    .rxq_lane      (rxq_lane),
    .rxq_marker    (rxq_marker)
  );

  // PRBS CHECKER
  logic        rx_prbs_rx;
  logic        prbs9_rx;
  logic        clear_prbs;
  logic        prbs_locked;
  logic [31:0] prbs_errors;
  logic [47:0] prbs_timer;

  lane_prbs_checker u_prbs_checker (
    .clk            (rx_lane_clk),
    .rst_n          (rx_reset_n),
    .datapath_rst_n (rx_datapath_reset_n),
    .enable         (rx_prbs_rx),
    .prbs9          (prbs9_rx),
    .clear          (clear_prbs),
    .word           (rx_word),
    .locked         (prbs_locked),
    .errors         (prbs_errors),
    .timer          (prbs_timer)
  );

  // RECEIVE REGISTERS
  logic [13:0] am_spacing;
  logic        rx_prbs;
  logic        tx_prbs;
  logic        prbs9;
  logic [3:0]  clear_request;
  logic        snap_request;
  logic [4:0]  snap_address;
  logic        snap_acknowledge;
  logic [31:0] snap_data;
  logic        heartbeat;

  always_ff @(posedge core_clk) begin
    am_spacing <= cfg_am_spacing;
  end

  lane_rx_registers u_rx_registers (
    .clk               (rx_lane_clk),
    .rst_n             (rx_reset_n),
    .bip_error         (bip_error),
    .header_error      (header_error),
    .am_invalid        (am_invalid),
    .lane_map          (slot_lane),
    .prbs_errors       (prbs_errors),
    .prbs_timer        (prbs_timer),
    .am_spacing        (am_spacing),
    .rx_prbs           (rx_prbs),
    .prbs9             (prbs9),
    .clear_request     (clear_request),
    .snap_request      (snap_request),
    .snap_address      (snap_address),
    .snap_acknowledge  (snap_acknowledge),
    .snap_data         (snap_data),
    .heartbeat         (heartbeat),
    .am_spacing_rx     (am_spacing_rx),
    .am_spacing_change (am_spacing_change),
    .rx_prbs_rx        (rx_prbs_rx),
    .prbs9_rx          (prbs9_rx),
    .clear_prbs        (clear_prbs)
  );

  // CORE REGISTERS AND STATUS
  logic [4:0] locked;
  logic       prbs_lock;
  logic       rx_pin_reset;
  logic       rx_domain_reset;
  logic       inject_request;
  logic       inject_done;

  lane_core_status u_core_status (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .slot_locked     (slot_locked),
    .prbs_locked     (prbs_locked),
    .heartbeat       (heartbeat),
    .rx_rst_n        (rx_rst_n),
    .scan_mode       (scan_mode),
    .rx_reset_n      (rx_reset_n),
    .rx_enabled      (rx_enabled),
    .tx_enabled      (tx_enabled),
    .overflow        (overflow),
    .locked          (locked),
    .prbs_lock       (prbs_lock),
    .rx_pin_reset    (rx_pin_reset),
    .rx_domain_reset (rx_domain_reset),
    .rx_enabled_sync (rx_enabled_sync),
    .tx_enabled_sync (tx_enabled_sync),
    .lane_locked     (lane_locked),
    .lane_overflow   (lane_overflow)
  );

  lane_config u_config (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .cfg_req          (cfg_req),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack          (cfg_ack),
    .cfg_err          (cfg_err),
    .cfg_rdata        (cfg_rdata),
    .locked           (locked),
    .loopback_active  (loopback_active),
    .rx_pin_reset     (rx_pin_reset),
    .rx_domain_reset  (rx_domain_reset),
    .prbs_lock        (prbs_lock),
    .overflow         (overflow),
    .loopback         (loopback),
    .tx_prbs          (tx_prbs),
    .prbs9            (prbs9),
    .rx_prbs          (rx_prbs),
    .inject_request   (inject_request),
    .inject_done      (inject_done),
    .clear_request    (clear_request),
    .snap_request     (snap_request),
    .snap_address     (snap_address),
    .snap_acknowledge (snap_acknowledge),
    .snap_data        (snap_data)
  );

  // TRANSMIT
  lane_transmit u_transmit (
    .clk            (tx_clk),
    .rst_n          (tx_reset_n),
    .txq_data       (txq_data),
    .txq_valid      (txq_valid),
    .prbs_enable    (tx_prbs),
    .prbs9          (prbs9),
    .inject_request (inject_request),
    .inject_done    (inject_done),
    .tx_data        (tx_data)
  );

  clock_invert u_tx_clk_out (
    .clk_in  (tx_clk),
    .clk_out (tx_clk_out)
  );

endmodule
