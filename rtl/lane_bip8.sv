// BIP-8 accumulation and check of the BIP3 field, after IEEE 802.3 82.2.8.
module lane_bip8 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] block,            // held for at least six cycles
  input  logic        block_valid,
  input  logic        step,             // two cycles after block_valid
  input  logic        marker_position,  // with step, the block is a marker
  input  logic        check,            // with step, compare its BIP3 field
  output logic        error             // one cycle
);

  // Parity bit k covers block bits 2+k+8j. Bits 3 and 4 also cover the
  // two sync header bits (Table 82-3).
  function automatic logic [7:0] block_parity(input logic [65:0] data);
    logic [7:0] parity;
    for (int k = 0; k < 8; k++) begin
      parity[k] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        parity[k] = parity[k] ^ data[2 + k + 8 * j];
      end
    end
    parity[3] = parity[3] ^ data[0];
    parity[4] = parity[4] ^ data[1];
    return parity;
  endfunction

  logic [7:0] parity;
  logic [7:0] accumulator;
  logic [7:0] field;

  // BIP3 sits in payload byte 3
  assign field = block[33:26];

  always_ff @(posedge clk) begin
    if (block_valid) begin
      parity <= block_parity(block);
    end
  end

  // The accumulator restarts with the parity of each marker, which is part
  // of the next period's sum.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      error       <= 1'b0;
    end else begin
      error <= step && check && (accumulator != field);
      if (step) begin
        accumulator <= marker_position ? parity : accumulator ^ parity;
      end
    end
  end

endmodule
