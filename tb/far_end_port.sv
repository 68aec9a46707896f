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
    spacing = 63;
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
      if (lane == corrupt_lane && round == corrupt_round) begin
        payload[corrupt_bit] = ~payload[corrupt_bit];
      end
    end else begin
      data_index = round * spacing + offset - 1;
      payload = stream_at(20 * data_index + lane);
      parity[q] = parity[q] ^ bip_of(payload, HEADER_CONTROL);
      if (lane == header_error_lane && data_index >= header_error_first && data_index <= header_error_last) begin
        sync = 2'b00;
      end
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
