`timescale 1ns / 1ps

// Partition bench: one pcs_lane, a far end on its PHY lane and the top's
// receive queue handshake on its east edge. It checks the receive queue at
// the partition's ports, which the top's bench sees only through the
// deskew: each PCS lane's entries start with the marker that declares
// marker lock, and a marker entry follows every AM_SPACING data entries,
// through block lock, lock loss after four bad markers, and AM_SPACING
// changes that restart the lock.
module pcs_lane_tb;

  import pcs_tb_pkg::*;

  localparam int SPACING = 63;
  localparam real RX_PERIOD_NS = 1.9392;
  localparam real RX_OFFSET_NS = 0.23;

  // Inputs change 580 ps after the rx_clk falling edge that takes them, as
  // at the top's PHY pins
  localparam real RX_VALID_NS = 0.58;

  // Entries written before a lock restart may still be in the FIFO and the
  // head registers for about 30 ns after AM_SPACING changes
  localparam real RESTART_GUARD_NS = 100.0;

  realtime core_period = 0.969697;
  real     period_argument;
  string   test_name;
  int      failures = 0;

  // PORTS
  logic        rx_clk = 0;
  logic        rx_rst_n = 0;
  logic [49:0] rx_data = '0;
  logic [49:0] tx_data;
  logic        tx_clk_out;
  logic        core_clk = 0;
  logic        tx_clk = 0;
  logic        core_rst_n = 0;
  logic        tx_rst_n = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [4:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic [13:0] cfg_am_spacing = 14'(SPACING);
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        rxq_valid;
  logic [63:0] rxq_payload;
  logic        rxq_header_ok;
  logic [4:0]  rxq_lane;
  logic        rxq_marker;
  logic        rxq_pop = 0;
  logic [65:0] txq_data = '0;
  logic        txq_valid = 0;
  logic [4:0]  lane_locked;
  logic        lane_overflow;
  logic [1:0]  scan_out;

  pcs_lane dut (
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
    .tx_data        (tx_data),
    .tx_clk_out     (tx_clk_out),
    .core_clk       (core_clk),
    .tx_clk         (tx_clk),
    .core_rst_n     (core_rst_n),
    .tx_rst_n       (tx_rst_n),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_am_spacing (cfg_am_spacing),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .rxq_valid      (rxq_valid),
    .rxq_payload    (rxq_payload),
    .rxq_header_ok  (rxq_header_ok),
    .rxq_lane       (rxq_lane),
    .rxq_marker     (rxq_marker),
    .rxq_pop        (rxq_pop),
    .txq_data       (txq_data),
    .txq_valid      (txq_valid),
    .lane_locked    (lane_locked),
    .lane_overflow  (lane_overflow),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // FAR END
  // The far end makes a port's four PHY lanes; this partition takes PHY lane
  // 0, whose slot s carries PCS lane 4s.
  logic [3:0]       far_clk;
  logic [3:0][49:0] far_word;

  assign far_clk = {4{rx_clk}};

  far_end_port u_far (
    .rx_clk  (far_clk),
    .rx_word (far_word)
  );

  always @(negedge rx_clk) begin
    rx_data <= #(core_period + RX_VALID_NS) far_word[0];
  end

  // CLOCKS
  // tx_clk is core_clk divided by two, as the top makes it
  bit clocks_go = 0;

  initial begin
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    tx_clk <= ~tx_clk;
  end

  initial begin
    wait (clocks_go);
    #(RX_OFFSET_NS);
    forever begin
      #(RX_PERIOD_NS / 2.0);
      rx_clk = ~rx_clk;
    end
  end

  // WATCHDOG
  realtime watchdog_ns = 40000.0;

  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run %s still going at %0t", test_name, $realtime);
    $finish;
  end

  // CHECKS
  // A run ends at its first failure; with +keep_going it lists every one.
  bit keep_going = 0;

  function automatic void fail(input string what);
    failures++;
    $display("BENCH FAIL %0t %s", $realtime, what);
    if (!keep_going) begin
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endfunction

  // RECEIVE QUEUE
  // The top takes the head in one cycle and pops it from a register in the
  // next, in which it may not take. Per PCS lane the bench keeps whether a
  // marker entry has declared lock since the last reset or restart, the
  // data entries since the last marker entry, and the far end's data block
  // that the next data entry must carry.
  bit      declared [20];
  int      since_marker [20];
  bit      interrupted [20];       // lock lost or restarted since the last marker entry
  longint  next_data [20];         // data block index of the next data entry, -1 until known
  int      entries [20];
  int      marker_entries [20];
  int      bad_markers [20];
  bit      quiet = 0;              // no entry may arrive
  int      overflows = 0;

  function automatic void forget_lock();
    for (int lane = 0; lane < 20; lane++) begin
      declared[lane] = 0;
      interrupted[lane] = 1;
      next_data[lane] = -1;
    end
  endfunction

  function automatic longint find_data_index(input int lane, input logic [63:0] payload);
    int latest;
    latest = u_far.data_index_now();
    for (int d = latest; d >= 0 && d > latest - 4 * (SPACING + 1); d--) begin
      if (u_far.stream_at(20 * d + lane) == payload) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic void take_entry(input int lane, input bit marker, input bit header_ok, input logic [63:0] payload);
    string where;
    where = $sformatf("PCS lane %0d, entry %0d", lane, entries[lane]);
    entries[lane]++;
    check(!quiet, $sformatf("%s arrived while no slot may hold marker lock", where));
    check(lane % 4 == 0, $sformatf("%s: this PHY lane carries PCS lanes 0, 4, 8, 12 and 16 only", where));
    check(header_ok, $sformatf("%s: header not ok", where));
    if (marker) begin
      marker_entries[lane]++;
      if (payload[23:0] != MARKER_CODE[lane] || payload[55:32] != ~payload[23:0]) begin
        bad_markers[lane]++;
      end
      if (declared[lane] && !interrupted[lane]) begin
        check(since_marker[lane] == SPACING,
              $sformatf("%s: marker entry after %0d data entries, expected %0d", where, since_marker[lane], SPACING));
      end
      if (interrupted[lane]) begin
        next_data[lane] = -1;
      end
      declared[lane] = 1;
      interrupted[lane] = 0;
      since_marker[lane] = 0;
    end else begin
      check(declared[lane], $sformatf("%s: data entry before the marker that declares marker lock", where));
      since_marker[lane]++;
      check(since_marker[lane] <= SPACING,
            $sformatf("%s: %0d data entries since the last marker entry, at most %0d", where, since_marker[lane], SPACING));
      if (next_data[lane] < 0) begin
        next_data[lane] = find_data_index(lane, payload);
        check(next_data[lane] >= 0, $sformatf("%s: payload %h was not sent on this lane", where, payload));
      end else begin
        check(payload == u_far.stream_at(20 * int'(next_data[lane]) + lane),
              $sformatf("%s: payload %h, the far end sent %h as data block %0d", where, payload,
                        u_far.stream_at(20 * int'(next_data[lane]) + lane), next_data[lane]));
      end
      next_data[lane]++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rxq_pop <= 1'b0;
    end else begin
      rxq_pop <= rxq_valid && !rxq_pop;
      if (rxq_valid && !rxq_pop) begin
        take_entry(int'(rxq_lane), rxq_marker, rxq_header_ok, rxq_payload);
      end
      if (lane_overflow) begin
        overflows++;
      end
    end
  end

  // Lock loss of a slot, seen at lane_locked
  logic [4:0] locked_before = '0;

  always @(posedge core_clk) begin
    for (int s = 0; s < 5; s++) begin
      if (locked_before[s] && !lane_locked[s]) begin
        interrupted[4 * s] = 1;
      end
    end
    locked_before <= lane_locked;
  end

  // STEPS
  task automatic wait_all_locked(input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (lane_locked != 5'b11111) begin
      @(posedge core_clk);
      if ($realtime - start > limit) begin
        fail($sformatf("%s: lane_locked %b after %0.1f ns", what, lane_locked, limit));
        return;
      end
    end
  endtask

  task automatic wait_marker_entries(input int count);
    int target [20];
    for (int s = 0; s < 5; s++) begin
      target[4 * s] = marker_entries[4 * s] + count;
    end
    for (int s = 0; s < 5; s++) begin
      while (marker_entries[4 * s] < target[4 * s]) begin
        @(posedge core_clk);
      end
    end
  endtask

  function automatic realtime marker_period();
    return (SPACING + 1) * 20.0 * 66.0 / 103.125;
  endfunction

  // A new AM_SPACING. Entries written before the restart may arrive during
  // the guard time, after which each lane must declare lock anew.
  task automatic change_spacing(input int spacing);
    @(posedge core_clk);
    cfg_am_spacing <= 14'(spacing);
    #(RESTART_GUARD_NS);
    forget_lock();
  endtask

  // Just after a marker entry of PCS lane 0, so that the next markers
  // come about a whole period later
  task automatic wait_after_marker();
    int markers;
    markers = marker_entries[0];
    while (marker_entries[0] == markers) begin
      @(posedge core_clk);
    end
    #(20.0);
  endtask

  task automatic run_queue();
    int corrupt_first;
    int entries_before [20];

    // reset, block lock and marker lock
    u_far.default_map();
    u_far.spacing = SPACING;
    u_far.start(58'h2B7E151628AED2A);
    forget_lock();
    clocks_go = 1;
    #(25.0);
    rx_rst_n = 1;
    #(10.0);
    @(negedge core_clk);
    core_rst_n = 1;
    tx_rst_n = 1;
    wait_all_locked(4.0 * marker_period(), "after reset");
    wait_marker_entries(4);

    // four bad markers in a row on every lane lose lock, and lock returns
    // at the second good marker after them
    corrupt_first = u_far.round_now() + 2;
    u_far.corrupt_all_first = corrupt_first;
    u_far.corrupt_all_last = corrupt_first + 3;
    while (u_far.round_now() <= corrupt_first + 5) begin
      @(posedge core_clk);
    end
    wait_all_locked(4.0 * marker_period(), "after four bad markers");
    wait_marker_entries(3);
    for (int s = 0; s < 5; s++) begin
      check(bad_markers[4 * s] == 3, $sformatf("PCS lane %0d: %0d bad marker entries, expected the three taken while locked",
                                               4 * s, bad_markers[4 * s]));
    end

    // AM_SPACING one above the far end's: no lock and no entry
    wait_after_marker();
    change_spacing(SPACING + 1);
    quiet = 1;
    #(3.0 * marker_period());
    check(lane_locked == 5'b00000, $sformatf("lane_locked %b with AM_SPACING one above the far end's", lane_locked));
    quiet = 0;

    // back to the far end's spacing
    change_spacing(SPACING);
    wait_all_locked(4.0 * marker_period(), "after AM_SPACING returns");
    wait_marker_entries(2);
    check(overflows == 0, $sformatf("%0d FIFO overflows", overflows));
    for (int s = 0; s < 5; s++) begin
      check(entries[4 * s] > 8 * SPACING, $sformatf("PCS lane %0d: only %0d entries", 4 * s, entries[4 * s]));
    end
  endtask

  initial begin
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "queue";
    end
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      core_period = period_argument;
    end
    if (test_name == "queue") begin
      run_queue();
    end else begin
      fail($sformatf("unknown run %s", test_name));
    end
    for (int s = 0; s < 5; s++) begin
      $display("PCS lane %0d: %0d entries, %0d markers", 4 * s, entries[4 * s], marker_entries[4 * s]);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
