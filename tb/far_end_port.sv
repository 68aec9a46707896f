`timescale 1ns / 1ps

module far_end_port (
  input  logic [3:0]       rx_clk,
  output logic [3:0][49:0] rx_word
);

  import pcs_tb_pkg::*;

  // SETTINGS, set by the test before start()
  bit          running = 0;
  int          spacing = 63;         // data blocks between markers
  int          lane_at [20];         // PCS lane carried at position 5k+s
  int          skew_bits [20];       // delay of each position
  realtime     noise_until [20];     // random bits until then, stream still runs
  logic [1:0]  stuck [4];            // 0 none, 1 stuck at 0, 2 stuck at 1
  int          corrupt_lane;         // one marker corrupted
  int          corrupt_round;
  int          corrupt_bit;
  int          header_error_lane;    // invalid sync headers on a run of data blocks
  int          header_error_first;
  int          header_error_last;
  int          fault_first [20][6];  // header faults on data blocks of a lane, six ranges
  int          fault_last [20][6];
  int          fault_kind [20][6];   // 1 invalid headers, 2 invalid and data headers in turn, 3 data headers
  int          corrupt_all_first;    // markers of every lane corrupted over these rounds
  int          corrupt_all_last;
  int          corrupt_all_every;    // every this many rounds in that range

  // AGGREGATE SCRAMBLED STREAM
  logic [63:0] stream [$];
  logic [57:0] scrambler;

  function automatic logic [63:0] stream_at(input int index);
    while (stream.size() <= index) begin
      stream.push_back(scramble(IDLE_PAYLOAD, scrambler));
    end
    return stream[index];
  endfunction

  // PER-POSITION STATE
  logic [63:0]  queue_low [20];      // bits still to send
  logic [63:0]  queue_high [20];
  int           queued [20];
  int           delay_left [20];
  int           block_index [20];
  logic [7:0]   parity [20];
  logic [7:0]   line_parity [20];    // parity of the bits as sent
  bit           line_parity_valid [20];
  int           bip_mismatches [20]; // BIP3 fields that differ from line_parity

  function automatic void default_map();
    for (int q = 0; q < 20; q++) begin
      lane_at[q] = (q / 5) + 4 * (q % 5);
      skew_bits[q] = 0;
      noise_until[q] = 0.0;
    end
    for (int k = 0; k < 4; k++) begin
      stuck[k] = 2'd0;
    end
    corrupt_lane = -1;
    corrupt_round = -1;
    corrupt_bit = 0;
    header_error_lane = -1;
    header_error_first = 0;
    header_error_last = -1;
    for (int lane = 0; lane < 20; lane++) begin
      for (int r = 0; r < 6; r++) begin
        fault_first[lane][r] = 0;
        fault_last[lane][r] = -1;
        fault_kind[lane][r] = 0;
      end
    end
    corrupt_all_first = 0;
    corrupt_all_last = -1;
    corrupt_all_every = 1;
    spacing = 63;
  endfunction

  // Data blocks and marker rounds already queued on the most advanced position
  function automatic int data_index_now();
    int latest;
    latest = 0;
    for (int q = 0; q < 20; q++) begin
      if ((block_index[q] / (spacing + 1)) * spacing + block_index[q] % (spacing + 1) > latest) begin
        latest = (block_index[q] / (spacing + 1)) * spacing + block_index[q] % (spacing + 1);
      end
    end
    return latest;
  endfunction

  function automatic int round_now();
    int latest;
    latest = 0;
    for (int q = 0; q < 20; q++) begin
      if (block_index[q] / (spacing + 1) > latest) begin
        latest = block_index[q] / (spacing + 1);
      end
    end
    return latest;
  endfunction

  function automatic void add_faults(input int lane, input int range, input int first, input int count, input int kind);
    fault_first[lane][range] = first;
    fault_last[lane][range] = first + count - 1;
    fault_kind[lane][range] = kind;
  endfunction

  // Sync header of a data block: 00, 11 and, for kind 2, the data header 10
  function automatic logic [1:0] data_header(input int lane, input int data_index);
    int step;
    for (int r = 0; r < 6; r++) begin
      if (data_index >= fault_first[lane][r] && data_index <= fault_last[lane][r] && fault_kind[lane][r] == 3) begin
        return HEADER_DATA;
      end
      if (data_index >= fault_first[lane][r] && data_index <= fault_last[lane][r]) begin
        step = (data_index - fault_first[lane][r]) % ((fault_kind[lane][r] == 2) ? 3 : 2);
        return (step == 0) ? 2'b00 : ((step == 1) ? 2'b11 : HEADER_DATA);
      end
    end
    return HEADER_CONTROL;
  endfunction

  // Physical lane k carries what lane order[k] would carry
  function automatic void swap_lanes(input int order [4]);
    int saved [20];
    saved = lane_at;
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 5; s++) begin
        lane_at[5 * k + s] = saved[5 * order[k] + s];
      end
    end
  endfunction

  function automatic int position_of(input int lane);
    for (int q = 0; q < 20; q++) begin
      if (lane_at[q] == lane) begin
        return q;
      end
    end
    return -1;
  endfunction

  function automatic void start(input logic [57:0] seed);
    stream.delete();
    scrambler = seed;
    for (int q = 0; q < 20; q++) begin
      delay_left[q] = skew_bits[q];
      queue_low[q] = '0;
      queue_high[q] = '0;
      queued[q] = 0;
      block_index[q] = 0;
      parity[q] = '0;
      line_parity[q] = '0;
      line_parity_valid[q] = 0;
      bip_mismatches[q] = 0;
    end
    running = 1;
  endfunction

  function automatic void next_block(input int q);
    int lane;
    int period;
    int round;
    int offset;
    int data_index;
    logic [63:0] payload;
    logic [63:0] low;
    logic [63:0] high;
    int count;
    logic [1:0] sync;
    lane = lane_at[q];
    period = spacing + 1;
    round = block_index[q] / period;
    offset = block_index[q] % period;
    block_index[q] = block_index[q] + 1;
    sync = HEADER_CONTROL;
    if (offset == 0) begin
      payload = marker_payload(lane, parity[q]);
      parity[q] = bip_of(payload, HEADER_CONTROL);
      if ((lane == corrupt_lane && round == corrupt_round) ||
          (round >= corrupt_all_first && round <= corrupt_all_last && (round - corrupt_all_first) % corrupt_all_every == 0)) begin
        payload[corrupt_bit] = ~payload[corrupt_bit];
      end
      if (line_parity_valid[q] && payload[31:24] != line_parity[q]) begin
        bip_mismatches[q]++;
      end
      line_parity[q] = bip_of(payload, sync);
      line_parity_valid[q] = 1;
    end else begin
      data_index = round * spacing + offset - 1;
      payload = stream_at(20 * data_index + lane);
      parity[q] = parity[q] ^ bip_of(payload, HEADER_CONTROL);
      sync = data_header(lane, data_index);
      if (lane == header_error_lane && data_index >= header_error_first && data_index <= header_error_last) begin
        sync = 2'b00;
      end
      line_parity[q] = line_parity[q] ^ bip_of(payload, sync);
    end
    low = queue_low[q];
    high = queue_high[q];
    count = queued[q];
    queue_append(low, high, count, 64'(sync), 2);
    queue_append(low, high, count, payload, 64);
    queue_low[q] = low;
    queue_high[q] = high;
    queued[q] = count;
  endfunction

  function automatic logic [9:0] next_bits(input int q);
    logic [9:0] bits;
    logic [63:0] low;
    logic [63:0] high;
    int count;
    if (delay_left[q] >= 10) begin
      delay_left[q] = delay_left[q] - 10;
      return 10'($urandom);
    end
    if (delay_left[q] > 0) begin
      low = queue_low[q];
      high = queue_high[q];
      count = queued[q];
      queue_append(low, high, count, 64'($urandom) & ((64'd1 << delay_left[q]) - 1), delay_left[q]);
      queue_low[q] = low;
      queue_high[q] = high;
      queued[q] = count;
      delay_left[q] = 0;
    end
    while (queued[q] < 10) begin
      next_block(q);
    end
    low = queue_low[q];
    high = queue_high[q];
    count = queued[q];
    bits = low[9:0];
    queue_drop(low, high, count, 10);
    queue_low[q] = low;
    queue_high[q] = high;
    queued[q] = count;
    if ($realtime < noise_until[q]) begin
      bits = 10'($urandom);
    end
    return bits;
  endfunction

  // PHY LANES
  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(posedge rx_clk[k]) begin
      logic [49:0] word;
      logic [9:0] bits;
      word = '0;
      if (running) begin
        for (int s = 0; s < 5; s++) begin
          bits = next_bits(5 * k + s);
          for (int i = 0; i < 10; i++) begin
            word[5 * i + s] = bits[i];
          end
        end
      end
      if (stuck[k] == 2'd1) begin
        word = '0;
      end
      if (stuck[k] == 2'd2) begin
        word = '1;
      end
      rx_word[k] <= word;
    end
  end

endmodule
