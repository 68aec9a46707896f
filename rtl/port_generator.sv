// Scrambled idle generator with alignment markers for the 20 lanes of one port.
module port_generator (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_mid,
  input  logic [13:0]  am_spacing,
  input  logic         inject_busy,
  input  logic [1:0]   inject_kind,
  input  logic [4:0]   inject_lane,
  input  logic [5:0]   inject_bit,
  output logic         inject_applied,
  output logic [263:0] txq_data,       // partition p at 66*p
  output logic [3:0]   txq_valid
);

  localparam logic [63:0] IDLE_PAYLOAD = 64'h000000000000001e;
  localparam logic [1:0] CONTROL_HEADER = 2'b01;   // bit 0 = 1, bit 1 = 0

  // {M0, M1, M2} of IEEE 802.3 Table 82-2
  function automatic logic [23:0] marker_code(input logic [4:0] lane);
    case (lane)
      5'd0: marker_code = 24'hc16821;
      5'd1: marker_code = 24'h9d718e;
      5'd2: marker_code = 24'h594be8;
      5'd3: marker_code = 24'h4d957b;
      5'd4: marker_code = 24'hf50709;
      5'd5: marker_code = 24'hdd14c2;
      5'd6: marker_code = 24'h9a4a26;
      5'd7: marker_code = 24'h7b4566;
      5'd8: marker_code = 24'ha02476;
      5'd9: marker_code = 24'h68c9fb;
      5'd10: marker_code = 24'hfd6c99;
      5'd11: marker_code = 24'hb99155;
      5'd12: marker_code = 24'h5cb9b2;
      5'd13: marker_code = 24'h1af8bd;
      5'd14: marker_code = 24'h83c7ca;
      5'd15: marker_code = 24'h3536cd;
      5'd16: marker_code = 24'hc4314c;
      5'd17: marker_code = 24'hadd6b7;
      5'd18: marker_code = 24'h5f662a;
      5'd19: marker_code = 24'hc0f0e5;
      default: marker_code = 24'h000000;
    endcase
  endfunction

  // payload bytes M0 M1 M2 BIP3 M4 M5 M6 BIP7, byte 0 in bits 7:0
  function automatic logic [63:0] marker_payload(input logic [4:0] lane, input logic [7:0] bip);
    logic [23:0] code;
    logic [23:0] bytes;
    code = marker_code(lane);
    bytes = {code[7:0], code[15:8], code[23:16]};
    marker_payload = {~bip, ~bytes, bip, bytes};
  endfunction

  // BIP3 bit assignment of IEEE 802.3 82.2.8, sync header in bits 3 and 4
  function automatic logic [7:0] block_parity(input logic [65:0] block);
    logic [7:0] parity;
    parity = '0;
    for (int i = 0; i < 64; i++) begin
      parity[i % 8] = parity[i % 8] ^ block[i + 2];
    end
    parity[3] = parity[3] ^ block[0];
    parity[4] = parity[4] ^ block[1];
    block_parity = parity;
  endfunction

  // ISSUE
  logic       issue_valid;
  logic [3:0] issue_pair;
  logic       issue_marker;
  logic       inject_valid;
  logic [1:0] inject_kind_issue;
  logic       inject_second;
  logic [5:0] inject_bit_issue;

  port_tx_schedule u_schedule (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .tx_mid          (tx_mid),
    .am_spacing      (am_spacing),
    .inject_busy     (inject_busy),
    .inject_kind     (inject_kind),
    .inject_lane     (inject_lane),
    .inject_bit      (inject_bit),
    .issue_valid     (issue_valid),
    .issue_pair      (issue_pair),
    .issue_marker    (issue_marker),
    .inject_valid    (inject_valid),
    .inject_kind_out (inject_kind_issue),
    .inject_second   (inject_second),
    .inject_bit_out  (inject_bit_issue)
  );

  assign inject_applied = inject_valid;

  // SCRAMBLER
  // Kind 0 flips a payload bit ahead of the scrambler. Marker rounds hold
  // the scrambler state.
  logic [127:0] flip_before;
  logic [127:0] scrambler_in;
  logic [127:0] scrambled;

  always_comb begin
    flip_before = '0;
    if (inject_valid && (inject_kind_issue == 2'd0)) begin
      flip_before[{inject_second, inject_bit_issue}] = 1'b1;
    end
  end

  assign scrambler_in = {IDLE_PAYLOAD, IDLE_PAYLOAD} ^ flip_before;

  port_scrambler u_scrambler (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .advance    (issue_valid & ~issue_marker),
    .data_in    (scrambler_in),
    .data_out   (scrambled)
  );

  logic       s1_valid;
  logic       s1_marker;
  logic [3:0] s1_pair;
  logic       s1_flip;
  logic       s1_flip_header;
  logic       s1_flip_second;
  logic [5:0] s1_flip_bit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s1_valid <= 1'b0;
      s1_flip <= 1'b0;
    end else begin
      s1_valid <= issue_valid;
      s1_flip <= inject_valid & (inject_kind_issue != 2'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    s1_marker <= issue_marker;
    s1_pair <= issue_pair;
    s1_flip_header <= inject_kind_issue[1];
    s1_flip_second <= inject_second;
    s1_flip_bit <= inject_bit_issue;
  end

  // BLOCKS, MARKERS AND BIP3
  // The BIP ring holds the running BIP3 of lanes 2k and 2k+1 in entry k and
  // rotates once per pair, so entry 0 always belongs to the pair in hand.
  // Kinds 1 and 2 flip the block after its parity is taken.
  logic [15:0]  bip_ring [10];
  logic [65:0]  clean_block [2];
  logic [65:0]  flip_after [2];
  logic [7:0]   block_bip [2];
  logic [15:0]  ring_entry;
  logic [65:0]  s2_block [2];
  logic         s2_valid;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (s1_marker) begin
        clean_block[k] = {marker_payload({s1_pair, k[0]}, bip_ring[0][8 * k +: 8]), CONTROL_HEADER};
      end else begin
        clean_block[k] = {scrambled[64 * k +: 64], CONTROL_HEADER};
      end
      block_bip[k] = block_parity(clean_block[k]);
      if (!s1_marker) begin
        block_bip[k] = block_bip[k] ^ bip_ring[0][8 * k +: 8];
      end
      flip_after[k] = '0;
      if (s1_flip && (s1_flip_second == k[0])) begin
        if (s1_flip_header) begin
          flip_after[k][{6'd0, s1_flip_bit[0]}] = 1'b1;
        end else begin
          flip_after[k][s1_flip_bit + 7'd2] = 1'b1;
        end
      end
    end
    ring_entry = {block_bip[1], block_bip[0]};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int i = 0; i < 10; i++) begin
        bip_ring[i] <= '0;
      end
    end else if (s1_valid) begin
      for (int i = 0; i < 9; i++) begin
        bip_ring[i] <= bip_ring[i + 1];
      end
      bip_ring[9] <= ring_entry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 2; k++) begin
      s2_block[k] <= clean_block[k] ^ flip_after[k];
    end
  end

  // STAGING AND OUTPUT REGISTER
  // The first pair of a group waits in the staging register over the
  // coinciding edge. All four blocks load on the mid edge only (tx_mid), so
  // the partitions capture them a full core period later.
  logic         staging_enable;
  logic [131:0] staging;
  logic         output_enable;

  assign staging_enable = s2_valid & ~tx_mid;
  assign output_enable = (s2_valid & tx_mid) | ~core_rst_n;

  always_ff @(posedge core_clk) begin
    if (staging_enable) begin
      staging <= {s2_block[1], s2_block[0]};
    end
  end

  // Reset sits inside the enable, so synthesis can still gate the whole
  // register.
  always_ff @(posedge core_clk) begin
    if (output_enable) begin
      if (!core_rst_n) begin
        txq_data <= '0;
      end else begin
        txq_data <= {s2_block[1], s2_block[0], staging};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      txq_valid <= '0;
    end else if (tx_mid) begin
      txq_valid <= {4{s2_valid}};
    end
  end

  // COINCIDING EDGE CHECKS
  // The hold check on the core-to-tx hop assumes that the output register
  // never changes on a core edge that is also a tx_clk rising edge.
  logic [263:0] txq_data_previous;
  logic [3:0]   txq_valid_previous;
  logic         tx_mid_previous;
  logic         s2_valid_previous;
  logic         running_previous;
  logic         reset_seen;

  // The checks start once reset has been seen, since the registers they
  // compare mean nothing before it.
  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
    txq_data_previous <= txq_data;
    txq_valid_previous <= txq_valid;
    tx_mid_previous <= tx_mid;
    s2_valid_previous <= s2_valid;
    running_previous <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (reset_seen && core_rst_n && running_previous && !tx_mid_previous) begin
      output_stable_on_coinciding_edge: assert ((txq_data == txq_data_previous) && (txq_valid == txq_valid_previous));
    end
    if (reset_seen && core_rst_n && running_previous && tx_mid && s2_valid) begin
      first_pair_staged: assert (s2_valid_previous && !tx_mid_previous);
    end
  end

endmodule
