// Self-synchronous x^58 + x^39 + 1 scrambler, two payloads per cycle.
module port_scrambler (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         advance,
  input  logic [127:0] data_in,     // bit 0 is sent first
  output logic [127:0] data_out
);

  logic [57:0]  history;     // history[57] newest
  logic [127:0] stream;

  // bits holds the history below the new bits, so bit 58 + i is output bit i
  function automatic logic [127:0] scramble(input logic [57:0] previous, input logic [127:0] data);
    logic [185:0] bits;
    bits = {128'd0, previous};
    for (int i = 0; i < 128; i++) begin
      bits[58 + i] = data[i] ^ bits[i + 19] ^ bits[i];
    end
    scramble = bits[185:58];
  endfunction

  assign stream = scramble(history, data_in);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      history <= '0;
    end else if (advance) begin
      history <= stream[127:70];
    end
  end

  always_ff @(posedge core_clk) begin
    data_out <= stream;
  end

endmodule
