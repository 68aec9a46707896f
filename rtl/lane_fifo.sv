// Crossing FIFO from the receive clock to core_clk, with Gray pointers.
module lane_fifo #(
  parameter  int DEPTH       = 8,
  parameter  int ENTRY_WIDTH = 71,
  localparam int WIDTH       = $clog2(2 * DEPTH)
) (
  // write side, receive clock
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_valid,
  input  logic [ENTRY_WIDTH-1:0] write_entry,
  input  logic                   write_overrun,    // counted as an overflow
  // read side, core_clk
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read,             // take the entry shown
  output logic                   read_running,
  output logic                   read_available,
  output logic [ENTRY_WIDTH-1:0] read_entry,
  output logic                   read_overflow     // one cycle per overflow
);

  // The Gray code is built and proved for even depths from 6 to 12.
  always @(posedge read_clk) begin
    assert ((DEPTH % 2 == 0) && (DEPTH >= 6) && (DEPTH <= 12));
  end

  // RESET HANDSHAKE
  // The read side requests, the write side acknowledges, each level held
  // until the other side follows. A reset on either side drops its level,
  // both sides clear their pointers, and neither runs again until the read
  // side has seen the write side cleared and the write side has seen the
  // new request. The read side also stays cleared for eight cycles, so its
  // cleared pointer reaches the write side before the request does.
  typedef enum logic [1:0] {
    READ_CLEAR,
    READ_START,
    READ_RUN
  } read_state_t;

  typedef enum logic [1:0] {
    WRITE_CLEAR,
    WRITE_IDLE,
    WRITE_RUN
  } write_state_t;

  read_state_t  read_state;
  write_state_t write_state;
  logic [2:0]   read_dwell;
  logic         write_reset_sync_n;
  logic         request;
  logic         request_sync;
  logic         acknowledge;
  logic         acknowledge_sync;
  logic         write_running;

  sync_bit u_request_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .data_in  (request),
    .data_out (request_sync)
  );

  // The write side's reset asserts at once, but its flops follow only on
  // write clock edges, which stop while rx_rst_n is low. The read side
  // therefore also clears on a synchronized copy of that reset.
  sync_bit u_write_reset_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (write_rst_n),
    .data_out (write_reset_sync_n)
  );

  sync_bit #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  logic read_active;

  assign read_active = acknowledge_sync && write_reset_sync_n;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_state <= READ_CLEAR;
      read_dwell <= '0;
      request    <= 1'b0;
    end else begin
      case (read_state)
        READ_CLEAR: begin
          read_dwell <= (read_dwell == 3'd7) ? read_dwell : read_dwell + 1'b1;
          if ((read_dwell == 3'd7) && !acknowledge_sync && write_reset_sync_n) begin
            read_state <= READ_START;
            request    <= 1'b1;
          end
        end
        READ_START: begin
          if (!write_reset_sync_n) begin
            read_state <= READ_CLEAR;
            read_dwell <= '0;
            request    <= 1'b0;
          end else if (acknowledge_sync) begin
            read_state <= READ_RUN;
          end
        end
        default: begin
          if (!read_active) begin
            read_state <= READ_CLEAR;
            read_dwell <= '0;
            request    <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_state <= WRITE_CLEAR;
      acknowledge <= 1'b0;
    end else begin
      case (write_state)
        WRITE_CLEAR: begin
          if (!request_sync) begin
            write_state <= WRITE_IDLE;
          end
        end
        WRITE_IDLE: begin
          if (request_sync) begin
            write_state <= WRITE_RUN;
            acknowledge <= 1'b1;
          end
        end
        default: begin
          if (!request_sync) begin
            write_state <= WRITE_CLEAR;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // A side runs only while it still sees the other side's level, so the
  // cycle in which that level drops already counts as cleared.
  assign read_running  = (read_state == READ_RUN) && read_active;
  assign write_running = (write_state == WRITE_RUN) && request_sync;

  // POINTERS
  // Each side decodes the other's synchronized code into a register. That
  // third stage makes a cleared pointer arrive no earlier than the dropped
  // handshake level that announces it.
  logic [WIDTH-1:0]         write_index;
  logic [DEPTH-1:0]         write_select;
  logic [WIDTH-1:0]         write_code;
  logic [WIDTH-1:0]         read_index;
  logic [DEPTH-1:0]         read_select;
  logic [WIDTH-1:0]         read_code;
  logic [WIDTH-1:0]         write_code_sync;
  logic [WIDTH-1:0]         read_code_sync;
  logic [WIDTH-1:0]         write_index_decoded;
  logic [WIDTH-1:0]         read_index_decoded;
  logic [WIDTH-1:0]         write_index_seen;       // read side
  logic [WIDTH-1:0]         read_index_full;        // write side, read index + DEPTH
  logic                     full;
  logic                     write_enable;

  lane_fifo_pointer #(
    .DEPTH (DEPTH)
  ) u_write_pointer (
    .clk     (write_clk),
    .clear   (!write_running),
    .advance (write_enable),
    .index   (write_index),
    .select  (write_select),
    .code    (write_code)
  );

  // The read pointer steps in the cycle after an entry is taken, which
  // keeps rxq_pop off the pointer logic. The head cannot take twice in two
  // cycles, and available is held low in the cycle after a take.
  logic read_taken;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_taken <= 1'b0;
    end else begin
      read_taken <= read && read_running;
    end
  end

  lane_fifo_pointer #(
    .DEPTH (DEPTH)
  ) u_read_pointer (
    .clk     (read_clk),
    .clear   (!read_running),
    .advance (read_taken),
    .index   (read_index),
    .select  (read_select),
    .code    (read_code)
  );

  for (genvar b = 0; b < WIDTH; b++) begin : g_code_sync
    sync_bit u_write_code_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_code[b]),
      .data_out (write_code_sync[b])
    );

    sync_bit u_read_code_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_code[b]),
      .data_out (read_code_sync[b])
    );
  end

  lane_fifo_decode #(
    .DEPTH (DEPTH)
  ) u_write_decode (
    .code  (write_code_sync),
    .index (write_index_decoded)
  );

  lane_fifo_decode #(
    .DEPTH (DEPTH)
  ) u_read_decode (
    .code  (read_code_sync),
    .index (read_index_decoded)
  );

  always_ff @(posedge read_clk) begin
    write_index_seen <= write_index_decoded;
  end

  always_ff @(posedge write_clk) begin
    read_index_full <= (read_index_decoded >= WIDTH'(DEPTH)) ? read_index_decoded - WIDTH'(DEPTH)
                                                              : read_index_decoded + WIDTH'(DEPTH);
  end

  assign full           = (write_index == read_index_full);
  assign write_enable   = write_valid && write_running && !full;
  assign read_available = read_running && !read_taken && (write_index_seen != read_index);

  // STORAGE
  // The read side takes an entry only after its pointer has crossed, so the
  // word is stable when it is read.
  logic [ENTRY_WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [ENTRY_WIDTH-1:0] entry;

    always_ff @(posedge write_clk) begin
      if (write_enable && write_select[i]) begin
        entry <= write_entry;
      end
    end

    assign storage[i] = entry;
  end

  // The read select is one-hot, which keeps the wide read mux shallow.
  always_comb begin
    read_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      read_entry = read_entry | ({ENTRY_WIDTH{read_select[i]}} & storage[i]);
    end
  end

  // OVERFLOW COUNT
  // Overflows are counted in a Gray code on the write side and replayed as
  // one-cycle pulses on the read side, so none is lost or merged.
  logic [2:0] overflow_count;
  logic [2:0] overflow_code;
  logic [2:0] overflow_code_sync;
  logic [2:0] overflow_seen;
  logic [2:0] overflow_replayed;
  logic       overflow_event;

  assign overflow_event = write_running && ((write_valid && full) || write_overrun);

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      overflow_count <= '0;
      overflow_code  <= '0;
    end else if (overflow_event) begin
      overflow_count <= overflow_count + 1'b1;
      overflow_code  <= (overflow_count + 1'b1) ^ ((overflow_count + 1'b1) >> 1);
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_overflow_sync
    sync_bit u_overflow_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (overflow_code[b]),
      .data_out (overflow_code_sync[b])
    );
  end

  always_ff @(posedge read_clk) begin
    overflow_seen[2] <= overflow_code_sync[2];
    overflow_seen[1] <= overflow_code_sync[2] ^ overflow_code_sync[1];
    overflow_seen[0] <= overflow_code_sync[2] ^ overflow_code_sync[1] ^ overflow_code_sync[0];
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      overflow_replayed <= '0;
      read_overflow     <= 1'b0;
    end else if (!read_running) begin
      overflow_replayed <= overflow_seen;
      read_overflow     <= 1'b0;
    end else begin
      read_overflow <= (overflow_replayed != overflow_seen);
      if (overflow_replayed != overflow_seen) begin
        overflow_replayed <= overflow_replayed + 1'b1;
      end
    end
  end

endmodule
