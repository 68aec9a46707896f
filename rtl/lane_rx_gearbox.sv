// Receive gearbox from 10-bit slot words to 66-bit blocks, with bit slip.
module lane_rx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [9:0]  slot_word,     // bit 0 first
  input  logic        slip,          // move the block boundary one bit later
  output logic [65:0] block,         // bit 0 first, held until the next block
  output logic        block_valid    // one cycle, with a new block
);

  // history holds the last 75 received bits, the newest word at the top.
  // bit_count is the number of bits of the block being assembled that are
  // in history. The block is complete from 66 on, and then ends at history
  // bit 140 - bit_count.
  logic [74:0] history;
  logic [6:0]  bit_count;
  logic [6:0]  bit_count_next;
  logic        complete;
  logic        complete_next;
  logic [9:0]  end_select;        // one-hot, bit e: the block is history[e+65:e]
  logic [9:0]  end_select_next;

  always_ff @(posedge clk) begin
    history <= {slot_word, history[74:10]};
  end

  // BLOCK BOUNDARY
  always_comb begin
    bit_count_next = complete ? bit_count - 7'd56 : bit_count + 7'd10;
    bit_count_next = bit_count_next - {6'd0, slip};
    complete_next  = (bit_count_next >= 7'd66);
    for (int e = 0; e < 10; e++) begin
      end_select_next[e] = (bit_count_next == 7'(75 - e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bit_count  <= '0;
      complete   <= 1'b0;
      end_select <= '0;
    end else begin
      bit_count  <= bit_count_next;
      complete   <= complete_next;
      end_select <= end_select_next;
    end
  end

  // BLOCK REGISTER
  logic [65:0] block_next;

  always_comb begin
    block_next = '0;
    for (int e = 0; e < 10; e++) begin
      block_next = block_next | ({66{end_select[e]}} & history[e +: 66]);
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      block <= block_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= complete;
    end
  end

endmodule
