// Block lock on the sync header, after the lock state diagram of IEEE 802.3 Figure 82-10.
module lane_block_lock (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_valid,
  input  logic [1:0] header,
  output logic       block_lock,
  output logic       slip,            // one cycle
  output logic       header_error     // one cycle, invalid header while locked
);

  // Lock after 64 valid headers in a row. While locked, the windows are
  // 1024 headers long and run back to back from the lock, and a window
  // with 65 invalid ones drops the lock. While unlocked, every invalid
  // header slips one bit and restarts the count.
  logic [10:0] header_count;
  logic [6:0]  invalid_count;
  logic        header_valid;
  logic [10:0] header_count_next;
  logic [6:0]  invalid_count_next;

  assign header_valid       = header[0] ^ header[1];
  assign header_count_next  = header_count + 1'b1;
  assign invalid_count_next = invalid_count + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_lock    <= 1'b0;
      header_count  <= '0;
      invalid_count <= '0;
      slip          <= 1'b0;
      header_error  <= 1'b0;
    end else begin
      slip         <= 1'b0;
      header_error <= block_valid && block_lock && !header_valid;
      if (block_valid) begin
        if (header_valid) begin
          if (!block_lock && (header_count_next == 11'd64) && (invalid_count == '0)) begin
            block_lock    <= 1'b1;
            header_count  <= '0;
            invalid_count <= '0;
          end else if (header_count_next == 11'd1024) begin
            header_count  <= '0;
            invalid_count <= '0;
          end else begin
            header_count <= header_count_next;
          end
        end else begin
          if ((invalid_count_next == 7'd65) || !block_lock) begin
            block_lock    <= 1'b0;
            slip          <= 1'b1;
            header_count  <= '0;
            invalid_count <= '0;
          end else if (header_count_next == 11'd1024) begin
            header_count  <= '0;
            invalid_count <= '0;
          end else begin
            header_count  <= header_count_next;
            invalid_count <= invalid_count_next;
          end
        end
      end
    end
  end

endmodule
