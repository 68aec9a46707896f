// Next 50 bits and state of the PRBS31 or PRBS9 sequence.
module lane_prbs_step (
  input  logic        prbs9,        // 0: x^31 + x^28 + 1, 1: x^9 + x^5 + 1
  input  logic [30:0] state,        // state[30] is the newest bit, PRBS9 uses 30:22
  output logic [49:0] word,         // bit 0 first
  output logic [30:0] state_next,
  output logic        state_zero    // the lock-up state
);

  // The 50 bits that follow the start state.
  function automatic logic [49:0] next31(input logic [30:0] start);
    logic [80:0] bits;
    bits = {50'd0, start};
    for (int k = 0; k < 50; k++) begin
      bits[31 + k] = bits[k] ^ bits[k + 3];
    end
    return bits[80:31];
  endfunction

  function automatic logic [49:0] next9(input logic [8:0] start);
    logic [58:0] bits;
    bits = {50'd0, start};
    for (int k = 0; k < 50; k++) begin
      bits[9 + k] = bits[k] ^ bits[k + 4];
    end
    return bits[58:9];
  endfunction

  logic [49:0] word31;
  logic [49:0] word9;

  assign word31     = next31(state);
  assign word9      = next9(state[30:22]);
  assign word       = prbs9 ? word9 : word31;
  assign state_next = prbs9 ? {word9[49:41], 22'd0} : word31[49:19];
  assign state_zero = prbs9 ? (state[30:22] == '0) : (state == '0);

endmodule
