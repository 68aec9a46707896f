// Datapath of one port, from the transmit generator to the receive checker.
module pcs_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_mid,
  input  logic [47:0]  cycle_count,
  output logic [13:0]  am_spacing,
  input  logic [3:0]   rxq_valid,
  input  logic [255:0] rxq_payload,
  input  logic [3:0]   rxq_header_ok,
  input  logic [19:0]  rxq_lane,
  input  logic [3:0]   rxq_marker,
  output logic [3:0]   rxq_pop,
  output logic [263:0] txq_data,
  output logic [3:0]   txq_valid,
  input  logic [19:0]  lane_locked,
  input  logic [3:0]   lane_overflow,
  input  logic         preg_req,
  input  logic         preg_write,
  input  logic [4:0]   preg_addr,
  input  logic [31:0]  preg_wdata,
  output logic         preg_ack,
  output logic         preg_err,
  output logic [31:0]  preg_rdata
);

  // REGISTERS
  logic        check_enable;
  logic        realign;
  logic        clear_check;
  logic        inject_busy;
  logic [1:0]  inject_kind;
  logic [4:0]  inject_lane;
  logic [5:0]  inject_bit;
  logic        inject_applied;
  logic        aligned;
  logic [4:0]  slot_step;
  logic        marker_slot;
  logic        alignment_done;
  logic        alignment_lost;
  logic        skew_error;
  logic [47:0] checked_count;
  logic [31:0] errored_count;
  logic [31:0] bit_error_count;

  port_registers u_registers (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .preg_req        (preg_req),
    .preg_write      (preg_write),
    .preg_addr       (preg_addr),
    .preg_wdata      (preg_wdata),
    .preg_ack        (preg_ack),
    .preg_err        (preg_err),
    .preg_rdata      (preg_rdata),
    .cycle_count     (cycle_count),
    .check_enable    (check_enable),
    .realign         (realign),
    .am_spacing      (am_spacing),
    .clear_check     (clear_check),
    .inject_busy     (inject_busy),
    .inject_kind     (inject_kind),
    .inject_lane     (inject_lane),
    .inject_bit      (inject_bit),
    .inject_applied  (inject_applied),
    .aligned         (aligned),
    .lane_locked     (lane_locked),
    .lane_overflow   (lane_overflow),
    .slot_step       (slot_step),
    .marker_slot     (marker_slot),
    .alignment_done  (alignment_done),
    .alignment_lost  (alignment_lost),
    .skew_error      (skew_error),
    .checked_count   (checked_count),
    .errored_count   (errored_count),
    .bit_error_count (bit_error_count)
  );

  // TRANSMIT
  port_generator u_generator (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tx_mid         (tx_mid),
    .am_spacing     (am_spacing),
    .inject_busy    (inject_busy),
    .inject_kind    (inject_kind),
    .inject_lane    (inject_lane),
    .inject_bit     (inject_bit),
    .inject_applied (inject_applied),
    .txq_data       (txq_data),
    .txq_valid      (txq_valid)
  );

  // RECEIVE
  logic [3:0]   bank_valid;
  logic [11:0]  bank_group;
  logic [3:0]   bank_marker;
  logic [3:0]   bank_header_ok;
  logic [255:0] bank_payload;

  port_crossbar u_crossbar (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rxq_valid      (rxq_valid),
    .rxq_payload    (rxq_payload),
    .rxq_header_ok  (rxq_header_ok),
    .rxq_lane       (rxq_lane),
    .rxq_marker     (rxq_marker),
    .rxq_pop        (rxq_pop),
    .bank_valid     (bank_valid),
    .bank_group     (bank_group),
    .bank_marker    (bank_marker),
    .bank_header_ok (bank_header_ok),
    .bank_payload   (bank_payload)
  );

  logic         read_valid;
  logic         read_first;
  logic [127:0] read_payload;
  logic [1:0]   read_header_ok;

  port_deskew u_deskew (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .bank_valid     (bank_valid),
    .bank_group     (bank_group),
    .bank_marker    (bank_marker),
    .bank_header_ok (bank_header_ok),
    .bank_payload   (bank_payload),
    .lane_locked    (lane_locked),
    .lane_overflow  (lane_overflow),
    .realign        (realign),
    .read_valid     (read_valid),
    .read_first     (read_first),
    .read_payload   (read_payload),
    .read_header_ok (read_header_ok),
    .aligned        (aligned),
    .slot_step      (slot_step),
    .marker_slot    (marker_slot),
    .alignment_done (alignment_done),
    .alignment_lost (alignment_lost),
    .skew_error     (skew_error)
  );

  logic [1:0]   checked;
  logic [1:0]   header_bad;
  logic [127:0] difference;

  port_descrambler u_descrambler (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .in_valid     (read_valid),
    .in_first     (read_first),
    .in_payload   (read_payload),
    .in_header_ok (read_header_ok),
    .checked      (checked),
    .header_bad   (header_bad),
    .difference   (difference)
  );

  port_checker u_checker (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .check_enable    (check_enable),
    .clear           (clear_check),
    .checked         (checked),
    .header_bad      (header_bad),
    .difference      (difference),
    .checked_count   (checked_count),
    .errored_count   (errored_count),
    .bit_error_count (bit_error_count)
  );

endmodule
