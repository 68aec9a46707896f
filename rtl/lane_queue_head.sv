// Receive queue head registers at the partition's east edge.
module lane_queue_head (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,        // FIFO read side runs
  input  logic        available,      // FIFO has an entry to show
  input  logic [70:0] entry,
  output logic        read,           // the entry is taken into the head
  input  logic        rxq_pop,
  output logic        rxq_valid,
  output logic [63:0] rxq_payload,
  output logic        rxq_header_ok,
  output logic [4:0]  rxq_lane,
  output logic        rxq_marker
);

  // rxq_pop is the only east-edge input that acts in its own cycle: the
  // top pops in the cycle after a take and may take again in the next one,
  // so the head must reload on the edge that ends the pop cycle.
  assign read = available && (rxq_pop || !rxq_valid);

  always_ff @(posedge clk) begin
    if (!rst_n || !running) begin
      rxq_valid <= 1'b0;
    end else if (read) begin
      rxq_valid <= 1'b1;
    end else if (rxq_pop) begin
      rxq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      rxq_marker    <= entry[70];
      rxq_lane      <= entry[69:65];
      rxq_header_ok <= entry[64];
      rxq_payload   <= entry[63:0];
    end
  end

endmodule
