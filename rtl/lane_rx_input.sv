// Receive word capture on the falling edge and loopback data selection.
module lane_rx_input (
  input  logic        clk,              // rx_lane_clk
  input  logic [49:0] rx_data,          // from the pins
  input  logic [49:0] loopback_data,    // own tx_data register
  input  logic        loopback_select,  // rx domain, changes only while the datapath is held
  output logic [49:0] word
);

  // The PHY's data is valid 700 ps after the rising edge and held 80 ps
  // after the next, so it is captured on the falling edge. The next stage is
  // a half-cycle path.
  logic [49:0] capture;

  always_ff @(negedge clk) begin
    capture <= rx_data;
  end

  always_ff @(posedge clk) begin
    word <= loopback_select ? loopback_data : capture;
  end

endmodule
