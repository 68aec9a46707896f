// Receive processing of one lane slot, from 10-bit words to checked blocks.
module lane_rx_slot (
  input  logic        clk,
  input  logic        rst_n,            // receive datapath reset
  input  logic [9:0]  slot_word,
  input  logic [13:0] am_spacing,
  input  logic        am_spacing_change,
  output logic [65:0] block,            // held until the next block
  output logic        write_valid,      // pass the block to the holding register
  output logic        write_marker,
  output logic [4:0]  lane,
  output logic        locked,
  output logic        bip_error,
  output logic        header_error,
  output logic        am_invalid
);

  logic block_valid;
  logic slip;
  logic block_lock;
  logic am_lock;
  logic step;
  logic marker_position;
  logic bip_check;

  lane_rx_gearbox u_gearbox (
    .clk         (clk),
    .rst_n       (rst_n),
    .slot_word   (slot_word),
    .slip        (slip),
    .block       (block),
    .block_valid (block_valid)
  );

  lane_block_lock u_block_lock (
    .clk          (clk),
    .rst_n        (rst_n),
    .block_valid  (block_valid),
    .header       (block[1:0]),
    .block_lock   (block_lock),
    .slip         (slip),
    .header_error (header_error)
  );

  lane_marker_lock u_marker_lock (
    .clk             (clk),
    .rst_n           (rst_n),
    .block           (block),
    .block_valid     (block_valid),
    .block_lock      (block_lock),
    .am_spacing      (am_spacing),
    .restart         (am_spacing_change),
    .step            (step),
    .marker_position (marker_position),
    .bip_check       (bip_check),
    .write_valid     (write_valid),
    .write_marker    (write_marker),
    .lane            (lane),
    .am_lock         (am_lock),
    .am_invalid      (am_invalid)
  );

  lane_bip8 u_bip8 (
    .clk             (clk),
    .rst_n           (rst_n),
    .block           (block),
    .block_valid     (block_valid),
    .step            (step),
    .marker_position (marker_position),
    .check           (bip_check),
    .error           (bip_error)
  );

  // Registered, because it crosses to the core domain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked <= 1'b0;
    end else begin
      locked <= block_lock && am_lock;
    end
  end

endmodule
