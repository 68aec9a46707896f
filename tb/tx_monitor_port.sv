`timescale 1ns / 1ps

module tx_monitor_port (
  input  logic [3:0]       tx_clk_out,
  input  logic [3:0][49:0] tx_data
);

  import pcs_tb_pkg::*;

  // SETTINGS
  bit      enabled = 0;
  realtime core_period = 0.969697;
  int      spacing_old = 63;
  int      spacing_new = 63;
  longint  switch_round = 0;         // periods from this marker round on use spacing_new
  int      prbs_order [4];           // 0 off, 9 or 31
  bit      verbose = 1;

  // COUNTS
  int      bad_headers;
  int      bit_errors;
  int      errored_blocks;
  int      checked_blocks;
  int      bip_errors [20];
  int      bip_checked;
  int      marker_errors;
  int      lane_map_errors;
  int      spacing_errors;
  int      lock_losses;
  int      markers_seen;
  int      last_distance [20];
  int      first_distance [20];      // data blocks from marker round 0 to round 1
  int      errored_lane [$];         // each errored block in turn: its lane, and its
  int      errored_row [$];          // data row in the marker period (0 follows the marker)
  longint  prbs_bits [4];
  longint  prbs_mismatch [4][4];     // standard taps, inverted, reciprocal taps, inverted

  // SLOT STATE, position q = 5k + s carries PCS lane k + 4s
  logic [63:0]  queue_low [20];          // bits not yet in a block
  logic [63:0]  queue_high [20];
  int           queued [20];
  longint       queue_start [20];        // stream position of queue bit 0
  bit           locked [20];
  int           good_headers [20];
  int           bad_run [20];
  int           lane_of [20];
  longint       round_of [20];
  int           since_marker [20];
  logic [7:0]   parity [20];
  bit           parity_valid [20];
  bit           have_marker [20];
  logic [63:0]  recent [20];             // newest bit at 63
  longint       received_bits [20];
  longint       first_marker_bit [20];   // -1 until found
  realtime      first_marker_launch [20];
  realtime      word_time [4][64];
  longint       word_count [4];
  logic [30:0]  prbs_history [4];

  // PORT STATE
  longint       cluster_round;
  realtime      cluster_time;
  longint       round_base [longint];
  logic [63:0]  payload_seen [128];      // aggregate block n at n mod 128
  bit           header_seen [128];
  int           row_seen [128];
  longint       index_seen [128];
  realtime      marker_launch [longint];   // key round * 20 + lane

  function automatic void restart();
    for (int q = 0; q < 20; q++) begin
      queue_low[q] = '0;
      queue_high[q] = '0;
      queued[q] = 0;
      queue_start[q] = 0;
      locked[q] = 0;
      good_headers[q] = 0;
      bad_run[q] = 0;
      lane_of[q] = -1;
      round_of[q] = -1;
      since_marker[q] = 0;
      parity[q] = '0;
      parity_valid[q] = 0;
      have_marker[q] = 0;
      recent[q] = '0;
      received_bits[q] = 0;
      first_marker_bit[q] = -1;
      first_marker_launch[q] = 0.0;
      bip_errors[q] = 0;
      last_distance[q] = -1;
      first_distance[q] = -1;
    end
    for (int k = 0; k < 4; k++) begin
      word_count[k] = 0;
      prbs_bits[k] = 0;
      prbs_history[k] = '0;
      for (int t = 0; t < 4; t++) begin
        prbs_mismatch[k][t] = 0;
      end
    end
    cluster_round = -1;
    cluster_time = 0.0;
    round_base.delete();
    for (int i = 0; i < 128; i++) begin
      index_seen[i] = -1;
    end
    marker_launch.delete();
    bad_headers = 0;
    bit_errors = 0;
    errored_blocks = 0;
    errored_lane.delete();
    errored_row.delete();
    checked_blocks = 0;
    bip_checked = 0;
    marker_errors = 0;
    lane_map_errors = 0;
    spacing_errors = 0;
    lock_losses = 0;
    markers_seen = 0;
  endfunction

  function automatic int spacing_of(input longint round);
    return (round >= switch_round) ? spacing_new : spacing_old;
  endfunction

  function automatic int expected_lane(input int q);
    return (q / 5) + 4 * (q % 5);
  endfunction

  function automatic int bip_total();
    int total;
    total = 0;
    for (int lane = 0; lane < 20; lane++) begin
      total += bip_errors[lane];
    end
    return total;
  endfunction

  function automatic int error_total();
    return bad_headers + bit_errors + errored_blocks + marker_errors + lane_map_errors + spacing_errors + lock_losses + bip_total();
  endfunction

  function automatic realtime launch_of(input int k, input longint bit_index);
    longint word_index;
    word_index = bit_index / 10;
    if (word_count[k] - word_index > 60) begin
      $display("BENCH FAIL tx monitor: word %0d of lane %0d is no longer recorded", word_index, k);
    end
    return word_time[k][word_index % 64] - core_period;
  endfunction

  // ROUND NUMBERING BY ARRIVAL TIME
  function automatic void enter_round(input realtime launch);
    if (cluster_round < 0 || launch - cluster_time > 6.6 * core_period * (spacing_of(cluster_round) + 1)) begin
      cluster_round++;
      cluster_time = launch;
      if (cluster_round == 0) begin
        round_base[0] = 0;
      end else begin
        round_base[cluster_round] = round_base[cluster_round - 1] + 20 * spacing_of(cluster_round - 1);
      end
    end
  endfunction

  // DESCRAMBLE CHECK
  function automatic void check_block(input longint index);
    logic [63:0] idle;
    int errors;
    if (index < 1 || index_seen[index % 128] != index || index_seen[(index - 1) % 128] != index - 1) begin
      return;
    end
    idle = descramble(payload_seen[index % 128], payload_seen[(index - 1) % 128]);
    errors = ones(idle ^ IDLE_PAYLOAD);
    checked_blocks++;
    bit_errors += errors;
    if (errors > 0 || !header_seen[index % 128]) begin
      errored_blocks++;
      errored_lane.push_back(int'(index % 20));
      errored_row.push_back(row_seen[index % 128]);
      if (verbose) begin
        $display("%t tx monitor: block %0d on lane %0d has %0d bit errors, header ok %0d", $realtime, index, index % 20, errors, header_seen[index % 128]);
      end
    end
  endfunction

  function automatic void take_marker(input int q, input logic [63:0] block, input logic [1:0] sync, input realtime launch);
    int lane;
    lane = marker_lane(block);
    if (lane < 0) begin
      lane = expected_lane(q);
    end
    markers_seen++;
    if (block[63:32] != ~block[31:0]) begin
      marker_errors++;
      $display("%t tx monitor: malformed marker at position %0d: %h", $realtime, q, block);
    end
    if (lane != expected_lane(q)) begin
      lane_map_errors++;
      $display("%t tx monitor: position %0d carries lane %0d, expected %0d", $realtime, q, lane, expected_lane(q));
    end
    if (have_marker[q]) begin
      if (parity_valid[q]) begin
        bip_checked++;
        if (block[31:24] != parity[q]) begin
          bip_errors[lane]++;
          if (verbose) begin
            $display("%t tx monitor: BIP3 mismatch on lane %0d: sent %h, computed %h", $realtime, lane, block[31:24], parity[q]);
          end
        end
      end
      last_distance[q] = since_marker[q];
      if (round_of[q] == 0) begin
        first_distance[q] = since_marker[q];
      end
      if (since_marker[q] != spacing_of(round_of[q])) begin
        spacing_errors++;
        $display("%t tx monitor: lane %0d markers %0d data blocks apart, expected %0d", $realtime, lane, since_marker[q], spacing_of(round_of[q]));
      end
    end
    enter_round(launch);
    if (have_marker[q] && round_of[q] + 1 != cluster_round) begin
      marker_errors++;
      $display("%t tx monitor: lane %0d went from marker round %0d to %0d", $realtime, lane, round_of[q], cluster_round);
    end
    round_of[q] = cluster_round;
    marker_launch[cluster_round * 20 + lane] = launch;
    parity[q] = bip_of(block, sync);
    parity_valid[q] = 1;
    since_marker[q] = 0;
    have_marker[q] = 1;
    lane_of[q] = lane;
  endfunction

  function automatic void take_data(input int q, input logic [63:0] block, input logic [1:0] sync);
    longint index;
    parity[q] = parity[q] ^ bip_of(block, sync);
    if (have_marker[q]) begin
      if (since_marker[q] >= spacing_of(round_of[q])) begin
        spacing_errors++;
        $display("%t tx monitor: lane %0d has no marker after %0d data blocks", $realtime, lane_of[q], since_marker[q]);
        have_marker[q] = 0;
        return;
      end
      index = round_base[round_of[q]] + 20 * since_marker[q] + lane_of[q];
      payload_seen[index % 128] = block;
      header_seen[index % 128] = (sync == HEADER_CONTROL);
      row_seen[index % 128] = since_marker[q];
      index_seen[index % 128] = index;
      check_block(index);
      check_block(index + 1);
    end
    since_marker[q]++;
  endfunction

  function automatic void take_block(input int q, input logic [63:0] block, input logic [1:0] sync, input realtime launch);
    bit looks_marker;
    if (sync[0] == sync[1]) begin
      bad_headers++;
      bad_run[q]++;
      if (verbose) begin
        $display("%t tx monitor: invalid sync header on lane %0d", $realtime, expected_lane(q));
      end
      if (bad_run[q] >= 8) begin
        locked[q] = 0;
        good_headers[q] = 0;
        have_marker[q] = 0;
        lock_losses++;
        $display("%t tx monitor: position %0d lost block lock", $realtime, q);
      end
    end else begin
      bad_run[q] = 0;
    end
    // A marker is due at its position once the lane has one. Elsewhere only
    // a full match counts, since 24 bits of scrambled data match one of the
    // 20 codes about once in a million blocks.
    looks_marker = sync == HEADER_CONTROL && marker_lane(block) >= 0 && block[55:32] == ~block[23:0];
    if (have_marker[q] && since_marker[q] == spacing_of(round_of[q])) begin
      take_marker(q, block, sync, launch);
    end else if (looks_marker) begin
      if (have_marker[q]) begin
        spacing_errors++;
        $display("%t tx monitor: lane %0d sends a marker %0d data blocks after the last", $realtime, lane_of[q], since_marker[q]);
      end
      take_marker(q, block, sync, launch);
    end else begin
      take_data(q, block, sync);
    end
  endfunction

  // First marker round after reset: the stream is searched for the header
  // and M0 to M2 of the slot's lane, since block lock comes too late for it.
  function automatic void search_first_marker(input int q);
    longint start;
    logic [25:0] pattern;
    logic [63:0] window;
    pattern = {MARKER_CODE[expected_lane(q)], HEADER_CONTROL};
    for (int newest = 0; newest < 10; newest++) begin
      window = recent[q] >> (29 + newest);
      start = received_bits[q] - 26 - (9 - newest);
      if (first_marker_bit[q] < 0 && start >= 0 && window[25:0] == pattern) begin
        first_marker_bit[q] = start;
        first_marker_launch[q] = launch_of(q / 5, start);
        enter_round(first_marker_launch[q]);
        if (cluster_round != 0) begin
          marker_errors++;
          $display("%t tx monitor: first marker of lane %0d is not in the first round", $realtime, expected_lane(q));
        end
        marker_launch[expected_lane(q)] = first_marker_launch[q];
        markers_seen++;
      end
    end
  endfunction

  // A slot that found its first marker takes its block numbering from it.
  function automatic void anchor(input int q, input longint block_start);
    longint distance;
    distance = block_start - first_marker_bit[q];
    if (distance % 66 != 0) begin
      marker_errors++;
      $display("%t tx monitor: lane %0d block boundary %0d bits off its first marker", $realtime, expected_lane(q), distance % 66);
      return;
    end
    if (distance / 66 - 1 > spacing_of(0) || distance == 0) begin
      return;
    end
    have_marker[q] = 1;
    parity_valid[q] = 0;
    round_of[q] = 0;
    lane_of[q] = expected_lane(q);
    since_marker[q] = int'(distance / 66) - 1;
  endfunction

  // GEARBOX AND BLOCK LOCK
  // An invalid header while unlocked slips the boundary by one bit.
  function automatic void take_bits(input int q, input logic [9:0] bits);
    logic [63:0] payload;
    logic [1:0] sync;
    logic [63:0] low;
    logic [63:0] high;
    int count;
    recent[q] = (recent[q] >> 10) | (64'(bits) << 54);
    received_bits[q] = received_bits[q] + 10;
    if (first_marker_bit[q] < 0) begin
      search_first_marker(q);
    end
    low = queue_low[q];
    high = queue_high[q];
    count = queued[q];
    queue_append(low, high, count, 64'(bits), 10);
    while (count >= 66) begin
      sync = low[1:0];
      payload = (low >> 2) | (high << 62);
      if (!locked[q]) begin
        if (sync[0] != sync[1]) begin
          good_headers[q]++;
          if (good_headers[q] == 64) begin
            locked[q] = 1;
            bad_run[q] = 0;
          end
        end else begin
          good_headers[q] = 0;
          queue_drop(low, high, count, 1);
          queue_start[q] = queue_start[q] + 1;
          continue;
        end
      end else begin
        if (!have_marker[q] && first_marker_bit[q] >= 0 && round_of[q] < 0) begin
          anchor(q, queue_start[q]);
        end
        take_block(q, payload, sync, launch_of(q / 5, queue_start[q]));
      end
      queue_drop(low, high, count, 33);
      queue_drop(low, high, count, 33);
      queue_start[q] = queue_start[q] + 66;
    end
    queue_low[q] = low;
    queue_high[q] = high;
    queued[q] = count;
  endfunction

  // PRBS, x^31 + x^28 + 1 or x^9 + x^5 + 1, serial from bit 0
  function automatic void take_prbs(input int k, input logic [49:0] word);
    logic [30:0] history;
    logic standard;
    logic reciprocal;
    logic data;
    history = prbs_history[k];
    for (int i = 0; i < 50; i++) begin
      data = word[i];
      if (prbs_order[k] == 31) begin
        standard = history[27] ^ history[30];
        reciprocal = history[2] ^ history[30];
      end else begin
        standard = history[4] ^ history[8];
        reciprocal = history[3] ^ history[8];
      end
      if (prbs_bits[k] >= 31) begin
        prbs_mismatch[k][0] += longint'(data != standard);
        prbs_mismatch[k][1] += longint'(data == standard);
        prbs_mismatch[k][2] += longint'(data != reciprocal);
        prbs_mismatch[k][3] += longint'(data == reciprocal);
      end
      history = {history[29:0], data};
      prbs_bits[k]++;
    end
    prbs_history[k] = history;
  endfunction

  function automatic int prbs_form(input int k);
    int best;
    best = 0;
    for (int t = 1; t < 4; t++) begin
      if (prbs_mismatch[k][t] < prbs_mismatch[k][best]) begin
        best = t;
      end
    end
    return best;
  endfunction

  initial begin
    restart();
    for (int k = 0; k < 4; k++) begin
      prbs_order[k] = 0;
    end
  end

  // PHY LANES, sampled mid-word on the forwarded clock
  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(posedge tx_clk_out[k]) begin
      logic [49:0] word;
      logic [9:0] bits;
      word = tx_data[k];
      if (enabled) begin
        word_time[k][word_count[k] % 64] = $realtime;
        word_count[k]++;
        if (prbs_order[k] != 0) begin
          take_prbs(k, word);
        end else begin
          for (int s = 0; s < 5; s++) begin
            for (int i = 0; i < 10; i++) begin
              bits[i] = word[5 * i + s];
            end
            take_bits(5 * k + s, bits);
          end
        end
      end
    end
  end

endmodule
