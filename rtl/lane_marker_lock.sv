// Alignment marker lock and PCS lane number, after IEEE 802.3 82.2.18.3.
module lane_marker_lock (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] block,            // held for at least six cycles
  input  logic        block_valid,
  input  logic        block_lock,
  input  logic [13:0] am_spacing,       // data blocks between markers
  input  logic        restart,          // AM_SPACING changed, with its first cycle
  output logic        step,             // the block is decided in this cycle
  output logic        marker_position,  // with step
  output logic        bip_check,        // with step
  output logic        write_valid,      // one cycle after step
  output logic        write_marker,
  output logic [4:0]  lane,
  output logic        am_lock,
  output logic        am_invalid        // one cycle after step
);

  // M0, M1, M2 of PCS lanes 0 to 19 (IEEE 802.3 Table 82-2), M0 in the low
  // byte as it sits in payload bits 7:0. M4 to M6 are their complements.
  function automatic logic [23:0] marker(input int lane_number);
    case (lane_number)
      0:       return 24'h2168C1;
      1:       return 24'h8E719D;
      2:       return 24'hE84B59;
      3:       return 24'h7B954D;
      4:       return 24'h0907F5;
      5:       return 24'hC214DD;
      6:       return 24'h264A9A;
      7:       return 24'h66457B;
      8:       return 24'h7624A0;
      9:       return 24'hFBC968;
      10:      return 24'h996CFD;
      11:      return 24'h5591B9;
      12:      return 24'hB2B95C;
      13:      return 24'hBDF81A;
      14:      return 24'hCAC783;
      15:      return 24'hCD3635;
      16:      return 24'h4C31C4;
      17:      return 24'hB7D6AD;
      18:      return 24'h2A665F;
      default: return 24'hE5F0C0;
    endcase
  endfunction

  // payload bits 23:0 and 55:32
  logic [23:0] marker_low;
  logic [23:0] marker_high;
  logic        block_unused;

  assign block_unused = ^{block[65:58], block[33:26]};

  assign marker_low  = block[25:2];
  assign marker_high = block[57:34];

  // STAGE 1: PATTERN COMPARE
  logic        valid_1;
  logic [19:0] match_1;
  logic        complement_1;
  logic        control_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= block_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 20; l++) begin
      match_1[l] <= (marker_low == marker(l));
    end
    complement_1 <= (marker_high == ~marker_low);
    control_1    <= block[0] && !block[1];
  end

  // STAGE 2: LANE NUMBER AND POSITION
  logic        valid_2;
  logic        marker_valid_2;
  logic [4:0]  found_lane_2;
  logic        expected_2;
  logic [13:0] am_counter;
  logic [4:0]  found_lane;

  always_comb begin
    found_lane = '0;
    for (int l = 0; l < 20; l++) begin
      if (match_1[l]) begin
        found_lane = found_lane | 5'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  // A counter at or beyond the spacing marks the expected position, so a
  // smaller AM_SPACING leads to invalid markers and a relock, not a stall.
  always_ff @(posedge clk) begin
    marker_valid_2 <= control_1 && complement_1 && (match_1 != '0);
    found_lane_2   <= found_lane;
    expected_2     <= (am_counter >= am_spacing);
  end

  // STAGE 3: LOCK STATE
  typedef enum logic [1:0] {
    FIND_FIRST,
    COUNT_SECOND,
    LOCKED
  } state_t;

  state_t     state;
  logic [1:0] invalid_count;
  logic       lane_match;
  logic       at_expected;
  logic       lock_lost;

  assign step        = valid_2 && block_lock;
  assign lane_match  = marker_valid_2 && (found_lane_2 == lane);
  assign at_expected = expected_2 && (state != FIND_FIRST);
  assign lock_lost   = (state == LOCKED) && at_expected && !lane_match && (invalid_count == 2'd3);

  assign marker_position = (state == FIND_FIRST) ? marker_valid_2 : at_expected;
  assign bip_check       = at_expected && ((state == LOCKED) || lane_match) && !restart;
  assign am_lock         = (state == LOCKED);

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock || restart) begin
      state         <= FIND_FIRST;
      am_counter    <= '0;
      invalid_count <= '0;
      lane          <= '0;
    end else if (valid_2) begin
      am_counter <= at_expected ? '0 : am_counter + 1'b1;
      case (state)
        FIND_FIRST: begin
          if (marker_valid_2) begin
            state      <= COUNT_SECOND;
            lane       <= found_lane_2;
            am_counter <= '0;
          end
        end
        COUNT_SECOND: begin
          if (at_expected) begin
            if (lane_match) begin
              state         <= LOCKED;
              invalid_count <= '0;
            end else begin
              state <= FIND_FIRST;
            end
          end
        end
        LOCKED: begin
          if (at_expected) begin
            if (lane_match) begin
              invalid_count <= '0;
            end else if (lock_lost) begin
              state <= FIND_FIRST;
            end else begin
              invalid_count <= invalid_count + 1'b1;
            end
          end
        end
        default: begin
          state <= FIND_FIRST;
        end
      endcase
    end
  end

  // Once locked, the block at every expected position is passed on as a
  // marker whatever it holds. The block that completes the lock is the
  // first one written, and the one that loses it is not written. A block
  // decided as the lock restarts is neither written nor counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_marker <= 1'b0;
      am_invalid   <= 1'b0;
    end else begin
      write_valid  <= step && !restart &&
                      (((state == LOCKED) && !lock_lost) ||
                       ((state == COUNT_SECOND) && at_expected && lane_match));
      write_marker <= at_expected;
      am_invalid   <= step && !restart && (state == LOCKED) && at_expected && !lane_match;
    end
  end

endmodule
