// Transmit gearbox from 66-bit blocks to 10-bit slot words.
module lane_tx_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,       // a block for this slot
  input  logic [65:0] block,      // bit 0 first
  output logic [9:0]  slot_word   // bit 0 first
);

  // buffer holds the bits still to be sent, the next word in bits 9:0.
  // Blocks and words both have an even length, so the bits left over when a
  // block arrives are an even number, 0 to 8, and the block is placed after
  // them with a five-way shift. The top's schedule delivers each block in
  // the cycle in which its first bit is due, so every block leaves at the
  // same latency.
  logic [73:0] buffer;
  logic [5:0]  half_count;        // bits in buffer, halved
  logic [5:0]  half_left;         // bits left after this word, halved
  logic [4:0]  place;             // one-hot position of a new block
  logic [73:0] placed;

  assign half_left = (half_count > 6'd5) ? half_count - 6'd5 : 6'd0;

  always_comb begin
    for (int r = 0; r < 5; r++) begin
      place[r] = (half_left == 6'(r));
    end
    placed = '0;
    for (int r = 0; r < 5; r++) begin
      placed = placed | ({74{place[r]}} & (74'(block) << (2 * r)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer     <= '0;
      half_count <= '0;
    end else begin
      buffer     <= {10'd0, buffer[73:10]} | (load ? placed : '0);
      half_count <= half_left + (load ? 6'd33 : 6'd0);
    end
  end

  assign slot_word = buffer[9:0];

  // The schedule never leaves more than eight bits when a block arrives.
  // The check starts once reset has been seen: from a random start, the
  // load and the count mean nothing before it.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && load) begin
      assert (half_left <= 6'd4);
    end
  end

endmodule
