// Port registers behind the preg bus, with the alignment counters and the snapshot.
module port_registers (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         preg_req,
  input  logic         preg_write,
  input  logic [4:0]   preg_addr,
  input  logic [31:0]  preg_wdata,
  output logic         preg_ack,
  output logic         preg_err,
  output logic [31:0]  preg_rdata,
  input  logic [47:0]  cycle_count,
  output logic         check_enable,
  output logic         realign,
  output logic [13:0]  am_spacing,
  output logic         clear_check,
  output logic         inject_busy,
  output logic [1:0]   inject_kind,
  output logic [4:0]   inject_lane,
  output logic [5:0]   inject_bit,
  input  logic         inject_applied,
  input  logic         aligned,
  input  logic [19:0]  lane_locked,
  input  logic [3:0]   lane_overflow,
  input  logic [4:0]   slot_step,
  input  logic         marker_slot,
  input  logic         alignment_done,
  input  logic         alignment_lost,
  input  logic         skew_error,
  input  logic [47:0]  checked_count,
  input  logic [31:0]  errored_count,
  input  logic [31:0]  bit_error_count
);

  // WORD ADDRESSES
  localparam logic [4:0] PORT_CTRL = 5'd0;
  localparam logic [4:0] AM_SPACING = 5'd1;
  localparam logic [4:0] PORT_STATUS = 5'd2;
  localparam logic [4:0] INJECT = 5'd3;
  localparam logic [4:0] CHECKED_LO = 5'd4;
  localparam logic [4:0] CHECKED_HI = 5'd5;
  localparam logic [4:0] ERRORED = 5'd6;
  localparam logic [4:0] BIT_ERRORS = 5'd7;
  localparam logic [4:0] SLOTS_LO = 5'd8;
  localparam logic [4:0] SLOTS_HI = 5'd9;
  localparam logic [4:0] ALIGNMENTS = 5'd10;
  localparam logic [4:0] LANE_LOSSES = 5'd11;
  localparam logic [4:0] SNAP_CTRL = 5'd12;
  localparam logic [4:0] SNAP_SLOTS_LO = 5'd13;
  localparam logic [4:0] SNAP_SLOTS_HI = 5'd14;
  localparam logic [4:0] SNAP_CYCLE_LO = 5'd15;
  localparam logic [4:0] SNAP_CYCLE_HI = 5'd16;
  localparam logic [4:0] CLEAR = 5'd17;

  logic known;
  logic write;
  logic read;

  logic unused_write_bits;

  assign known = (preg_addr <= CLEAR);
  assign unused_write_bits = ^{preg_wdata[30:18], preg_wdata[15:14]};
  assign write = preg_req & preg_write & known;
  assign read = preg_req & ~preg_write & known;

  // CONTROL
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      check_enable <= 1'b1;
      am_spacing <= 14'h3fff;
      realign <= 1'b0;
      clear_check <= 1'b0;
    end else begin
      realign <= write & (preg_addr == PORT_CTRL) & preg_wdata[8];
      clear_check <= write & (preg_addr == CLEAR) & preg_wdata[0];
      if (write && (preg_addr == PORT_CTRL)) begin
        check_enable <= preg_wdata[0];
      end
      if (write && (preg_addr == AM_SPACING)) begin
        am_spacing <= preg_wdata[13:0];
      end
    end
  end

  // INJECTION REQUEST
  // While BUSY the request is held as it is. A write with GO is then
  // dropped, and a write without GO changes nothing. Kind 3 and lanes above 19 are
  // dropped too.
  logic inject_write;
  logic inject_go;
  logic inject_usable;
  logic inject_dropped;

  assign inject_write = write & (preg_addr == INJECT);
  assign inject_go = inject_write & preg_wdata[31];
  assign inject_usable = (preg_wdata[17:16] != 2'd3) & (preg_wdata[12:8] < 5'd20);
  assign inject_dropped = inject_go & (inject_busy | ~inject_usable);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      inject_busy <= 1'b0;
      inject_kind <= '0;
      inject_lane <= '0;
      inject_bit <= '0;
    end else if (inject_busy) begin
      if (inject_applied) begin
        inject_busy <= 1'b0;
      end
    end else if (inject_write) begin
      inject_bit <= preg_wdata[5:0];
      inject_lane <= preg_wdata[12:8];
      inject_kind <= preg_wdata[17:16];
      inject_busy <= inject_go & inject_usable;
    end
  end

  // STATUS
  // A sticky bit set and cleared in the same cycle stays set.
  logic lanes_locked;
  logic skew_sticky;
  logic dropped_sticky;
  logic overflow_sticky;
  logic status_write;

  assign status_write = write & (preg_addr == PORT_STATUS);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lanes_locked <= 1'b0;
      skew_sticky <= 1'b0;
      dropped_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
    end else begin
      lanes_locked <= &lane_locked;
      skew_sticky <= skew_error | (skew_sticky & ~(status_write & preg_wdata[8]));
      dropped_sticky <= inject_dropped | (dropped_sticky & ~(status_write & preg_wdata[9]));
      overflow_sticky <= (|lane_overflow) | (overflow_sticky & ~(status_write & preg_wdata[10]));
    end
  end

  // ALIGNMENT COUNTERS
  logic        clear_alignment;
  logic [47:0] slots;
  logic [15:0] alignments;
  logic [15:0] lane_losses;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_alignment <= 1'b0;
    end else begin
      clear_alignment <= write & (preg_addr == CLEAR) & preg_wdata[1];
    end
  end

  port_counter #(
    .WIDTH      (48),
    .STEP_WIDTH (5)
  ) u_slots (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear_check),
    .step       (slot_step),
    .count      (slots)
  );

  port_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_alignments (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear_alignment),
    .step       (alignment_done),
    .count      (alignments)
  );

  port_counter #(
    .WIDTH      (16),
    .STEP_WIDTH (1)
  ) u_lane_losses (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .clear      (clear_alignment),
    .step       (alignment_lost),
    .count      (lane_losses)
  );

  // SNAPSHOT
  // The capture takes SLOTS before the marker slot's own step is added.
  logic        snap_armed;
  logic        snap_taken;
  logic [47:0] snap_slots;
  logic [47:0] snap_cycle;
  logic        snap_arm;
  logic        snap_capture;

  assign snap_arm = write & (preg_addr == SNAP_CTRL) & preg_wdata[0];
  assign snap_capture = marker_slot & snap_armed;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_armed <= 1'b0;
      snap_taken <= 1'b0;
      snap_slots <= '0;
      snap_cycle <= '0;
    end else begin
      if (snap_arm) begin
        snap_armed <= 1'b1;
        snap_taken <= 1'b0;
      end else if (snap_capture) begin
        snap_armed <= 1'b0;
        snap_taken <= 1'b1;
      end
      if (snap_capture) begin
        snap_slots <= slots;
        snap_cycle <= cycle_count;
      end
    end
  end

  // HELD HIGH HALVES
  logic [15:0] checked_high;
  logic [15:0] slots_high;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checked_high <= '0;
      slots_high <= '0;
    end else begin
      if (read && (preg_addr == CHECKED_LO)) begin
        checked_high <= checked_count[47:32];
      end
      if (read && (preg_addr == SLOTS_LO)) begin
        slots_high <= slots[47:32];
      end
    end
  end

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (preg_addr)
      PORT_CTRL: read_data[0] = check_enable;
      AM_SPACING: read_data[13:0] = am_spacing;
      PORT_STATUS: read_data = {21'd0, overflow_sticky, dropped_sticky, skew_sticky, 5'd0, inject_busy, lanes_locked, aligned};
      INJECT: read_data = {inject_busy, 13'd0, inject_kind, 3'd0, inject_lane, 2'd0, inject_bit};
      CHECKED_LO: read_data = checked_count[31:0];
      CHECKED_HI: read_data[15:0] = checked_high;
      ERRORED: read_data = errored_count;
      BIT_ERRORS: read_data = bit_error_count;
      SLOTS_LO: read_data = slots[31:0];
      SLOTS_HI: read_data[15:0] = slots_high;
      ALIGNMENTS: read_data[15:0] = alignments;
      LANE_LOSSES: read_data[15:0] = lane_losses;
      SNAP_CTRL: read_data[1:0] = {snap_taken, snap_armed};
      SNAP_SLOTS_LO: read_data = snap_slots[31:0];
      SNAP_SLOTS_HI: read_data[15:0] = snap_slots[47:32];
      SNAP_CYCLE_LO: read_data = snap_cycle[31:0];
      SNAP_CYCLE_HI: read_data[15:0] = snap_cycle[47:32];
      default: read_data = '0;
    endcase
  end

  // ANSWER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      preg_ack <= 1'b0;
      preg_err <= 1'b0;
      preg_rdata <= '0;
    end else begin
      preg_ack <= preg_req;
      preg_err <= preg_req & ~known;
      preg_rdata <= read ? read_data : 32'd0;
    end
  end

endmodule
