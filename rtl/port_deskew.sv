// Deskew and reorder of one port's 20 lanes through four banks.
module port_deskew (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   bank_valid,
  input  logic [11:0]  bank_group,
  input  logic [3:0]   bank_marker,
  input  logic [3:0]   bank_header_ok,
  input  logic [255:0] bank_payload,
  input  logic [19:0]  lane_locked,
  input  logic [3:0]   lane_overflow,
  input  logic         realign,
  output logic         read_valid,
  output logic         read_first,
  output logic [127:0] read_payload,     // lane 2j in 63:0, lane 2j+1 in 127:64
  output logic [1:0]   read_header_ok,
  output logic         aligned,
  output logic [4:0]   slot_step,
  output logic         marker_slot,
  output logic         alignment_done,
  output logic         alignment_lost,
  output logic         skew_error
);

  localparam int LANES = 20;
  localparam int ROWS_PER_LANE = 25;
  localparam logic [4:0] WINDOW_LIMIT = 5'd21;   // rows written since a marker
  localparam logic [4:0] FULL = 5'd25;
  localparam logic [8:0] QUIET_CYCLES = 9'd320;  // about 24 blocks

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] WINDOW = 2'd1;
  localparam logic [1:0] ALIGNED = 2'd2;

  function automatic logic [6:0] lane_base(input int lane);
    lane_base = 7'(ROWS_PER_LANE * (lane / 4));
  endfunction

  function automatic logic [6:0] next_row(input logic [6:0] row, input int lane);
    if (row == lane_base(lane) + 7'(ROWS_PER_LANE - 1)) begin
      next_row = lane_base(lane);
    end else begin
      next_row = row + 7'd1;
    end
  endfunction

  // PORT STATE INPUTS
  logic [19:0] locked_q;
  logic [3:0]  overflow_q;
  logic        all_locked;
  logic        any_overflow;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      locked_q <= '0;
      overflow_q <= '0;
    end else begin
      locked_q <= lane_locked;
      overflow_q <= lane_overflow;
    end
  end

  assign all_locked = &locked_q;
  assign any_overflow = |overflow_q;

  // LANE STATE
  logic [1:0]  state;
  logic        restart_q;
  logic [6:0]  write_row [LANES];
  logic [6:0]  read_row [LANES];
  logic [6:0]  mark_row [LANES];
  logic [4:0]  fill [LANES];
  logic [19:0] marked;
  logic [19:0] mark_seen;
  logic [19:0] hit;

  // WRITE EVENTS
  // The crossbar register holds lane div 4 for each bank, and lane mod 4 is
  // the bank itself. Arrivals set the bank write at once. The deskew state
  // follows them a cycle later, through write_event and marker_event, which
  // keeps the window and read pointer logic off the crossbar register.
  logic [19:0] write_arrival;
  logic [19:0] marker_arrival;
  logic [19:0] lane_full;
  logic [19:0] write_event;
  logic [19:0] marker_event;
  logic [19:0] overrun;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      write_arrival[l] = bank_valid[l % 4] & ~bank_marker[l % 4] & (bank_group[3 * (l % 4) +: 3] == 3'(l / 4));
      marker_arrival[l] = bank_valid[l % 4] & bank_marker[l % 4] & (bank_group[3 * (l % 4) +: 3] == 3'(l / 4));
      lane_full[l] = marked[l] & (fill[l] == FULL);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_event <= '0;
      marker_event <= '0;
      overrun <= '0;
    end else begin
      write_event <= write_arrival & ~lane_full;
      marker_event <= marker_arrival;
      overrun <= write_arrival & lane_full;
    end
  end

  // BANK INPUT REGISTER
  logic [3:0]  bank_write_enable;
  logic [6:0]  bank_write_address [4];
  logic [63:0] bank_write_data [4];
  logic [3:0]  bank_write_header_ok;
  logic [3:0]  write_enable_next;
  logic [6:0]  write_address_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_enable_next[b] = 1'b0;
      write_address_next[b] = '0;
      for (int q = 0; q < 5; q++) begin
        write_enable_next[b] = write_enable_next[b] | (write_arrival[4 * q + b] & ~lane_full[4 * q + b]);
        write_address_next[b] = write_address_next[b] | ({7{write_arrival[4 * q + b]}} & write_row[4 * q + b]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_write_enable <= '0;
    end else begin
      bank_write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_write_address[b] <= write_address_next[b];
      bank_write_data[b] <= bank_payload[64 * b +: 64];
    end
    bank_write_header_ok <= bank_header_ok;
  end

  // QUIET DETECTOR
  // A window opens only on a marker that follows QUIET_CYCLES without any
  // marker, so it starts at the first marker of a round and never in the
  // middle of a round that a restart cut. A round that can align is spread
  // over less than the window limit (21 blocks, 277 cycles).
  logic [8:0] quiet_count;
  logic       quiet;
  logic       any_marker;

  assign any_marker = |marker_event;
  assign quiet = (quiet_count == QUIET_CYCLES);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      quiet_count <= '0;
    end else if (any_marker) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= quiet_count + 9'd1;
    end
  end

  // ALIGNMENT WINDOW
  logic        window_open;
  logic [19:0] accept_marker;
  logic [19:0] over_limit;
  logic        window_fail;
  logic        window_complete;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      over_limit[l] = marked[l] & (fill[l] >= WINDOW_LIMIT);
    end
  end

  // A round spread wider than the gap to the next round leaves no quiet
  // marker at all. After 4095 locked cycles in HUNT any marker opens the
  // window, so such skew still fails a window and sets SKEW_ERROR.
  logic [11:0] hunt_count;
  logic        hunt_stale;

  assign hunt_stale = &hunt_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || (state != HUNT) || !all_locked) begin
      hunt_count <= '0;
    end else if (!hunt_stale) begin
      hunt_count <= hunt_count + 12'd1;
    end
  end

  assign window_open = (state == HUNT) & all_locked & (quiet | hunt_stale) & any_marker;
  assign accept_marker = marker_event & {LANES{window_open | (state == WINDOW)}};
  assign window_fail = (state == WINDOW) & ((|(marker_event & marked)) | (|over_limit));
  assign window_complete = (state == WINDOW) & (&marked);

  // READ ISSUE
  // Lanes 2j and 2j+1 are read together once both hold an unread row. A
  // round that starts with lane 0 at its recorded marker row follows a
  // marker slot. In that round every lane must be at its marker row, and
  // in any other round none may be.
  logic [9:0]  pair;            // one-hot j
  logic        slot_round;
  logic        first_pending;
  logic        even_ready;
  logic        odd_ready;
  logic        even_hit;
  logic        odd_hit;
  logic        issue;
  logic        slot_now;
  logic        mismatch;
  logic [19:0] read_event;
  logic [19:0] consume;
  logic        odd_pair;
  logic [4:0]  row_group;

  always_comb begin
    even_ready = 1'b0;
    odd_ready = 1'b0;
    even_hit = 1'b0;
    odd_hit = 1'b0;
    for (int j = 0; j < 10; j++) begin
      even_ready = even_ready | (pair[j] & (fill[2 * j] != 5'd0));
      odd_ready = odd_ready | (pair[j] & (fill[2 * j + 1] != 5'd0));
      even_hit = even_hit | (pair[j] & hit[2 * j]);
      odd_hit = odd_hit | (pair[j] & hit[2 * j + 1]);
    end
  end

  assign issue = (state == ALIGNED) & even_ready & odd_ready;
  assign slot_now = pair[0] ? hit[0] : slot_round;
  assign mismatch = issue & (slot_now ? ~(even_hit & odd_hit) : (even_hit | odd_hit));

  always_comb begin
    for (int j = 0; j < 10; j++) begin
      read_event[2 * j] = issue & pair[j];
      read_event[2 * j + 1] = issue & pair[j];
    end
    consume = read_event & {LANES{slot_now}};
    odd_pair = pair[1] | pair[3] | pair[5] | pair[7] | pair[9];
    for (int q = 0; q < 5; q++) begin
      row_group[q] = pair[2 * q] | pair[2 * q + 1];
    end
  end

  // FAILURES
  // A failure is acted on one cycle later through restart_q, which kills the
  // reads still in the pipe. Causes are ignored while restart_q is high, so
  // one failure counts once.
  logic aligned_fault;
  logic lost_cause;
  logic restart_next;
  logic loss_next;
  logic skew_next;

  assign lost_cause = ~all_locked | any_overflow;
  assign aligned_fault = (state == ALIGNED) & (mismatch | (|overrun) | (|(marker_event & mark_seen)));
  assign restart_next = realign | lost_cause | (~restart_q & (window_fail | aligned_fault));
  assign loss_next = ~restart_q & (state == ALIGNED) & (lost_cause | aligned_fault);
  assign skew_next = ~restart_q & (window_fail | ((state == ALIGNED) & (|overrun)));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      restart_q <= 1'b0;
      alignment_lost <= 1'b0;
      skew_error <= 1'b0;
    end else begin
      restart_q <= restart_next;
      alignment_lost <= loss_next;
      skew_error <= skew_next;
    end
  end

  // STATE
  logic enter_aligned;

  assign enter_aligned = window_complete & ~restart_next & ~restart_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= HUNT;
    end else if (restart_q) begin
      state <= HUNT;
    end else if (window_open) begin
      state <= WINDOW;
    end else if (enter_aligned) begin
      state <= ALIGNED;
    end
  end

  assign aligned = (state == ALIGNED);

  // PER-LANE POINTERS
  // fill counts rows written since the lane's marker and not yet read. It
  // counts a write on the edge that writes the macro, and a read takes the
  // address register and then the macro edge, so a row is read two edges
  // after it is written at the earliest.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        write_row[l] <= lane_base(l);
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (write_arrival[l]) begin
          write_row[l] <= next_row(write_row[l], l);
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || restart_q) begin
      marked <= '0;
      mark_seen <= '0;
      for (int l = 0; l < LANES; l++) begin
        fill[l] <= '0;
      end
    end else begin
      marked <= marked | accept_marker;
      for (int l = 0; l < LANES; l++) begin
        if (accept_marker[l]) begin
          fill[l] <= '0;
        end else if (write_event[l] && marked[l] && !read_event[l]) begin
          fill[l] <= fill[l] + 5'd1;
        end else if (read_event[l] && !(write_event[l] && marked[l])) begin
          fill[l] <= fill[l] - 5'd1;
        end
        if ((state == ALIGNED) && marker_event[l]) begin
          mark_seen[l] <= 1'b1;
        end else if (consume[l]) begin
          mark_seen[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        read_row[l] <= lane_base(l);
        mark_row[l] <= lane_base(l);
      end
      hit <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (accept_marker[l]) begin
          read_row[l] <= write_row[l];
        end else if (read_event[l]) begin
          read_row[l] <= next_row(read_row[l], l);
        end
        if (marker_event[l]) begin
          mark_row[l] <= write_row[l];
        end
        hit[l] <= mark_seen[l] & (mark_row[l] == read_row[l]);
      end
    end
  end

  // READER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || restart_q) begin
      pair <= 10'd1;
      slot_round <= 1'b0;
      first_pending <= 1'b1;
    end else if (issue) begin
      pair <= {pair[8:0], pair[9]};
      first_pending <= 1'b0;
      if (pair[0]) begin
        slot_round <= hit[0];
      end
    end
  end

  // READ ADDRESS REGISTER
  logic [3:0] read_enable;
  logic [6:0] read_address [4];
  logic       r1_valid;
  logic       r1_odd;
  logic       r1_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_enable <= '0;
      r1_valid <= 1'b0;
    end else begin
      read_enable[0] <= issue & ~odd_pair;
      read_enable[1] <= issue & ~odd_pair;
      read_enable[2] <= issue & odd_pair;
      read_enable[3] <= issue & odd_pair;
      r1_valid <= issue & ~restart_q;
    end
  end

  logic [6:0] read_address_next [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_address_next[b] = '0;
      for (int q = 0; q < 5; q++) begin
        read_address_next[b] = read_address_next[b] | ({7{row_group[q]}} & read_row[4 * q + b]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      read_address[b] <= read_address_next[b];
    end
    r1_odd <= odd_pair;
    r1_first <= first_pending;
  end

  // BANKS
  logic [63:0] bank_read_data [4];
  logic [3:0]  bank_read_header_ok;

  deskew_ram u_bank0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (bank_read_data[0])
  );

  deskew_ram u_bank1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (bank_read_data[1])
  );

  deskew_ram u_bank2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (bank_read_data[2])
  );

  deskew_ram u_bank3 (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (bank_read_data[3])
  );

  for (genvar b = 0; b < 4; b++) begin : g_header
    port_header_array u_header (
      .core_clk      (core_clk),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[b]),
      .write_data    (bank_write_header_ok[b]),
      .read_address  (read_address[b]),
      .read_data     (bank_read_header_ok[b])
    );
  end

  // READ DATA REGISTER
  // The macro's data arrives 218 ps after the edge, so only the bank-pair
  // select sits between it and this register.
  logic r2_valid;
  logic r2_odd;
  logic r2_first;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r2_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid & ~restart_q;
      read_valid <= r2_valid & ~restart_q;
    end
  end

  always_ff @(posedge core_clk) begin
    r2_odd <= r1_odd;
    r2_first <= r1_first;
    read_first <= r2_first;
    if (r2_odd) begin
      read_payload <= {bank_read_data[3], bank_read_data[2]};
      read_header_ok <= bank_read_header_ok[3:2];
    end else begin
      read_payload <= {bank_read_data[1], bank_read_data[0]};
      read_header_ok <= bank_read_header_ok[1:0];
    end
  end

  // SLOT EVENTS
  // The alignment round and each marker slot count 20 block slots, every
  // pair read counts two.
  logic slot_event;

  assign slot_event = issue & pair[0] & hit[0];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_step <= '0;
      marker_slot <= 1'b0;
      alignment_done <= 1'b0;
    end else begin
      slot_step <= (issue ? 5'd2 : 5'd0) + ((slot_event | enter_aligned) ? 5'd20 : 5'd0);
      marker_slot <= slot_event | enter_aligned;
      alignment_done <= enter_aligned;
    end
  end

endmodule
