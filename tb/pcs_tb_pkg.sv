`timescale 1ns / 1ps

package pcs_tb_pkg;

  // IEEE 802.3 Table 82-2, bytes M0 M1 M2 of lanes 0 to 19
  localparam logic [23:0] MARKER_CODE [20] = '{
    24'h2168C1, 24'h8E719D, 24'hE84B59, 24'h7B954D, 24'h0907F5,
    24'hC214DD, 24'h264A9A, 24'h66457B, 24'h7624A0, 24'hFBC968,
    24'h996CFD, 24'h5591B9, 24'hB2B95C, 24'hBDF81A, 24'hCAC783,
    24'hCD3635, 24'h4C31C4, 24'hB7D6AD, 24'h2A665F, 24'hE5F0C0
  };

  localparam logic [63:0] IDLE_PAYLOAD = 64'h000000000000001E;
  localparam logic [1:0]  HEADER_CONTROL = 2'b01;  // bit 0 = 1, bit 1 = 0
  localparam logic [1:0]  HEADER_DATA = 2'b10;

  // BIP3 contribution of one block, IEEE 802.3 82.2.8 (Table 82-3)
  function automatic logic [7:0] bip_of(input logic [63:0] payload, input logic [1:0] header);
    logic [7:0] parity;
    parity = '0;
    for (int i = 0; i < 8; i++) begin
      parity = parity ^ payload[8 * i +: 8];
    end
    parity[3] = parity[3] ^ header[0];
    parity[4] = parity[4] ^ header[1];
    return parity;
  endfunction

  // M0 M1 M2 BIP3 M4 M5 M6 BIP7, first byte in payload bits 7:0
  function automatic logic [63:0] marker_payload(input int lane, input logic [7:0] bip3);
    logic [23:0] code;
    code = MARKER_CODE[lane];
    return {~bip3, ~code, bip3, code};
  endfunction

  // Lane number of a marker payload, or -1
  function automatic int marker_lane(input logic [63:0] payload);
    for (int lane = 0; lane < 20; lane++) begin
      if (payload[23:0] == MARKER_CODE[lane]) begin
        return lane;
      end
    end
    return -1;
  endfunction

  // x^58 + x^39 + 1, history bit 0 is the last bit sent
  function automatic logic [63:0] scramble(input logic [63:0] data, inout logic [57:0] history);
    logic [63:0] result;
    logic bit_out;
    for (int i = 0; i < 64; i++) begin
      bit_out = data[i] ^ history[38] ^ history[57];
      result[i] = bit_out;
      history = {history[56:0], bit_out};
    end
    return result;
  endfunction

  function automatic logic [63:0] descramble(input logic [63:0] current, input logic [63:0] previous);
    logic [63:0] tap39;
    logic [63:0] tap58;
    tap39 = (current << 39) | (previous >> 25);
    tap58 = (current << 58) | (previous >> 6);
    return current ^ tap39 ^ tap58;
  endfunction

  // 128-bit bit queue in two words, oldest bit at low bit 0
  function automatic void queue_append(inout logic [63:0] low, inout logic [63:0] high, inout int count,
                                       input logic [63:0] value, input int width);
    if (count < 64) begin
      low = low | (value << count);
      if (count + width > 64) begin
        high = high | (value >> (64 - count));
      end
    end else begin
      high = high | (value << (count - 64));
    end
    count = count + width;
  endfunction

  function automatic void queue_drop(inout logic [63:0] low, inout logic [63:0] high, inout int count, input int width);
    low = (low >> width) | (high << (64 - width));
    high = high >> width;
    count = count - width;
  endfunction

  function automatic int ones(input logic [63:0] value);
    return $countones(value);
  endfunction

endpackage
