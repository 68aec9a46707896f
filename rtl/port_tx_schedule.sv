// Transmit frame counter, round issue and injection spacing for one port.
module port_tx_schedule (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        tx_mid,
  input  logic [13:0] am_spacing,
  input  logic        inject_busy,
  input  logic [1:0]  inject_kind,
  input  logic [4:0]  inject_lane,
  input  logic [5:0]  inject_bit,
  output logic        issue_valid,
  output logic [3:0]  issue_pair,       // lanes 2*pair and 2*pair+1
  output logic        issue_marker,
  output logic        inject_valid,     // also the applied pulse
  output logic [1:0]  inject_kind_out,
  output logic        inject_second,    // target is the odd lane of the pair
  output logic [5:0]  inject_bit_out
);

  // FRAME COUNTER
  // One count per tx_clk cycle, 33 per frame. Rounds are issued at words
  // 0, 6, 13, 19 and 26, and each takes five words, one per lane group.
  logic [5:0] frame_word;
  logic       word_active;
  logic [2:0] word_group;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_word <= 6'd0;
    end else if (tx_mid) begin
      if (frame_word == 6'd32) begin
        frame_word <= 6'd0;
      end else begin
        frame_word <= frame_word + 6'd1;
      end
    end
  end

  // The decode is registered in the cycle before each tx_mid cycle, when
  // frame_word already holds the word of that tx_mid cycle. The lane
  // compares for the injection request are registered with it.
  logic       word_active_q;
  logic [2:0] word_group_q;
  logic       first_match_q;
  logic       second_match_q;

  always_comb begin
    word_active = 1'b1;
    word_group = 3'd0;
    case (frame_word)
      6'd0, 6'd6, 6'd13, 6'd19, 6'd26: word_group = 3'd0;
      6'd1, 6'd7, 6'd14, 6'd20, 6'd27: word_group = 3'd1;
      6'd2, 6'd8, 6'd15, 6'd21, 6'd28: word_group = 3'd2;
      6'd3, 6'd9, 6'd16, 6'd22, 6'd29: word_group = 3'd3;
      6'd4, 6'd10, 6'd17, 6'd23, 6'd30: word_group = 3'd4;
      default: word_active = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_active_q <= 1'b1;
      word_group_q <= 3'd0;
      first_match_q <= 1'b0;
      second_match_q <= 1'b0;
    end else begin
      word_active_q <= word_active;
      word_group_q <= word_group;
      first_match_q <= (inject_lane[4:1] == {word_group, 1'b0});
      second_match_q <= (inject_lane[4:1] == {word_group_q, 1'b1});
    end
  end

  // PAIR ISSUE
  // The first pair of a group is issued in the tx_mid cycle and the second
  // pair in the cycle after, so the pipeline delivers the first pair to the
  // staging register just before a coinciding edge.
  logic       first_half;
  logic       second_pending;
  logic [2:0] second_group;
  logic       issue_now;
  logic [3:0] pair_now;
  logic       round_start;

  assign first_half = tx_mid & word_active_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      second_pending <= 1'b0;
      second_group <= 3'd0;
    end else begin
      second_pending <= first_half;
      second_group <= word_group_q;
    end
  end

  assign issue_now = first_half | second_pending;
  assign pair_now = first_half ? {word_group_q, 1'b0} : {second_group, 1'b1};
  assign round_start = first_half & (word_group_q == 3'd0);

  // MARKER ROUNDS
  // AM_SPACING data rounds lie between two marker rounds, and the spacing
  // is taken from the register at each marker. The first round after reset
  // is a marker round, so the first period always has the reset value.
  logic [13:0] data_rounds;
  logic [13:0] spacing_active;
  logic        upcoming_marker;
  logic        round_marker;
  logic        marker_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      data_rounds <= 14'h3fff;
      spacing_active <= 14'h3fff;
      upcoming_marker <= 1'b1;
      round_marker <= 1'b0;
    end else begin
      upcoming_marker <= (data_rounds == spacing_active);
      if (round_start) begin
        round_marker <= upcoming_marker;
        if (upcoming_marker) begin
          data_rounds <= 14'd0;
          spacing_active <= am_spacing;
        end else begin
          data_rounds <= data_rounds + 14'd1;
        end
      end
    end
  end

  assign marker_now = round_start ? upcoming_marker : round_marker;

  // INJECTION SPACING
  // Kinds 1 and 2 hit a lane at most once per marker period, so two flips
  // never cancel in one BIP3. Every kind keeps one clean data block after
  // the previous injection, so errored blocks never overlap. The lane
  // compares and lane_used lag the request by a cycle, so a request is
  // only acted on from its second busy cycle.
  logic        data_issue;
  logic        lane_match;
  logic        busy_settled;
  logic        recent;
  logic [19:0] lane_hit;
  logic        lane_used;
  logic        inject_now;

  assign data_issue = issue_now & ~marker_now;
  assign lane_match = first_half ? first_match_q : second_match_q;

  assign inject_now = data_issue
                    & inject_busy
                    & busy_settled
                    & ~inject_valid
                    & lane_match
                    & (inject_lane[0] | ~recent)
                    & ((inject_kind == 2'd0) | ~lane_used);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      recent <= 1'b0;
      lane_hit <= '0;
      lane_used <= 1'b0;
      busy_settled <= 1'b0;
    end else begin
      lane_used <= lane_hit[inject_lane];
      busy_settled <= inject_busy;
      if (data_issue) begin
        recent <= inject_now & inject_lane[0];
      end
      if (round_start & upcoming_marker) begin
        lane_hit <= '0;
      end else if (inject_now & (inject_kind != 2'd0)) begin
        lane_hit[inject_lane] <= 1'b1;
      end
    end
  end

  // ISSUE REGISTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_marker <= 1'b0;
      inject_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
      issue_marker <= marker_now;
      inject_valid <= inject_now;
    end
  end

  always_ff @(posedge core_clk) begin
    issue_pair <= pair_now;
    inject_kind_out <= inject_kind;
    inject_second <= inject_lane[0];
    inject_bit_out <= inject_bit;
  end

endmodule
