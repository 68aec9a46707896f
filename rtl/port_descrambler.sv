// Feed-forward x^58 + x^39 + 1 descrambler with the idle compare, two blocks per cycle.
module port_descrambler (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [127:0] in_payload,
  input  logic [1:0]   in_header_ok,
  output logic [1:0]   checked,        // block counted
  output logic [1:0]   header_bad,
  output logic [127:0] difference      // descrambled payload XOR idle
);

  localparam logic [63:0] IDLE_PAYLOAD = 64'h000000000000001e;

  // DESCRAMBLE
  logic [57:0]  history;     // history[57] newest
  logic [185:0] stream;
  logic [127:0] descrambled;

  assign stream = {in_payload, history};

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      descrambled[i] = stream[58 + i] ^ stream[i + 19] ^ stream[i];
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid) begin
      history <= in_payload[127:70];
    end
  end

  // COMPARE
  // The first block after an alignment only loads the history, so its
  // difference is forced to zero and it is not counted.
  logic [1:0] counted;

  assign counted[0] = in_valid & ~in_first;
  assign counted[1] = in_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      checked <= '0;
      header_bad <= '0;
    end else begin
      checked <= counted;
      header_bad <= counted & ~in_header_ok;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      difference[64 * k +: 64] <= {64{counted[k]}} & (descrambled[64 * k +: 64] ^ IDLE_PAYLOAD);
    end
  end

endmodule
