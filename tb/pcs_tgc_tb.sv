`timescale 1ns / 1ps

module pcs_tgc_tb;

  import pcs_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CYCLE_LO = 12'h004;
  localparam logic [11:0] CYCLE_HI = 12'h008;

  localparam logic [11:0] PORT_CTRL = 12'h00;
  localparam logic [11:0] AM_SPACING = 12'h04;
  localparam logic [11:0] PORT_STATUS = 12'h08;
  localparam logic [11:0] INJECT = 12'h0C;
  localparam logic [11:0] CHECKED_LO = 12'h10;
  localparam logic [11:0] CHECKED_HI = 12'h14;
  localparam logic [11:0] ERRORED = 12'h18;
  localparam logic [11:0] BIT_ERRORS = 12'h1C;
  localparam logic [11:0] SLOTS_LO = 12'h20;
  localparam logic [11:0] SLOTS_HI = 12'h24;
  localparam logic [11:0] ALIGNMENTS = 12'h28;
  localparam logic [11:0] LANE_LOSSES = 12'h2C;
  localparam logic [11:0] SNAP_CTRL = 12'h30;
  localparam logic [11:0] SNAP_SLOTS_LO = 12'h34;
  localparam logic [11:0] SNAP_SLOTS_HI = 12'h38;
  localparam logic [11:0] SNAP_CYCLE_LO = 12'h3C;
  localparam logic [11:0] SNAP_CYCLE_HI = 12'h40;
  localparam logic [11:0] PORT_CLEAR = 12'h44;

  localparam logic [11:0] LANE_CTRL = 12'h00;
  localparam logic [11:0] LANE_STATUS = 12'h04;
  localparam logic [11:0] LANE_MAP = 12'h08;
  localparam logic [11:0] PRBS_INJECT = 12'h0C;
  localparam logic [11:0] PRBS_ERRORS = 12'h10;
  localparam logic [11:0] PRBS_TIME_LO = 12'h14;
  localparam logic [11:0] PRBS_TIME_HI = 12'h18;
  localparam logic [11:0] LANE_CLEAR = 12'h1C;
  localparam logic [11:0] BIP_ERRORS = 12'h20;
  localparam logic [11:0] SH_ERRORS = 12'h34;
  localparam logic [11:0] AM_INVALID = 12'h48;
  localparam logic [11:0] OVERFLOWS = 12'h5C;

  localparam logic [31:0] SKEW_ERROR = 32'h100;
  localparam logic [31:0] INJECT_DROPPED = 32'h200;
  localparam logic [31:0] OVERFLOW = 32'h400;

  localparam logic [31:0] LOOPBACK = 32'h1;
  localparam logic [31:0] TX_PRBS = 32'h10;
  localparam logic [31:0] PRBS9 = 32'h20;
  localparam logic [31:0] RX_PRBS = 32'h100;

  // IEEE 802.3 Clause 82.2.7: 16,383 data blocks between alignment markers
  localparam int STANDARD_SPACING = 16383;
  localparam int SHORT_SPACING = 63;

  // Skew at the PHY pins that always aligns, and that always sets SKEW_ERROR
  localparam int MAX_SKEW_BLOCKS = 17;
  localparam int EXCESS_SKEW_BLOCKS = 23;

  // Injections on both sides of a marker round: attempts, aim and step.
  // The lane 0 marker of a round is complete at the tx pins 21 to 23 ns
  // after the round is issued, and lane 19 of the last data round before
  // it is issued 3 to 5 core cycles earlier. A register write reaches the
  // generator 9 to 12 ns after it is started, and the next write 22 to 25
  // ns after that. The lane 19 request must arrive 10 to 14 core cycles
  // before its issue, so that the lane 0 request behind it arrives before
  // the first data round after the marker round. The aim is the middle of
  // that window, and the attempts step across it and beyond.
  localparam int BOUNDARY_ATTEMPTS = 10;
  localparam realtime BOUNDARY_LEAD_NS = 46.7;
  localparam realtime BOUNDARY_STEP_NS = 0.9;

  // Schedule after reset: E0 is the first core_clk rising edge that samples
  // rst_n high, the output register first loads at E0 + 9 and lane group g
  // of round 0 at E0 + 9 + 2g. The first bit of each block is launched at the
  // pins 5 core cycles after its load.
  localparam int FIRST_LOAD_EDGE = 9;
  localparam int TX_LATENCY_CYCLES = 5;

  // Receive snapshot timeout of the lane window
  localparam int SNAPSHOT_TIMEOUT = 256;

  // RUN SETTINGS
  string   test_name;
  real     period_argument;
  realtime core_period = 0.969697;
  realtime watchdog_ns = 50000.0;
  bit      keep_going = 0;           // +keep_going: run on past the first failure
  bit      clocks_go = 0;
  int      failures = 0;
  realtime release_time = 0.0;       // last release of rst_n

  // CLOCKS
  logic       core_clk = 0;
  logic       hclk = 0;
  logic       scan_clk = 0;
  logic [7:0] rx_clk_free = '0;
  logic [7:0] rx_clk;
  real        rx_ppm [2];            // per port
  real        rx_offset [2];         // first edge after the core_clk edge, ns
  bit         rx_running [8];
  bit         loop_source [8];       // rx_clk and rx_data follow the lane's own tx pins
  bit         hclk_running = 1;
  bit         core_running = 1;
  longint     core_cycles = 0;
  longint     rx_edges = 0;          // rising edges of rx_clk0

  // RESETS
  logic       rst_n = 0;
  logic       hresetn = 0;
  logic [7:0] rx_rst_n = '1;

  // AHB
  logic        hsel = 0;
  logic [11:0] haddr = '0;
  logic        hwrite = 0;
  logic [1:0]  htrans = '0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  bit          data_phase = 0;

  // PHY
  logic [7:0][49:0] rx_data;
  logic [7:0][49:0] tx_data;
  logic [7:0]       tx_clk_out;
  logic [3:0][49:0] far_word0;
  logic [3:0][49:0] far_word1;
  logic [7:0][49:0] loop_word = '0;
  logic [1:0]       loop_stuck [8];
  longint           loop_words [8];
  longint           loop_flip_word [8];   // flip looped bits from this word on
  longint           loop_flip_count [8];  // for this many words
  logic [49:0]      loop_flip_mask [8];   // these bits
  longint           loop_flip_every [8];  // in every this many words of the range
  bit               loop_clock_held [8];  // the looped clock stands low

  // SCAN: functional unless a run sets scan_mode, which starts scan_clk
  logic        scan_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  // DESIGN
  pcs_tgc dut (
    .rx_clk0(rx_clk[0]),
    .rx_rst_n0(rx_rst_n[0]),
    .rx_data0(rx_data[0]),
    .tx_data0(tx_data[0]),
    .tx_clk_out0(tx_clk_out[0]),
    .rx_clk1(rx_clk[1]),
    .rx_rst_n1(rx_rst_n[1]),
    .rx_data1(rx_data[1]),
    .tx_data1(tx_data[1]),
    .tx_clk_out1(tx_clk_out[1]),
    .rx_clk2(rx_clk[2]),
    .rx_rst_n2(rx_rst_n[2]),
    .rx_data2(rx_data[2]),
    .tx_data2(tx_data[2]),
    .tx_clk_out2(tx_clk_out[2]),
    .rx_clk3(rx_clk[3]),
    .rx_rst_n3(rx_rst_n[3]),
    .rx_data3(rx_data[3]),
    .tx_data3(tx_data[3]),
    .tx_clk_out3(tx_clk_out[3]),
    .rx_clk4(rx_clk[4]),
    .rx_rst_n4(rx_rst_n[4]),
    .rx_data4(rx_data[4]),
    .tx_data4(tx_data[4]),
    .tx_clk_out4(tx_clk_out[4]),
    .rx_clk5(rx_clk[5]),
    .rx_rst_n5(rx_rst_n[5]),
    .rx_data5(rx_data[5]),
    .tx_data5(tx_data[5]),
    .tx_clk_out5(tx_clk_out[5]),
    .rx_clk6(rx_clk[6]),
    .rx_rst_n6(rx_rst_n[6]),
    .rx_data6(rx_data[6]),
    .tx_data6(tx_data[6]),
    .tx_clk_out6(tx_clk_out[6]),
    .rx_clk7(rx_clk[7]),
    .rx_rst_n7(rx_rst_n[7]),
    .rx_data7(rx_data[7]),
    .tx_data7(tx_data[7]),
    .tx_clk_out7(tx_clk_out[7]),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .hwrite(hwrite),
    .htrans(htrans),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .scan_clk(scan_clk),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAR END AND TRANSMIT MONITORS
  far_end_port u_far0 (
    .rx_clk(rx_clk[3:0]),
    .rx_word(far_word0)
  );

  far_end_port u_far1 (
    .rx_clk(rx_clk[7:4]),
    .rx_word(far_word1)
  );

  tx_monitor_port u_monitor0 (
    .tx_clk_out(tx_clk_out[3:0]),
    .tx_data(tx_data[3:0])
  );

  tx_monitor_port u_monitor1 (
    .tx_clk_out(tx_clk_out[7:4]),
    .tx_data(tx_data[7:4])
  );

  // PHY LANES: far end or loopback of the lane's own transmit pins
  // Zero-delay simulation clocks the capture flops at the pin, where the
  // receive tree puts them 180 to 220 ps behind it and the data route 40 to
  // 60 ps. Each word is therefore driven as those flops see it: valid from
  // 580 ps after its rising edge until 100 ps before the next, and its
  // changing bits take either value in between. A receive domain clocked on
  // the wrong edge then takes those bits.
  localparam real RX_VALID_NS = 0.58;
  localparam real RX_CHANGE_NS = 0.1;

  logic [63:0] pin_noise = 64'h9E3779B97F4A7C15;

  function automatic logic [49:0] next_pin_noise();
    pin_noise = pin_noise ^ (pin_noise << 13);
    pin_noise = pin_noise ^ (pin_noise >> 7);
    pin_noise = pin_noise ^ (pin_noise << 17);
    return pin_noise[49:0];
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_phy
    logic [49:0] launched;
    logic [49:0] pins = '0;

    assign rx_clk[k] = loop_source[k] ? (tx_clk_out[k] && !loop_clock_held[k]) : rx_clk_free[k];
    assign launched = loop_source[k] ? loop_word[k] : ((k < 4) ? far_word0[k % 4] : far_word1[k % 4]);
    assign rx_data[k] = pins;

    // The word launched at a rising edge is taken at the falling edge and
    // driven one cycle later, so it never races the edge that makes it.
    always @(negedge rx_clk[k]) begin
      logic [49:0] next;
      next = launched;
      pins <= #(core_period - RX_CHANGE_NS) pins ^ ((pins ^ next) & next_pin_noise());
      pins <= #(core_period + RX_VALID_NS) next;
    end

    always @(posedge tx_clk_out[k]) begin
      logic [49:0] word;
      word = tx_data[k];
      if (loop_words[k] >= loop_flip_word[k] && loop_words[k] < loop_flip_word[k] + loop_flip_count[k] &&
          (loop_words[k] - loop_flip_word[k]) % loop_flip_every[k] == 0) begin
        word = word ^ loop_flip_mask[k];
      end
      if (loop_stuck[k] == 2'd1) begin
        word = '0;
      end
      if (loop_stuck[k] == 2'd2) begin
        word = '1;
      end
      loop_words[k] = loop_words[k] + 1;
      loop_word[k] <= word;
    end
  end

  // scan_clk at 100 MHz while scan_mode is set, standing low otherwise
  always begin
    wait (scan_mode);
    #(5.0);
    scan_clk = scan_mode && !scan_clk;
  end

  // CLOCKS
  // One process places every edge on an exact grid, so ppm offsets hold over
  // long runs. The four receive clocks of a port share one source, and a
  // stopped clock stops and restarts low.
  initial begin
    realtime next_core;
    realtime next_hclk;
    realtime next_rx [2];
    realtime now;
    logic    rx_phase [2];
    wait (clocks_go);
    next_core = core_period / 2.0;
    next_hclk = 0.37;
    for (int port = 0; port < 2; port++) begin
      next_rx[port] = core_period / 2.0 + rx_offset[port];
      rx_phase[port] = 1'b0;
    end
    forever begin
      now = next_core;
      if (next_hclk < now) begin
        now = next_hclk;
      end
      for (int port = 0; port < 2; port++) begin
        if (next_rx[port] < now) begin
          now = next_rx[port];
        end
      end
      #(now - $realtime);
      if (next_core < now + 0.0005) begin
        if (core_running || core_clk) begin
          core_clk = ~core_clk;
        end
        next_core = next_core + core_period / 2.0;
      end
      if (next_hclk < now + 0.0005) begin
        if (hclk_running || hclk) begin
          hclk = ~hclk;
        end
        next_hclk = next_hclk + 1.25;
      end
      for (int port = 0; port < 2; port++) begin
        if (next_rx[port] < now + 0.0005) begin
          rx_phase[port] = ~rx_phase[port];
          for (int k = 4 * port; k < 4 * port + 4; k++) begin
            if (rx_running[k] || rx_clk_free[k]) begin
              rx_clk_free[k] = rx_phase[port];
            end
          end
          next_rx[port] = next_rx[port] + core_period / (1.0 + rx_ppm[port] * 1.0e-6);
        end
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  always @(posedge rx_clk[0]) begin
    rx_edges <= rx_edges + 1;
  end

  assign hready = data_phase ? hreadyout : 1'b1;

  // PIN RULES
  int  reset_low_cycles = 0;
  bit  tx_reset_reported = 0;
  int  hreset_low_cycles = 0;
  bit  hready_reset_reported = 0;

  // tx_data is 0 while rst_n is held, once the reset has reached the pins
  always @(negedge core_clk) begin
    if (rst_n) begin
      reset_low_cycles = 0;
    end else begin
      reset_low_cycles = reset_low_cycles + 1;
    end
    if (reset_low_cycles > 16 && tx_data != '0 && !tx_reset_reported) begin
      tx_reset_reported = 1;
      fail($sformatf("tx_data is not 0 %0d core cycles into rst_n", reset_low_cycles));
    end
  end

  // AHB-Lite: a slave keeps HREADYOUT high in reset
  always @(posedge hclk) begin
    if (hresetn) begin
      hreset_low_cycles = 0;
    end else begin
      hreset_low_cycles = hreset_low_cycles + 1;
    end
    if (hreset_low_cycles > 1 && !hreadyout && !hready_reset_reported) begin
      hready_reset_reported = 1;
      fail("hreadyout is low while hresetn is held");
    end
  end

  // LANE 0 MARKERS AND ZERO WORDS AT THE TX PINS
  // Slot 0 of a port's first partition carries PCS lane 0. A marker is
  // matched on its header and on both copies of M0 to M2, BIP3 aside.
  realtime lane0_marker_time [2];
  longint  lane0_markers [2] = '{0, 0};
  bit      zero_word_seen [8];

  for (genvar port = 0; port < 2; port++) begin : g_lane0_markers
    logic [75:0] recent = '0;            // newest bit at 75

    always @(posedge tx_clk_out[4 * port]) begin
      logic [65:0] block;
      for (int i = 0; i < 10; i++) begin
        recent = {tx_data[4 * port][5 * i], recent[75:1]};
        block = recent[75:10];
        if (block[1:0] == HEADER_CONTROL && block[25:2] == MARKER_CODE[0] && block[57:34] == ~MARKER_CODE[0]) begin
          lane0_marker_time[port] = $realtime;
          lane0_markers[port] = lane0_markers[port] + 1;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_zero_words
    always @(posedge tx_clk_out[k]) begin
      if (tx_data[k] == '0) begin
        zero_word_seen[k] = 1;
      end
    end
  end

  // WATCHDOG
  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: run %s still going at %0t", test_name, $realtime);
    $finish;
  end

  // CHECKS
  // A run ends at its first failure, since that is all a mutant run has to
  // show. With +keep_going it lists every failure instead.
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

  function automatic void check_equal(input longint got, input longint want, input string what);
    if (got != want) begin
      fail($sformatf("%s: got %0d, expected %0d", what, got, want));
    end
  endfunction

  function automatic logic [11:0] port_base(input int port);
    return 12'h100 + 12'h080 * 12'(port);
  endfunction

  function automatic logic [11:0] lane_base(input int partition);
    return 12'h400 + 12'h080 * 12'(partition);
  endfunction

  function automatic realtime block_time();
    return 13.2 * core_period;
  endfunction

  function automatic realtime marker_period(input int spacing);
    return (spacing + 1) * block_time();
  endfunction

  // AHB MASTER
  // One process runs every transfer. Verilator inlines each task call into
  // the calling process, so a transfer written out at each of hundreds of
  // call sites made the C++ compile take about 25 minutes.
  // Inputs change at the falling edge of hclk, 1.25 ns after the rising
  // edge, which is the input delay the slave is timed for.
  bit          request_valid = 0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  bit          request_at_once;
  logic [1:0]  request_trans = 2'd2;  // NONSEQ
  bit          request_select = 1;
  logic [31:0] response_data;
  bit          last_error;
  bit          last_aborted;
  int          last_waited;

  initial begin : ahb_master
    bit error_first;
    int waited;
    forever begin
      wait (request_valid);
      if (!request_at_once) begin
        @(negedge hclk);
      end
      hsel = request_select;
      haddr = request_address;
      hwrite = request_write;
      htrans = request_trans;
      hsize = request_size;

      // address phase ends at the next rising edge
      @(posedge hclk);
      @(negedge hclk);
      hsel = 1'b0;
      htrans = 2'd0;
      hwrite = 1'b0;
      hwdata = request_write ? request_data : 32'h0;
      data_phase = 1;
      error_first = 0;
      waited = 0;
      last_aborted = 0;
      while (!hreadyout && hresetn) begin
        error_first = hresp;
        waited++;
        if (waited > 4000) begin
          $display("BENCH FAIL AHB transfer to %h did not end", request_address);
          $finish;
        end
        @(negedge hclk);
      end
      last_aborted = !hresetn;
      last_waited = waited;
      response_data = hrdata;
      last_error = hresp && !last_aborted;
      if (last_error && !error_first) begin
        fail($sformatf("ERROR response to %h without its first cycle", request_address));
      end
      @(posedge hclk);
      data_phase = 0;
      request_valid = 0;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [2:0] size, input bit at_once, output logic [31:0] rdata);
    request_write = write;
    request_address = address;
    request_data = wdata;
    request_size = size;
    request_at_once = at_once;
    request_valid = 1;
    wait (!request_valid);
    rdata = response_data;
  endtask

  // A transfer that the slave must not start: IDLE, BUSY, or hsel low
  task automatic ahb_ignored(input logic [1:0] trans, input bit select, input logic [11:0] address,
                             input logic [31:0] data, input string what);
    logic [31:0] unused;
    request_trans = trans;
    request_select = select;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused);
    request_trans = 2'd2;
    request_select = 1;
    check(!last_error && last_waited == 0, $sformatf("%s: %0d wait states, error %0d", what, last_waited, last_error));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused);
    check(!last_error, $sformatf("write %h got ERROR", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data);
    check(!last_error, $sformatf("read %h got ERROR", address));
  endtask

  task automatic reg_read_error(input logic [11:0] address, input string what);
    logic [31:0] data;
    ahb_transfer(1'b0, address, 32'h0, 3'd2, 1'b0, data);
    check(last_error, $sformatf("%s: read %h got OKAY", what, address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want) begin
      fail($sformatf("%s: %h reads %h, expected %h", what, address, data, want));
    end
  endtask

  // COUNTERS
  typedef struct {
    longint checked;
    longint errored;
    longint bit_errors;
    longint slots;
    longint alignments;
    longint losses;
    logic [31:0] status;
  } port_counts_t;

  typedef struct {
    longint bip [5];
    longint header [5];
    longint marker [5];
    longint overflows;
    logic [31:0] status;
    logic [31:0] map;
  } lane_counts_t;

  task automatic read_port(input int port, output port_counts_t counts);
    logic [31:0] low;
    logic [31:0] high;
    logic [11:0] base;
    base = port_base(port);
    reg_read(base + PORT_STATUS, counts.status);
    reg_read(base + CHECKED_LO, low);
    reg_read(base + CHECKED_HI, high);
    counts.checked = {high[15:0], low};
    reg_read(base + ERRORED, low);
    counts.errored = low;
    reg_read(base + BIT_ERRORS, low);
    counts.bit_errors = low;
    reg_read(base + SLOTS_LO, low);
    reg_read(base + SLOTS_HI, high);
    counts.slots = {high[15:0], low};
    reg_read(base + ALIGNMENTS, low);
    counts.alignments = low;
    reg_read(base + LANE_LOSSES, low);
    counts.losses = low;
  endtask

  task automatic read_lane(input int partition, output lane_counts_t counts);
    logic [31:0] value;
    logic [11:0] base;
    base = lane_base(partition);
    reg_read(base + LANE_STATUS, counts.status);
    reg_read(base + LANE_MAP, counts.map);
    for (int s = 0; s < 5; s++) begin
      reg_read(base + BIP_ERRORS + 12'(4 * s), value);
      counts.bip[s] = value;
      reg_read(base + SH_ERRORS + 12'(4 * s), value);
      counts.header[s] = value;
      reg_read(base + AM_INVALID + 12'(4 * s), value);
      counts.marker[s] = value;
    end
    reg_read(base + OVERFLOWS, value);
    counts.overflows = value;
  endtask

  task automatic show_port(input int port, input port_counts_t counts);
    $display("%0t port %0d: status %h checked %0d errored %0d bit errors %0d slots %0d alignments %0d losses %0d",
             $realtime, port, counts.status, counts.checked, counts.errored, counts.bit_errors, counts.slots,
             counts.alignments, counts.losses);
  endtask

  // A port that is aligned and counts nothing; -1 skips a count
  task automatic check_port_clean(input int port, input longint alignments, input longint losses, input string what);
    port_counts_t counts;
    read_port(port, counts);
    show_port(port, counts);
    check(counts.status[0], $sformatf("%s: port %0d not aligned", what, port));
    check(counts.status[1], $sformatf("%s: port %0d lanes not locked", what, port));
    check((counts.status & (SKEW_ERROR | OVERFLOW)) == 0, $sformatf("%s: port %0d status %h", what, port, counts.status));
    check(counts.checked > 0, $sformatf("%s: port %0d checked no block", what, port));
    check_equal(counts.errored, 0, $sformatf("%s: port %0d errored blocks", what, port));
    check_equal(counts.bit_errors, 0, $sformatf("%s: port %0d bit errors", what, port));
    if (alignments >= 0) begin
      check_equal(counts.alignments, alignments, $sformatf("%s: port %0d alignments", what, port));
    end
    if (losses >= 0) begin
      check_equal(counts.losses, losses, $sformatf("%s: port %0d lost alignments", what, port));
    end
  endtask

  // Lane counters all zero, and the lane map as the far end sends it
  task automatic check_lanes_clean(input int port, input bit far_end, input string what);
    lane_counts_t counts;
    int expected;
    for (int p = 0; p < 4; p++) begin
      read_lane(4 * port + p, counts);
      check(counts.status[4:0] == 5'h1F, $sformatf("%s: partition %0d locked %b", what, 4 * port + p, counts.status[4:0]));
      for (int s = 0; s < 5; s++) begin
        if (far_end) begin
          expected = (port == 0) ? u_far0.lane_at[5 * p + s] : u_far1.lane_at[5 * p + s];
        end else begin
          expected = p + 4 * s;
        end
        check_equal(counts.map[5 * s +: 5], expected, $sformatf("%s: LANE_MAP of partition %0d slot %0d", what, 4 * port + p, s));
        check_equal(counts.bip[s], 0, $sformatf("%s: BIP_ERRORS of partition %0d slot %0d", what, 4 * port + p, s));
        check_equal(counts.header[s], 0, $sformatf("%s: SH_ERRORS of partition %0d slot %0d", what, 4 * port + p, s));
        check_equal(counts.marker[s], 0, $sformatf("%s: AM_INVALID of partition %0d slot %0d", what, 4 * port + p, s));
      end
      check_equal(counts.overflows, 0, $sformatf("%s: OVERFLOWS of partition %0d", what, 4 * port + p));
    end
  endtask

  task automatic wait_aligned(input int port, input realtime limit, input string what);
    logic [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(port_base(port) + PORT_STATUS, status);
      if (status[0]) begin
        $display("%0t port %0d aligned (%s)", $realtime, port, what);
        return;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("%s: port %0d not aligned after %0.0f ns, status %h", what, port, limit, status));
        return;
      end
      #(150.0);
    end
  endtask

  task automatic wait_checked(input int port);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(port_base(port) + CHECKED_LO, value);
      if (value != 0) begin
        return;
      end
      if ($realtime - start > 2000.0) begin
        fail($sformatf("port %0d checks no block after aligning", port));
        return;
      end
      #(50.0);
    end
  endtask

  // Lane slot that carries a PCS lane, from LANE_MAP
  task automatic find_lane(input int port, input int lane, output int partition, output int slot);
    logic [31:0] map;
    partition = -1;
    slot = -1;
    for (int p = 4 * port; p < 4 * port + 4; p++) begin
      reg_read(lane_base(p) + LANE_MAP, map);
      for (int s = 0; s < 5; s++) begin
        if (map[5 * s +: 5] == 5'(lane)) begin
          partition = p;
          slot = s;
        end
      end
    end
    check(partition >= 0, $sformatf("PCS lane %0d of port %0d is in no LANE_MAP", lane, port));
  endtask

  // RESET AND SETUP
  task automatic power_on();
    rst_n = 1'b0;
    hresetn = 1'b0;
    u_monitor0.restart();
    u_monitor1.restart();
    u_monitor0.enabled = 1;
    u_monitor1.enabled = 1;

    // The PHY asserts rx_rst_n once it is powered, here 32 core cycles into
    // the core reset. By then the core and tx resets have set each
    // partition's loopback sequencer, whose outputs also gate the clears of
    // the clock mux and of the receive datapath reset. From a random start
    // those clears can already be low at time 0 and see no falling edge,
    // and the datapath reset synchronizer then keeps the state it started
    // in, because the mux stops its clock while rx_rst_n is low.
    repeat (32) @(posedge core_clk);
    rx_rst_n = '0;
    repeat (10) @(posedge core_clk);
    rx_rst_n = '1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    rst_n = 1'b1;
    release_time = $realtime;
    repeat (16) @(posedge core_clk);
  endtask

  task automatic set_spacing(input int spacing);
    reg_write(port_base(0) + AM_SPACING, spacing);
    reg_write(port_base(1) + AM_SPACING, spacing);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    logic [31:0] first;
    longint elapsed;
    reg_expect(ID, 32'h50435301, "ID");
    for (int port = 0; port < 2; port++) begin
      reg_expect(port_base(port) + PORT_CTRL, 32'h1, "PORT_CTRL reset");
      reg_expect(port_base(port) + AM_SPACING, 32'h3FFF, "AM_SPACING reset");
      reg_expect(port_base(port) + INJECT, 32'h0, "INJECT reset");
      reg_expect(port_base(port) + SNAP_CTRL, 32'h0, "SNAP_CTRL reset");
    end
    for (int p = 0; p < 8; p++) begin
      reg_expect(lane_base(p) + LANE_CTRL, 32'h0, "LANE_CTRL reset");
    end

    // cycle counter runs from the end of the core reset
    reg_read(CYCLE_LO, first);
    elapsed = longint'(($realtime - release_time) / core_period);
    reg_read(CYCLE_LO, value);
    check(value > first, "CYCLE_LO does not advance");
    check(longint'(value) <= longint'(($realtime - release_time) / core_period) && longint'(value) + 40 >= elapsed,
          $sformatf("CYCLE_LO reads %0d, %0d core cycles after the rst_n release", value, elapsed));
    reg_expect(CYCLE_HI, 32'h0, "CYCLE_HI");

    // ERROR responses
    reg_read_error(12'h010, "unlisted global address");
    reg_read_error(port_base(0) + 12'h048, "unlisted port address");
    reg_read_error(12'h200, "address between windows");
    reg_read_error(lane_base(3) + 12'h060, "unlisted lane address");
    reg_read_error(port_base(1) + 12'h005, "unaligned address");
    ahb_transfer(1'b1, port_base(0) + AM_SPACING, 32'h40, 3'd1, 1'b0, value);
    check(last_error, "16-bit write gets OKAY");
    reg_expect(port_base(0) + AM_SPACING, 32'h3FFF, "AM_SPACING after a refused 16-bit write");
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'h50435301, "ID after a write");
  endtask

  // THROUGHPUT, whole marker periods between two snapshots
  task automatic measure_throughput(input int periods, output real slowest);
    longint slots [2][2];
    longint cycles [2][2];
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] control;
    real rate;
    slowest = 1000.0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int port = 0; port < 2; port++) begin
        reg_write(port_base(port) + SNAP_CTRL, 32'h1);
      end
      for (int port = 0; port < 2; port++) begin
        realtime start;
        start = $realtime;
        forever begin
          reg_read(port_base(port) + SNAP_CTRL, control);
          if (control[1:0] == 2'b10) begin
            break;
          end
          if ($realtime - start > 2.0 * marker_period(SHORT_SPACING)) begin
            fail($sformatf("port %0d snapshot not taken, SNAP_CTRL %h", port, control));
            break;
          end
          #(40.0);
        end
        reg_read(port_base(port) + SNAP_SLOTS_LO, low);
        reg_read(port_base(port) + SNAP_SLOTS_HI, high);
        slots[port][pass] = {high[15:0], low};
        reg_read(port_base(port) + SNAP_CYCLE_LO, low);
        reg_read(port_base(port) + SNAP_CYCLE_HI, high);
        cycles[port][pass] = {high[15:0], low};
      end
      if (pass == 0) begin
        #(periods * marker_period(SHORT_SPACING));
      end
    end
    for (int port = 0; port < 2; port++) begin
      longint delta_slots;
      longint delta_cycles;
      delta_slots = slots[port][1] - slots[port][0];
      delta_cycles = cycles[port][1] - cycles[port][0];
      rate = (delta_cycles > 0) ? (real'(delta_slots) * 66.0) / (real'(delta_cycles) * core_period) : 0.0;
      $display("port %0d: %0d block slots in %0d core cycles, %0.4f Gb/s", port, delta_slots, delta_cycles, rate);
      check(delta_slots >= 10000, $sformatf("port %0d window has %0d block slots", port, delta_slots));
      check(delta_slots % (20 * (SHORT_SPACING + 1)) == 0, $sformatf("port %0d window of %0d slots is not whole marker periods", port, delta_slots));
      if (rate < slowest) begin
        slowest = rate;
      end
    end
  endtask

  // TRANSMIT LATENCY FROM THE FIRST MARKER ROUND
  // core_clk rises at (n + 1/2) periods, and E0 is the first rise after the
  // release of rst_n.
  int max_latency_cycles = -1;

  function automatic void check_tx_latency(input int port);
    real launch;
    real latency;
    real first;
    real first_edge;
    int q;
    first = -1.0;
    first_edge = ($floor(release_time / core_period - 0.5) + 1.5) * core_period;
    for (int lane = 0; lane < 20; lane++) begin
      q = (lane % 4) * 5 + lane / 4;
      if (port == 0) begin
        check(u_monitor0.first_marker_bit[q] >= 0, $sformatf("port 0 lane %0d: no marker round after reset", lane));
        check(u_monitor0.first_marker_bit[q] % 10 == 0, $sformatf("port 0 lane %0d: first marker at bit offset %0d", lane, u_monitor0.first_marker_bit[q] % 10));
        launch = u_monitor0.first_marker_launch[q];
      end else begin
        check(u_monitor1.first_marker_bit[q] >= 0, $sformatf("port 1 lane %0d: no marker round after reset", lane));
        check(u_monitor1.first_marker_bit[q] % 10 == 0, $sformatf("port 1 lane %0d: first marker at bit offset %0d", lane, u_monitor1.first_marker_bit[q] % 10));
        launch = u_monitor1.first_marker_launch[q];
      end
      latency = (launch - first_edge) / core_period - FIRST_LOAD_EDGE - 2.0 * (lane / 4);
      if (first < 0.0) begin
        first = latency;
        $display("port %0d: transmit latency %0.2f core cycles on lane 0", port, latency);
      end
      if (latency > first + 0.01 || latency < first - 0.01) begin
        fail($sformatf("port %0d lane %0d: transmit latency %0.2f core cycles, lane 0 has %0.2f", port, lane, latency, first));
      end
      if (latency < 0.5 || latency > 16.01) begin
        fail($sformatf("port %0d lane %0d: transmit latency %0.2f core cycles", port, lane, latency));
      end
      if (latency > TX_LATENCY_CYCLES + 0.01 || latency < TX_LATENCY_CYCLES - 0.01) begin
        fail($sformatf("port %0d lane %0d: transmit latency %0.2f core cycles, the pipeline gives %0d", port, lane, latency,
                       TX_LATENCY_CYCLES));
      end
      if (int'(latency) > max_latency_cycles) begin
        max_latency_cycles = int'(latency);
      end
    end
  endfunction

  function automatic void check_monitor(input int port, input string what);
    int errors;
    int checked;
    errors = (port == 0) ? u_monitor0.error_total() : u_monitor1.error_total();
    checked = (port == 0) ? u_monitor0.checked_blocks : u_monitor1.checked_blocks;
    check_equal(errors, 0, $sformatf("%s: transmit errors seen on port %0d", what, port));
    check(checked > 1000, $sformatf("%s: transmit monitor of port %0d checked %0d blocks", what, port, checked));
  endfunction

  // RUNS
  // INJECTION
  task automatic inject(input int port, input int kind, input int lane, input int bit_index);
    logic [31:0] request;
    request = 32'h8000_0000 | (32'(kind) << 16) | (32'(lane) << 8) | 32'(bit_index);
    reg_write(port_base(port) + INJECT, request);
  endtask

  task automatic wait_inject_idle(input int port, input string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(port_base(port) + INJECT, value);
      if (!value[31]) begin
        return;
      end
      if ($realtime - start > 2.5 * marker_period(SHORT_SPACING)) begin
        fail($sformatf("%s: INJECT of port %0d still busy, %h", what, port, value));
        return;
      end
      #(30.0);
    end
  endtask

  task automatic read_slot_counter(input int port, input int lane, input logic [11:0] offset, output longint count);
    int partition;
    int slot;
    logic [31:0] value;
    find_lane(port, lane, partition, slot);
    count = -1;
    if (partition >= 0) begin
      reg_read(lane_base(partition) + offset + 12'(4 * slot), value);
      count = value;
    end
  endtask

  // Each kind against the table, with the spacing cases of two close requests
  task automatic run_injections(input int port);
    logic [31:0] value;
    port_counts_t earlier;
    port_counts_t later;
    longint count;
    int bip_expected [20];
    int header_expected [20];
    longint bip_before [20];
    longint header_before [20];
    int monitor_bits;
    int monitor_blocks;
    int monitor_headers;
    int monitor_bip [20];
    int placed;

    for (int lane = 0; lane < 20; lane++) begin
      bip_expected[lane] = 0;
      header_expected[lane] = 0;
      read_slot_counter(port, lane, BIP_ERRORS, bip_before[lane]);
      read_slot_counter(port, lane, SH_ERRORS, header_before[lane]);
    end
    read_port(port, earlier);
    monitor_bits = (port == 0) ? u_monitor0.bit_errors : u_monitor1.bit_errors;
    monitor_blocks = (port == 0) ? u_monitor0.errored_blocks : u_monitor1.errored_blocks;
    monitor_headers = (port == 0) ? u_monitor0.bad_headers : u_monitor1.bad_headers;
    for (int lane = 0; lane < 20; lane++) begin
      monitor_bip[lane] = (port == 0) ? u_monitor0.bip_errors[lane] : u_monitor1.bip_errors[lane];
    end

    // one of each kind
    inject(port, 0, 3, 10);
    wait_inject_idle(port, "kind 0");
    inject(port, 1, 5, 3);
    wait_inject_idle(port, "kind 1 low bit");
    bip_expected[5] += 1;
    inject(port, 1, 7, 40);
    wait_inject_idle(port, "kind 1 high bit");
    bip_expected[7] += 1;
    inject(port, 2, 9, 0);
    wait_inject_idle(port, "kind 2 bit 0");
    bip_expected[9] += 1;
    header_expected[9] += 1;
    inject(port, 2, 11, 1);
    wait_inject_idle(port, "kind 2 bit 1");
    bip_expected[11] += 1;
    header_expected[11] += 1;
    inject(port, 3, 2, 0);
    wait_inject_idle(port, "kind 3");
    reg_read(port_base(port) + INJECT, value);
    check_equal(value, 32'h0003_0200, $sformatf("port %0d INJECT reads back the last request", port));

    // same lane twice in one marker period: the second waits for the next
    inject(port, 1, 13, 20);
    wait_inject_idle(port, "first of two on one lane");
    inject(port, 1, 13, 20);
    bip_expected[13] += 2;
    reg_read(port_base(port) + PORT_STATUS, value);
    if (value[2]) begin
      inject(port, 1, 16, 30);
      reg_read(port_base(port) + PORT_STATUS, value);
      check(value[9], $sformatf("port %0d: request while BUSY does not set INJECT_DROPPED", port));
      reg_write(port_base(port) + PORT_STATUS, INJECT_DROPPED);
      reg_read(port_base(port) + PORT_STATUS, value);
      check(!value[9], $sformatf("port %0d: INJECT_DROPPED does not clear", port));
    end else begin
      fail($sformatf("port %0d: second request on lane 13 in one marker period was not held", port));
    end
    wait_inject_idle(port, "second of two on one lane");

    // neighbours in port order: the second comes at least two blocks later
    inject(port, 1, 14, 20);
    inject(port, 1, 15, 20);
    wait_inject_idle(port, "neighbour lanes");
    bip_expected[14] += 1;
    bip_expected[15] += 1;

    // lane 19 in the last data round before a marker round, then lane 0:
    // lane 0 of the first data round after the marker round is the next
    // data block in port order, so the lane 0 request, taken a few cycles
    // after lane 19 is applied, must wait one more round. Lane 19 takes
    // kind 1 on bit 20, which spoils bit 14 of that next block, and lane 0
    // takes kind 0 on bit 14, which would cancel it there: apart, the two
    // give three errored blocks and four bit errors. The lane 19 request is
    // timed from the lane 0 marker at the pins a marker period earlier, at
    // offsets around the middle of the window in which it is applied in
    // that round. A lane 0 write that finds the lane 19 request still
    // pending is dropped, and written again once that one is applied.
    placed = 0;
    for (int attempt = 0; attempt < BOUNDARY_ATTEMPTS; attempt++) begin
      longint markers;
      realtime aim;
      int seen;
      seen = (port == 0) ? u_monitor0.errored_lane.size() : u_monitor1.errored_lane.size();
      markers = lane0_markers[port];
      wait (lane0_markers[port] > markers);
      aim = lane0_marker_time[port] + marker_period(SHORT_SPACING) - BOUNDARY_LEAD_NS
          + BOUNDARY_STEP_NS * (attempt - BOUNDARY_ATTEMPTS / 2);
      #(aim - $realtime);
      inject(port, 1, 19, 20);
      inject(port, 0, 0, 14);
      forever begin
        wait_inject_idle(port, "round boundary");
        reg_read(port_base(port) + INJECT, value);
        if (value[12:8] == 5'd0) begin
          break;
        end
        inject(port, 0, 0, 14);
      end
      bip_expected[19] += 1;
      #(60.0);
      for (int e = seen; e < ((port == 0) ? u_monitor0.errored_lane.size() : u_monitor1.errored_lane.size()); e++) begin
        if (((port == 0) ? u_monitor0.errored_lane[e] : u_monitor1.errored_lane[e]) == 19
            && ((port == 0) ? u_monitor0.errored_row[e] : u_monitor1.errored_row[e]) == SHORT_SPACING - 1) begin
          placed++;
        end
      end
    end
    reg_write(port_base(port) + PORT_STATUS, INJECT_DROPPED);
    $display("%t port %0d: lane 19 in the last data round before a marker round in %0d of %0d attempts", $realtime,
             port, placed, BOUNDARY_ATTEMPTS);
    check(placed >= BOUNDARY_ATTEMPTS / 2, $sformatf("port %0d: lane 19 came before a marker round in %0d of %0d attempts",
                                                     port, placed, BOUNDARY_ATTEMPTS));

    // BIP-8 is counted at the next marker
    #(2.2 * marker_period(SHORT_SPACING));
    read_port(port, later);
    show_port(port, later);
    check_equal(later.errored - earlier.errored, 14 + 3 * BOUNDARY_ATTEMPTS, $sformatf("port %0d injections: errored blocks", port));
    check_equal(later.bit_errors - earlier.bit_errors, 19 + 4 * BOUNDARY_ATTEMPTS, $sformatf("port %0d injections: bit errors", port));
    check(later.status[0], $sformatf("port %0d lost alignment to injections", port));
    check_equal(later.alignments, earlier.alignments, $sformatf("port %0d injections: alignments", port));
    for (int lane = 0; lane < 20; lane++) begin
      read_slot_counter(port, lane, BIP_ERRORS, count);
      check_equal(count - bip_before[lane], bip_expected[lane], $sformatf("port %0d lane %0d injections: BIP_ERRORS", port, lane));
      read_slot_counter(port, lane, SH_ERRORS, count);
      check_equal(count - header_before[lane], header_expected[lane], $sformatf("port %0d lane %0d injections: SH_ERRORS", port, lane));
    end

    // the transmit pins show the same
    if (port == 0) begin
      check_equal(u_monitor0.bit_errors - monitor_bits, 19 + 4 * BOUNDARY_ATTEMPTS, "port 0 injections: bit errors at the tx pins");
      check_equal(u_monitor0.errored_blocks - monitor_blocks, 14 + 3 * BOUNDARY_ATTEMPTS, "port 0 injections: errored blocks at the tx pins");
      check_equal(u_monitor0.bad_headers - monitor_headers, 2, "port 0 injections: sync headers at the tx pins");
      for (int lane = 0; lane < 20; lane++) begin
        check_equal(u_monitor0.bip_errors[lane] - monitor_bip[lane], bip_expected[lane], $sformatf("port 0 lane %0d injections: BIP3 at the tx pins", lane));
      end
    end else begin
      check_equal(u_monitor1.bit_errors - monitor_bits, 19 + 4 * BOUNDARY_ATTEMPTS, "port 1 injections: bit errors at the tx pins");
      check_equal(u_monitor1.errored_blocks - monitor_blocks, 14 + 3 * BOUNDARY_ATTEMPTS, "port 1 injections: errored blocks at the tx pins");
      check_equal(u_monitor1.bad_headers - monitor_headers, 2, "port 1 injections: sync headers at the tx pins");
      for (int lane = 0; lane < 20; lane++) begin
        check_equal(u_monitor1.bip_errors[lane] - monitor_bip[lane], bip_expected[lane], $sformatf("port 1 lane %0d injections: BIP3 at the tx pins", lane));
      end
    end
  endtask

  // Kind 0 on each payload bit of an even and of an odd lane, which enter
  // the scrambler in different halves, on both ports in turn
  task automatic run_payload_sweep();
    port_counts_t earlier [2];
    port_counts_t later [2];
    int monitor_bits [2];
    int monitor_blocks [2];
    for (int port = 0; port < 2; port++) begin
      read_port(port, earlier[port]);
    end
    monitor_bits[0] = u_monitor0.bit_errors;
    monitor_bits[1] = u_monitor1.bit_errors;
    monitor_blocks[0] = u_monitor0.errored_blocks;
    monitor_blocks[1] = u_monitor1.errored_blocks;
    for (int b = 0; b < 64; b++) begin
      for (int half = 0; half < 2; half++) begin
        for (int port = 0; port < 2; port++) begin
          inject(port, 0, 2 * (b % 10) + half, b);
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      wait_inject_idle(port, "payload sweep");
    end
    #(marker_period(SHORT_SPACING));
    for (int port = 0; port < 2; port++) begin
      read_port(port, later[port]);
      show_port(port, later[port]);
      check(!later[port].status[9], $sformatf("payload sweep: port %0d dropped a request", port));
      check_equal(later[port].errored - earlier[port].errored, 128, $sformatf("payload sweep: port %0d errored blocks", port));
      check_equal(later[port].bit_errors - earlier[port].bit_errors, 128, $sformatf("payload sweep: port %0d bit errors", port));
      check_equal(later[port].alignments, earlier[port].alignments, $sformatf("payload sweep: port %0d alignments", port));
    end
    check_equal(u_monitor0.bit_errors - monitor_bits[0], 128, "payload sweep: bit errors at the port 0 tx pins");
    check_equal(u_monitor1.bit_errors - monitor_bits[1], 128, "payload sweep: bit errors at the port 1 tx pins");
    check_equal(u_monitor0.errored_blocks - monitor_blocks[0], 128, "payload sweep: errored blocks at the port 0 tx pins");
    check_equal(u_monitor1.errored_blocks - monitor_blocks[1], 128, "payload sweep: errored blocks at the port 1 tx pins");
  endtask

  // WORKLOAD
  task automatic run_workload();
    real rate;
    port_counts_t counts;
    port_counts_t later;
    watchdog_ns = 60000.0;
    rx_offset[1] = 0.41;
    clocks_go = 1;
    u_far0.start(58'h0123456789ABCDE);
    u_far1.start(58'h3FEDCBA98765432);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    check_reset_values();
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "workload");
    wait_aligned(1, 20000.0, "workload");
    wait_checked(0);
    wait_checked(1);

    measure_throughput(10, rate);
    $display("FIGURE min_port_gbps %0.3f", rate);
    check(rate >= 103.1, $sformatf("slower port moves %0.3f Gb/s", rate));
    check_port_clean(0, 1, 0, "workload");
    check_port_clean(1, 1, 0, "workload");

    // realignments count nothing
    for (int round = 0; round < 2; round++) begin
      reg_write(port_base(0) + PORT_CTRL, 32'h101);
      reg_write(port_base(1) + PORT_CTRL, 32'h101);
      for (int port = 0; port < 2; port++) begin
        realtime start;
        start = $realtime;
        forever begin
          read_port(port, counts);
          if (counts.alignments == round + 2 && counts.status[0]) begin
            break;
          end
          if ($realtime - start > 4.0 * marker_period(SHORT_SPACING)) begin
            fail($sformatf("port %0d does not realign after REALIGN", port));
            break;
          end
          #(200.0);
        end
      end
    end
    wait_checked(0);
    #(2.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, 3, 0, "after REALIGN");
    check_port_clean(1, 3, 0, "after REALIGN");
    reg_expect(port_base(0) + PORT_CTRL, 32'h1, "PORT_CTRL after REALIGN");

    // CHECK_EN low stops the checker's counts
    reg_write(port_base(0) + PORT_CTRL, 32'h0);
    read_port(0, counts);
    #(500.0);
    read_port(0, later);
    check_equal(later.checked, counts.checked, "CHECK_EN low: CHECKED");
    reg_write(port_base(0) + PORT_CTRL, 32'h1);
    #(100.0);
    read_port(0, later);
    check(later.checked > counts.checked, "CHECK_EN high again: CHECKED does not move");
    check_lanes_clean(0, 1, "workload");
    check_lanes_clean(1, 1, "workload");

    check_tx_latency(0);
    check_tx_latency(1);
    $display("FIGURE max_tx_latency_cycles %0d", max_latency_cycles);
    check_monitor(0, "workload");
    check_monitor(1, "workload");
  endtask

  // RECEIVE CLOCK OFFSET, PHY LANE SWAP AND LANE POSITIONS
  task automatic run_ppm();
    int order [4];
    port_counts_t counts;
    port_counts_t steady [2];
    logic [31:0] value;
    logic [31:0] overflows_seen [8];
    watchdog_ns = 45000.0;
    rx_ppm[0] = 100.0;
    rx_ppm[1] = -100.0;
    order = '{3, 2, 1, 0};
    u_far0.swap_lanes(order);
    for (int q = 0; q < 20; q++) begin
      u_far1.lane_at[q] = (7 * q + 3) % 20;
    end
    clocks_go = 1;
    u_far0.start(58'h15555555AAAAAAA);
    u_far1.start(58'h2D2D2D2D2D2D2D2);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "+100 ppm");
    wait_aligned(1, 20000.0, "-100 ppm");
    wait_checked(0);
    #(8.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, 1, 0, "+100 ppm, PHY lanes swapped");
    check_port_clean(1, 1, 0, "-100 ppm, lanes placed anew");
    check_lanes_clean(0, 1, "+100 ppm, PHY lanes swapped");
    check_lanes_clean(1, 1, "-100 ppm, lanes placed anew");
    check_tx_latency(0);
    check_tx_latency(1);
    check_monitor(0, "ppm");
    check_monitor(1, "ppm");

    // 45% above the line rate a partition makes 0.55 blocks per core cycle,
    // more than its queue delivers, so the crossing FIFOs of both ports overflow
    rx_ppm[0] = 450000.0;
    rx_ppm[1] = 450000.0;
    #(4.0 * marker_period(SHORT_SPACING));
    for (int port = 0; port < 2; port++) begin
      read_port(port, counts);
      show_port(port, counts);
      check(counts.status[10], $sformatf("port %0d receive clock 45%% fast: PORT_STATUS.OVERFLOW clear", port));
      check(counts.losses >= 1, $sformatf("port %0d receive clock 45%% fast: no lane loss counted", port));
      for (int p = 4 * port; p < 4 * port + 4; p++) begin
        reg_read(lane_base(p) + OVERFLOWS, value);
        check(value > 0, $sformatf("receive clock 45%% fast: OVERFLOWS of partition %0d is 0", p));
      end
    end
    rx_ppm[0] = 100.0;
    rx_ppm[1] = -100.0;
    #(2.0 * marker_period(SHORT_SPACING));
    for (int port = 0; port < 2; port++) begin
      reg_write(port_base(port) + PORT_STATUS, OVERFLOW);
      reg_read(port_base(port) + PORT_STATUS, value);
      check(!value[10], $sformatf("port %0d OVERFLOW does not clear", port));
    end
    wait_aligned(0, 20000.0, "back to +100 ppm");
    wait_aligned(1, 20000.0, "back to -100 ppm");
    wait_checked(0);
    wait_checked(1);
    for (int p = 0; p < 8; p++) begin
      reg_read(lane_base(p) + OVERFLOWS, value);
      overflows_seen[p] = value;
    end
    for (int port = 0; port < 2; port++) begin
      read_port(port, steady[port]);
    end
    #(4.0 * marker_period(SHORT_SPACING));
    for (int port = 0; port < 2; port++) begin
      read_port(port, counts);
      show_port(port, counts);
      check(counts.status[0] && !counts.status[10], $sformatf("port %0d back at its rate: PORT_STATUS %h", port, counts.status));
      check_equal(counts.errored, steady[port].errored, $sformatf("port %0d back at its rate: errored blocks", port));
      check_equal(counts.alignments, steady[port].alignments, $sformatf("port %0d back at its rate: alignments", port));
    end

    // the overflow counts stand still once the rate is back, and CLEAR empties them
    for (int p = 0; p < 8; p++) begin
      reg_expect(lane_base(p) + OVERFLOWS, overflows_seen[p], $sformatf("OVERFLOWS of partition %0d after the rate is back", p));
      reg_write(lane_base(p) + LANE_CLEAR, 32'h10);
      reg_expect(lane_base(p) + OVERFLOWS, 32'h0, $sformatf("OVERFLOWS of partition %0d after CLEAR", p));
    end
    check_monitor(0, "end of ppm");
    check_monitor(1, "end of ppm");
  endtask

  // SKEW
  task automatic run_skew();
    int order [4];
    logic [31:0] status;
    port_counts_t counts;
    bit seen_aligned;
    watchdog_ns = 60000.0;

    // port 0: skew up to the limit and PHY lanes swapped
    order = '{1, 0, 3, 2};
    u_far0.swap_lanes(order);
    for (int lane = 0; lane < 20; lane++) begin
      u_far0.skew_bits[u_far0.position_of(lane)] = (lane * MAX_SKEW_BLOCKS * 66) / 19;
    end

    // port 1: one partition beyond the limit
    for (int s = 0; s < 5; s++) begin
      u_far1.skew_bits[5 * 2 + s] = EXCESS_SKEW_BLOCKS * 66 + 3;
    end

    clocks_go = 1;
    u_far0.start(58'h0F0F0F0F0F0F0F0);
    u_far1.start(58'h1234512345ABCDE);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    set_spacing(SHORT_SPACING);

    // excess skew is flagged and never aligned
    seen_aligned = 0;
    for (int i = 0; i < 30; i++) begin
      reg_read(port_base(1) + PORT_STATUS, status);
      if (status[0]) begin
        seen_aligned = 1;
      end
      #(300.0);
    end
    read_port(1, counts);
    show_port(1, counts);
    check(counts.status[1], "excess skew: lanes not locked");
    check(counts.status[8], "excess skew: SKEW_ERROR not set");
    check(!seen_aligned, "excess skew: port reported ALIGNED");
    check_equal(counts.alignments, 0, "excess skew: alignments");
    check_equal(counts.errored, 0, "excess skew: errored blocks");
    check_equal(counts.bit_errors, 0, "excess skew: bit errors");

    wait_aligned(0, 20000.0, "skew at the limit");
    wait_checked(0);
    #(6.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, 1, 0, "skew at the limit");
    check_lanes_clean(0, 1, "skew at the limit");

    // port 1 recovers once the skew is gone; the far end restarts while its
    // PHY holds rx_rst_n, since a jump in the stream is no skew
    for (int s = 0; s < 5; s++) begin
      u_far1.skew_bits[5 * 2 + s] = 0;
    end
    rx_rst_n[7:4] = '0;
    u_far1.start(58'h1234512345ABCDE);
    #(50.0);
    rx_rst_n[7:4] = '1;
    reg_write(port_base(1) + PORT_STATUS, SKEW_ERROR);
    wait_aligned(1, 20000.0, "skew removed");
    wait_checked(1);
    reg_write(port_base(1) + PORT_STATUS, SKEW_ERROR);
    #(4.0 * marker_period(SHORT_SPACING));
    check_port_clean(1, 1, 0, "skew removed");

    // the skew of review case 3, 30 blocks, also beyond the limit
    for (int s = 0; s < 5; s++) begin
      u_far1.skew_bits[5 * 2 + s] = 30 * 66;
    end
    rx_rst_n[7:4] = '0;
    u_far1.start(58'h0246813579ACE02);
    #(50.0);
    reg_write(port_base(1) + PORT_STATUS, SKEW_ERROR);
    reg_write(port_base(1) + PORT_CLEAR, 32'h3);
    rx_rst_n[7:4] = '1;
    seen_aligned = 0;
    for (int i = 0; i < 30; i++) begin
      reg_read(port_base(1) + PORT_STATUS, status);
      if (status[0]) begin
        seen_aligned = 1;
      end
      #(300.0);
    end
    read_port(1, counts);
    show_port(1, counts);
    check(counts.status[1], "30 blocks of skew: lanes not locked");
    check(counts.status[8], "30 blocks of skew: SKEW_ERROR not set");
    check(!seen_aligned, "30 blocks of skew: port reported ALIGNED");
    check_equal(counts.errored, 0, "30 blocks of skew: errored blocks");
    check_equal(counts.bit_errors, 0, "30 blocks of skew: bit errors");

    // lanes spread evenly over 42 blocks leave no quiet gap of 320 cycles
    // between rounds, so only the 4,095-cycle fallback opens a window, and
    // that window fails
    for (int position = 0; position < 20; position++) begin
      u_far1.skew_bits[position] = (u_far1.lane_at[position] * 42 * 66) / 19;
    end
    rx_rst_n[7:4] = '0;
    u_far1.start(58'h2A2A15151A1A0F0);
    #(50.0);
    reg_write(port_base(1) + PORT_STATUS, SKEW_ERROR);
    reg_write(port_base(1) + PORT_CLEAR, 32'h3);
    rx_rst_n[7:4] = '1;
    seen_aligned = 0;
    for (int i = 0; i < 36; i++) begin
      reg_read(port_base(1) + PORT_STATUS, status);
      if (status[0]) begin
        seen_aligned = 1;
      end
      #(300.0);
    end
    read_port(1, counts);
    show_port(1, counts);
    check(counts.status[1], "skew spread over 42 blocks: lanes not locked");
    check(counts.status[8], "skew spread over 42 blocks: SKEW_ERROR not set");
    check(!seen_aligned, "skew spread over 42 blocks: port reported ALIGNED");
    check_equal(counts.alignments, 0, "skew spread over 42 blocks: alignments");
    check_equal(counts.errored, 0, "skew spread over 42 blocks: errored blocks");

    check_tx_latency(0);
    check_tx_latency(1);
    check_monitor(0, "skew");
    check_monitor(1, "skew");
  endtask

  // DESKEW MODEL COUNTEREXAMPLES
  task automatic run_murphi();
    logic [31:0] status;
    logic [31:0] last_status;
    logic [31:0] value;
    port_counts_t counts;
    port_counts_t earlier;
    longint count;
    int q;
    int round;
    bit bad;
    bit lost;
    realtime start;
    watchdog_ns = 60000.0;

    // port 0: partition 0 (lane 0) locks a marker period after the others,
    // lane 0 skewed 2 blocks and lane 5 12 blocks
    u_far0.skew_bits[u_far0.position_of(0)] = 2 * 66;
    u_far0.skew_bits[u_far0.position_of(5)] = 12 * 66;
    u_far0.stuck[0] = 2'd1;

    // port 1: partitions one block apart
    for (int s = 0; s < 5; s++) begin
      u_far1.skew_bits[5 * 1 + s] = 66;
      u_far1.skew_bits[5 * 3 + s] = 66;
    end

    clocks_go = 1;
    u_far0.start(58'h0777777777AAAAA);
    u_far1.start(58'h1999999999CCCCC);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    set_spacing(SHORT_SPACING);

    start = $realtime;
    forever begin
      bad = 0;
      for (int p = 1; p < 4; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, value);
        if (value[4:0] != 5'h1F) begin
          bad = 1;
        end
      end
      if (!bad || $realtime - start > 20000.0) begin
        break;
      end
      #(200.0);
    end
    check(!bad, "partitions 1 to 3 do not lock");
    #(1.3 * marker_period(SHORT_SPACING));
    u_far0.stuck[0] = 2'd0;
    start = $realtime;
    forever begin
      reg_read(port_base(0) + PORT_STATUS, status);
      reg_read(lane_base(0) + LANE_STATUS, value);
      if (status[0]) begin
        break;
      end
      if ($realtime - start > 20000.0) begin
        fail("late lane: port 0 does not align");
        break;
      end
      #(100.0);
    end
    check(value[4:0] == 5'h1F, $sformatf("late lane: port 0 aligned while partition 0 reads locked %b", value[4:0]));
    wait_checked(0);
    #(4.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, 1, 0, "late lane");

    // port 1: the lane drops lock one block after its marker, its last marker still queued
    wait_aligned(1, 20000.0, "partitions one block apart");
    wait_checked(1);
    q = u_far1.position_of(10);
    round = u_far1.block_index[q] / (SHORT_SPACING + 1) + 3;
    u_far1.header_error_first = round * SHORT_SPACING - 64;
    u_far1.header_error_last = round * SHORT_SPACING;
    u_far1.header_error_lane = 10;
    read_port(1, earlier);
    start = $realtime;
    bad = 0;
    lost = 0;
    last_status = 32'hFFFF_FFFF;
    forever begin
      reg_read(port_base(1) + PORT_STATUS, status);
      if (status[0] && !status[1]) begin
        bad = 1;
      end
      if (!status[0]) begin
        lost = 1;
      end
      if (status != last_status) begin
        $display("%0t lost lane: PORT_STATUS %h", $realtime, status);
        last_status = status;
      end
      if ((lost && status[0]) || $realtime - start > 20000.0) begin
        break;
      end
      #(60.0);
    end
    check(!bad, "lost lane: port 1 ALIGNED while LANES_LOCKED is clear");
    wait_checked(1);
    read_port(1, counts);
    show_port(1, counts);
    check(lost, "lost lane: port 1 never dropped ALIGNED");
    check(counts.status[0], "lost lane: port 1 does not realign");
    check(!counts.status[8], "lost lane: SKEW_ERROR set");
    check_equal(counts.alignments, 2, "lost lane: alignments");
    check_equal(counts.losses, 1, "lost lane: lane losses");
    check(counts.errored - earlier.errored > 0 && counts.errored - earlier.errored <= 65,
          $sformatf("lost lane: %0d errored blocks for 65 invalid headers", counts.errored - earlier.errored));
    check_equal(counts.bit_errors, earlier.bit_errors, "lost lane: bit errors");
    read_slot_counter(1, 10, SH_ERRORS, count);
    check_equal(count, 65, "lost lane: SH_ERRORS of lane 10");
    earlier = counts;
    #(3.0 * marker_period(SHORT_SPACING));
    read_port(1, counts);
    check_equal(counts.errored, earlier.errored, "lost lane: errored blocks after realignment");

    // REALIGN at points spread over a marker period never sets SKEW_ERROR
    for (int i = 0; i < 5; i++) begin
      #((0.23 + 0.19 * i) * marker_period(SHORT_SPACING));
      reg_write(port_base(1) + PORT_CTRL, 32'h101);
      #(50.0);
      wait_aligned(1, 5.0 * marker_period(SHORT_SPACING), "REALIGN in mid-period");
    end
    wait_checked(1);
    #(2.0 * marker_period(SHORT_SPACING));
    read_port(1, counts);
    show_port(1, counts);
    check(!counts.status[8], "REALIGN with one block of skew set SKEW_ERROR");
    check_equal(counts.alignments, earlier.alignments + 5, "REALIGN: alignments");
    check_equal(counts.errored, earlier.errored, "REALIGN: errored blocks");
    check_equal(counts.bit_errors, earlier.bit_errors, "REALIGN: bit errors");
    check_monitor(0, "deskew cases");
    check_monitor(1, "deskew cases");
  endtask

  // LANE COUNTERS OF EVERY SLOT
  function automatic int far_lane(input int port, input int q);
    return (port == 0) ? u_far0.lane_at[q] : u_far1.lane_at[q];
  endfunction

  function automatic int far_bip(input int port, input int q);
    return (port == 0) ? u_far0.bip_mismatches[q] : u_far1.bip_mismatches[q];
  endfunction

  function automatic logic [31:0] far_map(input int partition);
    logic [31:0] map;
    map = '0;
    for (int s = 0; s < 5; s++) begin
      map[5 * s +: 5] = 5'(far_lane(partition / 4, 5 * (partition % 4) + s));
    end
    return map;
  endfunction

  // Slot s of partition p carries far-end position 5 (p mod 4) + s. BIP-8
  // errors follow the far end's count of wrong BIP3 fields since bip_base.
  task automatic check_slots(input int port, input int header_errors, input int marker_errors, input int bip_base [2][20],
                             input string what);
    lane_counts_t counts;
    int q;
    for (int p = 0; p < 4; p++) begin
      read_lane(4 * port + p, counts);
      check(counts.status[4:0] == 5'h1F, $sformatf("%s: partition %0d locked %b", what, 4 * port + p, counts.status[4:0]));
      check_equal(counts.map, far_map(4 * port + p), $sformatf("%s: LANE_MAP of partition %0d", what, 4 * port + p));
      for (int s = 0; s < 5; s++) begin
        q = 5 * p + s;
        check_equal(counts.bip[s], far_bip(port, q) - bip_base[port][q], $sformatf("%s: BIP_ERRORS of partition %0d slot %0d", what, 4 * port + p, s));
        check_equal(counts.header[s], header_errors, $sformatf("%s: SH_ERRORS of partition %0d slot %0d", what, 4 * port + p, s));
        check_equal(counts.marker[s], marker_errors, $sformatf("%s: AM_INVALID of partition %0d slot %0d", what, 4 * port + p, s));
      end
    end
  endtask

  task automatic take_bip_base(output int bip_base [2][20]);
    for (int port = 0; port < 2; port++) begin
      for (int q = 0; q < 20; q++) begin
        bip_base[port][q] = far_bip(port, q);
      end
    end
  endtask

  task automatic wait_far_rounds(input int rounds);
    int target;
    target = u_far0.round_now() + rounds;
    while (u_far0.round_now() < target || u_far1.round_now() < target) begin
      #(50.0);
    end
  endtask

  // A CLEAR write and a read after it. With in_flight set, the receive clocks
  // of the partition's port stand still from before the write until the read
  // has sent its snapshot request, so that the clear and the request reach
  // the receive domain in the same cycle. The port loses its lanes.
  task automatic clear_and_read(input int partition, input logic [31:0] bits, input logic [11:0] offset, input bit in_flight,
                                output logic [31:0] value);
    if (in_flight) begin
      for (int k = 4 * (partition / 4); k < 4 * (partition / 4) + 4; k++) begin
        rx_running[k] = 0;
      end
      #(10.0);
    end
    reg_write(lane_base(partition) + LANE_CLEAR, bits);
    fork
      begin
        reg_read(lane_base(partition) + offset, value);
      end
      begin
        if (in_flight) begin
          #(60.0);
          for (int k = 4 * (partition / 4); k < 4 * (partition / 4) + 4; k++) begin
            rx_running[k] = 1;
          end
        end
      end
    join
  endtask

  // Bus qualification, line faults on every lane, CLEAR bits and rx_rst_n on
  // every partition
  task automatic run_counters();
    logic [31:0] value;
    logic [31:0] unused;
    port_counts_t earlier [2];
    port_counts_t later [2];
    int bip_base [2][20];
    int first;
    int round;
    watchdog_ns = 80000.0;

    // both ports off the nominal rate, without skew, so that every lane's
    // rows wait about a round before they are read
    rx_ppm[0] = -100.0;
    rx_ppm[1] = 100.0;
    clocks_go = 1;
    u_far0.start(58'h1F2E3D4C5B6A798);
    u_far1.start(58'h06D5C4B3A291807);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();

    // IDLE, BUSY and deselected transfers start nothing, and refused ones change nothing
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, RX_PRBS | PRBS9);
    end
    ahb_ignored(2'd0, 1'b1, lane_base(0) + LANE_CTRL, 32'h0, "IDLE write");
    ahb_ignored(2'd1, 1'b1, lane_base(5) + LANE_CTRL, 32'h0, "BUSY write");
    ahb_ignored(2'd2, 1'b0, lane_base(2) + LANE_CTRL, 32'h0, "NONSEQ write with hsel low");
    ahb_ignored(2'd1, 1'b1, port_base(0) + AM_SPACING, 32'h40, "BUSY write");
    ahb_ignored(2'd0, 1'b1, port_base(1) + AM_SPACING, 32'h40, "IDLE write");
    ahb_ignored(2'd3, 1'b0, port_base(1) + AM_SPACING, 32'h40, "SEQ write with hsel low");
    for (int port = 0; port < 2; port++) begin
      reg_expect(port_base(port) + AM_SPACING, 32'h3FFF, "AM_SPACING after transfers that must not start");
    end
    for (int p = 0; p < 8; p++) begin
      reg_read_error(lane_base(p) + 12'h060, "unlisted lane address");
      ahb_transfer(1'b1, lane_base(p) + 12'h07C, 32'h0, 3'd2, 1'b0, unused);
      check(last_error, $sformatf("write to an unlisted address of partition %0d got OKAY", p));
      ahb_transfer(1'b1, lane_base(p) + LANE_CTRL, 32'h0, 3'd0, 1'b0, unused);
      check(last_error, $sformatf("8-bit write to partition %0d got OKAY", p));
      reg_expect(lane_base(p) + LANE_CTRL, RX_PRBS | PRBS9, "LANE_CTRL after transfers that start nothing or get ERROR");
    end

    // block lock alone is not LOCKED: the far end's 64-block marker period
    // never matches the reset spacing
    if ($realtime - release_time < 5000.0) begin
      #(5000.0 - ($realtime - release_time));
    end
    for (int p = 0; p < 8; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[4:0] == 5'h0, $sformatf("partition %0d reads LOCKED %b without marker lock", p, value[4:0]));
    end

    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "counters");
    wait_aligned(1, 20000.0, "counters");
    wait_checked(0);
    wait_checked(1);

    // a receive register read right after a global or port read
    for (int p = 0; p < 8; p++) begin
      reg_read((p % 2 == 0) ? ID : CYCLE_LO, value);
      reg_expect(lane_base(p) + LANE_MAP, far_map(p), "LANE_MAP read right after a global register");
      reg_read(port_base(p / 4) + PORT_STATUS, value);
      reg_expect(lane_base(p) + SH_ERRORS + 12'(4 * (p % 5)), 32'h0, "SH_ERRORS read right after a port register");
    end

    // every lane: 26 data blocks with headers 00, 11 and 10 in turn, lane
    // groups 32 blocks apart so that each bank's rows meet them one lane at
    // a time. Then data headers, which block lock accepts and the checker
    // counts, on all lanes but one group, for each group in turn and with
    // the errored blocks read after each. Markers are corrupted once and
    // then three times in a row, three times over.
    for (int port = 0; port < 2; port++) begin
      read_port(port, earlier[port]);
    end
    take_bip_base(bip_base);
    for (int q = 0; q < 20; q++) begin
      check_equal(bip_base[0][q] + bip_base[1][q], 0, "far end counts BIP3 mismatches on a clean line");
    end
    first = u_far0.data_index_now() + 40;
    if (u_far1.data_index_now() + 40 > first) begin
      first = u_far1.data_index_now() + 40;
    end
    for (int lane = 0; lane < 20; lane++) begin
      u_far0.add_faults(lane, 0, first + 32 * (lane / 4), 26, 2);
      u_far1.add_faults(lane, 0, first + 32 * (lane / 4), 26, 2);
      for (int g = 0; g < 5; g++) begin
        if (g != lane / 4) begin
          u_far0.add_faults(lane, 1 + g, first + 200 + 48 * g, 26, 3);
          u_far1.add_faults(lane, 1 + g, first + 200 + 48 * g, 26, 3);
        end
      end
    end
    fork
      begin
        u_far0.corrupt_bit = 17;
        u_far1.corrupt_bit = 2;
        round = u_far0.round_now() + 1;
        u_far0.corrupt_all_first = round;
        u_far0.corrupt_all_last = round;
        round = u_far1.round_now() + 1;
        u_far1.corrupt_all_first = round;
        u_far1.corrupt_all_last = round;
        wait_far_rounds(2);
        for (int burst = 0; burst < 3; burst++) begin
          round = u_far0.round_now() + 1;
          u_far0.corrupt_all_first = round;
          u_far0.corrupt_all_last = round + 2;
          round = u_far1.round_now() + 1;
          u_far1.corrupt_all_first = round;
          u_far1.corrupt_all_last = round + 2;
          wait_far_rounds(4);
        end
      end
      begin
        for (int phase = 0; phase < 6; phase++) begin
          int ready;
          ready = (phase == 0) ? first + 32 * 4 + 26 + 10 : first + 200 + 48 * (phase - 1) + 26 + 10;
          while (u_far0.data_index_now() < ready || u_far1.data_index_now() < ready) begin
            #(20.0);
          end
          for (int port = 0; port < 2; port++) begin
            reg_read(port_base(port) + ERRORED, value);
            check_equal(value - earlier[port].errored, 520 + 416 * phase,
                        $sformatf("line faults: port %0d errored blocks after phase %0d", port, phase));
          end
        end
      end
    join
    wait_far_rounds(2);
    #(marker_period(SHORT_SPACING));
    for (int port = 0; port < 2; port++) begin
      read_port(port, later[port]);
      show_port(port, later[port]);
      check(later[port].status[0], $sformatf("line faults: port %0d not aligned", port));
      check_equal(later[port].errored - earlier[port].errored, 520 + 2080, $sformatf("line faults: port %0d errored blocks", port));
      check_equal(later[port].bit_errors, earlier[port].bit_errors, $sformatf("line faults: port %0d bit errors", port));
      check_equal(later[port].losses, earlier[port].losses, $sformatf("line faults: port %0d lost alignments", port));
      check_slots(port, 18, 10, bip_base, "line faults");
    end

    // writes to read-only lane registers get OKAY and change nothing
    for (int p = 0; p < 8; p++) begin
      logic [11:0] slot_offset;
      slot_offset = 12'(4 * (p % 5));
      reg_write(lane_base(p) + LANE_STATUS, 32'hFFFF_FFFF);
      reg_write(lane_base(p) + LANE_MAP, 32'hFFFF_FFFF);
      reg_write(lane_base(p) + SH_ERRORS + slot_offset, 32'hFFFF_FFFF);
      reg_write(lane_base(p) + AM_INVALID + slot_offset, 32'h0);
      reg_write(lane_base(p) + OVERFLOWS, 32'hFFFF_FFFF);
      reg_expect(lane_base(p) + LANE_MAP, far_map(p), "LANE_MAP after a write");
      reg_expect(lane_base(p) + OVERFLOWS, 32'h0, "OVERFLOWS after a write");
      reg_expect(lane_base(p) + LANE_CTRL, RX_PRBS | PRBS9, "LANE_CTRL after writes to read-only registers");
    end

    // each CLEAR bit empties its own counters only. On partitions 0 and 7 the
    // read after each clear meets the clear on its way to the receive domain.
    for (int p = 0; p < 8; p++) begin
      logic [11:0] slot_offset;
      bit in_flight;
      slot_offset = 12'(4 * (p % 5));
      in_flight = (p == 0) || (p == 7);
      value = 32'(far_bip(p / 4, 5 * (p % 4) + p % 5));
      check(value != 0, $sformatf("line faults: no BIP3 mismatch sent to partition %0d slot %0d", p, p % 5));
      clear_and_read(p, 32'h1, BIP_ERRORS + slot_offset, in_flight, value);
      check_equal(value, 0, $sformatf("BIP_ERRORS of partition %0d after CLEAR bit 0, in flight %0d", p, in_flight));
      reg_expect(lane_base(p) + SH_ERRORS + slot_offset, 32'd18, "SH_ERRORS after CLEAR bit 0");
      reg_expect(lane_base(p) + AM_INVALID + slot_offset, 32'd10, "AM_INVALID after CLEAR bit 0");
      clear_and_read(p, 32'h2, SH_ERRORS + slot_offset, in_flight, value);
      check_equal(value, 0, $sformatf("SH_ERRORS of partition %0d after CLEAR bit 1, in flight %0d", p, in_flight));
      reg_expect(lane_base(p) + AM_INVALID + slot_offset, 32'd10, "AM_INVALID after CLEAR bit 1");
      clear_and_read(p, 32'h4, AM_INVALID + slot_offset, in_flight, value);
      check_equal(value, 0, $sformatf("AM_INVALID of partition %0d after CLEAR bit 2, in flight %0d", p, in_flight));
    end
    wait_aligned(0, 20000.0, "after clears in flight");
    wait_aligned(1, 20000.0, "after clears in flight");
    wait_checked(0);
    wait_checked(1);

    // rx_rst_n of every partition at once
    for (int port = 0; port < 2; port++) begin
      reg_write(port_base(port) + PORT_CLEAR, 32'h1);
      read_port(port, earlier[port]);
    end
    @(negedge hclk);
    rx_rst_n = '0;
    #(60.0);
    for (int p = 0; p < 8; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[9], $sformatf("rx_rst_n held: partition %0d RX_RESET clear", p));
      check(value[4:0] == 5'h0 && !value[10], $sformatf("rx_rst_n held: partition %0d LANE_STATUS %h", p, value));
      reg_read_error(lane_base(p) + AM_INVALID + 12'(4 * (p % 5)), "rx_rst_n held");
      reg_expect(lane_base(p) + LANE_CTRL, RX_PRBS | PRBS9, "LANE_CTRL after an rx read during rx_rst_n");
    end
    for (int port = 0; port < 2; port++) begin
      reg_read(port_base(port) + PORT_STATUS, value);
      check(!value[0], $sformatf("rx_rst_n held: port %0d still aligned", port));
    end
    @(negedge hclk);
    rx_rst_n = '1;

    // while the lanes look for markers again, bad and good markers in turn:
    // no two good ones are AM_SPACING + 1 blocks apart, so nothing locks
    u_far0.corrupt_bit = 50;
    u_far1.corrupt_bit = 41;
    round = u_far0.round_now() + 1;
    u_far0.corrupt_all_first = round;
    u_far0.corrupt_all_last = round + 6;
    u_far0.corrupt_all_every = 2;
    round = u_far1.round_now() + 1;
    u_far1.corrupt_all_first = round;
    u_far1.corrupt_all_last = round + 6;
    u_far1.corrupt_all_every = 2;

    // a lane can lock on the two good markers after the last bad one, so a
    // reading counts only if that second one has not been sent when it ends
    while (u_far0.round_now() < u_far0.corrupt_all_last + 2 || u_far1.round_now() < u_far1.corrupt_all_last + 2) begin
      for (int p = 0; p < 8; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, value);
        if (p < 4 ? (u_far0.round_now() < u_far0.corrupt_all_last + 2) : (u_far1.round_now() < u_far1.corrupt_all_last + 2)) begin
          check(value[4:0] == 5'h0, $sformatf("markers bad and good in turn: partition %0d locked %b", p, value[4:0]));
        end
      end
    end
    u_far0.corrupt_all_every = 1;
    u_far1.corrupt_all_every = 1;
    take_bip_base(bip_base);
    wait_aligned(0, 20000.0, "after rx_rst_n of every partition");
    wait_aligned(1, 20000.0, "after rx_rst_n of every partition");
    wait_checked(0);
    wait_checked(1);
    #(2.0 * marker_period(SHORT_SPACING));
    for (int p = 0; p < 8; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(!value[9], $sformatf("after rx_rst_n: partition %0d RX_RESET set", p));
      reg_write(lane_base(p) + LANE_CTRL, 32'h0);
    end
    for (int port = 0; port < 2; port++) begin
      check_port_clean(port, earlier[port].alignments + 1, earlier[port].losses + 1, "after rx_rst_n of every partition");
      check_slots(port, 0, 0, bip_base, "after rx_rst_n of every partition");
    end
    check_monitor(0, "counters");
    check_monitor(1, "counters");
  endtask

  // Loopback entered with the receive clock stopped on port 1, marker lock
  // lost to four bad markers, the block lock window of 1,024 headers, and
  // the receive FIFO filled while its reader stands still
  task automatic run_locks();
    logic [31:0] value;
    port_counts_t earlier [2];
    port_counts_t later [2];
    int bip_base [2][20];
    int first [2];
    int round;
    logic [4:0] unlocked_seen [8];
    int overflow_total [8];
    int dropped [8][3];
    longint stop_edge;
    watchdog_ns = 180000.0;
    rx_offset[0] = 0.23;
    clocks_go = 1;
    u_far0.start(58'h2B2B2B2B1C1C1C1);
    u_far1.start(58'h3A5A5A5A5A5A5A5);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "locks");
    wait_aligned(1, 20000.0, "locks");

    // port 1: receive clocks stop, loopback is entered and left. The own
    // transmit stream has no marker until the end of the first period, so
    // only the switch itself is checked.
    for (int k = 4; k < 8; k++) begin
      rx_running[k] = 0;
    end
    #(100.0);
    for (int p = 4; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, LOOPBACK);
    end
    #(150.0);
    for (int p = 4; p < 8; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[8], $sformatf("partition %0d: LOOPBACK_ACTIVE clear after entry with rx_clk stopped", p));
    end
    for (int k = 4; k < 8; k++) begin
      rx_running[k] = 1;
    end
    for (int p = 4; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, 32'h0);
    end
    #(150.0);
    for (int p = 4; p < 8; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(!value[8], $sformatf("partition %0d: LOOPBACK_ACTIVE set after leaving", p));
    end
    wait_aligned(0, 20000.0, "before bad markers");
    wait_aligned(1, 20000.0, "far end again after loopback");
    wait_checked(1);

    // four bad markers in a row on every lane lose marker lock
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h1F);
    end
    for (int port = 0; port < 2; port++) begin
      read_port(port, earlier[port]);
    end
    u_far0.corrupt_bit = 0;
    u_far1.corrupt_bit = 23;
    round = u_far0.round_now() + 1;
    u_far0.corrupt_all_first = round;
    u_far0.corrupt_all_last = round + 3;
    round = u_far1.round_now() + 1;
    u_far1.corrupt_all_first = round;
    u_far1.corrupt_all_last = round + 3;

    // every slot reads unlocked after the fourth until two good markers follow
    round = u_far0.round_now() + 6;
    for (int p = 0; p < 8; p++) begin
      unlocked_seen[p] = '0;
    end
    while (u_far0.round_now() < round || u_far1.round_now() < round) begin
      for (int p = 0; p < 8; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, value);
        unlocked_seen[p] = unlocked_seen[p] | ~value[4:0];
      end
    end
    for (int p = 0; p < 8; p++) begin
      check(unlocked_seen[p] == 5'h1F, $sformatf("four bad markers: slots %b of partition %0d lost marker lock", unlocked_seen[p], p));
    end
    wait_aligned(0, 20000.0, "after four bad markers");
    wait_aligned(1, 20000.0, "after four bad markers");
    wait_checked(0);
    wait_checked(1);
    for (int port = 0; port < 2; port++) begin
      read_port(port, later[port]);
      show_port(port, later[port]);
      check_equal(later[port].losses - earlier[port].losses, 1, $sformatf("four bad markers: port %0d lost alignments", port));
      for (int p = 4 * port; p < 4 * port + 4; p++) begin
        for (int s = 0; s < 5; s++) begin
          reg_expect(lane_base(p) + AM_INVALID + 12'(4 * s), 32'd4, "AM_INVALID after four bad markers");
        end
      end
    end

    // four bad markers with two good ones after each keep marker lock
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h1F);
    end
    for (int port = 0; port < 2; port++) begin
      read_port(port, earlier[port]);
    end
    take_bip_base(bip_base);
    u_far0.corrupt_bit = 9;
    u_far1.corrupt_bit = 50;
    round = u_far0.round_now() + 1;
    u_far0.corrupt_all_first = round;
    u_far0.corrupt_all_last = round + 9;
    u_far0.corrupt_all_every = 3;
    round = u_far1.round_now() + 1;
    u_far1.corrupt_all_first = round;
    u_far1.corrupt_all_last = round + 9;
    u_far1.corrupt_all_every = 3;
    wait_far_rounds(12);
    u_far0.corrupt_all_every = 1;
    u_far1.corrupt_all_every = 1;
    for (int port = 0; port < 2; port++) begin
      read_port(port, later[port]);
      show_port(port, later[port]);
      check(later[port].status[0], $sformatf("bad markers apart: port %0d not aligned", port));
      check_equal(later[port].losses, earlier[port].losses, $sformatf("bad markers apart: port %0d lost alignments", port));
      check_equal(later[port].errored, earlier[port].errored, $sformatf("bad markers apart: port %0d errored blocks", port));
      check_slots(port, 0, 4, bip_base, "bad markers apart");
    end

    // 64 invalid headers in a window keep block lock; 65 in the next lose it
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h1F);
    end
    for (int port = 0; port < 2; port++) begin
      read_port(port, earlier[port]);
    end
    first[0] = u_far0.data_index_now() + 30;
    first[1] = u_far1.data_index_now() + 30;
    for (int lane = 0; lane < 20; lane++) begin
      u_far0.add_faults(lane, 0, first[0], 64, 1);
      u_far0.add_faults(lane, 1, first[0] + 1100, 65, 1);
      u_far1.add_faults(lane, 0, first[1], 64, 1);
      u_far1.add_faults(lane, 1, first[1] + 1100, 65, 1);
    end
    while (u_far0.data_index_now() < first[0] + 64 + 80 || u_far1.data_index_now() < first[1] + 64 + 80) begin
      #(100.0);
    end
    for (int port = 0; port < 2; port++) begin
      read_port(port, later[port]);
      check(later[port].status[0], $sformatf("64 invalid headers: port %0d not aligned", port));
      check_equal(later[port].losses, earlier[port].losses, $sformatf("64 invalid headers: port %0d lost alignments", port));
      for (int p = 4 * port; p < 4 * port + 4; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, value);
        check(value[4:0] == 5'h1F, $sformatf("64 invalid headers: partition %0d locked %b", p, value[4:0]));
        for (int s = 0; s < 5; s++) begin
          reg_expect(lane_base(p) + SH_ERRORS + 12'(4 * s), 32'd64, "SH_ERRORS after 64 invalid headers");
        end
      end
    end
    while (u_far0.data_index_now() < first[0] + 1100 + 65 + 80 || u_far1.data_index_now() < first[1] + 1100 + 65 + 80) begin
      #(200.0);
    end
    wait_aligned(0, 20000.0, "after 65 invalid headers");
    wait_aligned(1, 20000.0, "after 65 invalid headers");
    wait_checked(0);
    wait_checked(1);
    for (int port = 0; port < 2; port++) begin
      read_port(port, later[port]);
      show_port(port, later[port]);
      check_equal(later[port].losses - earlier[port].losses, 1, $sformatf("65 invalid headers: port %0d lost alignments", port));
      for (int p = 4 * port; p < 4 * port + 4; p++) begin
        for (int s = 0; s < 5; s++) begin
          reg_expect(lane_base(p) + SH_ERRORS + 12'(4 * s), 32'd129, "SH_ERRORS after 64 and 65 invalid headers");
        end
      end
    end

    // RECEIVE FIFO DEPTH
    // At 0 ppm each partition writes 25 blocks in every 33 rx_clk cycles, in a
    // pattern that repeats. A receive reset of partitions 1 to 3, each at its
    // own time, moves their FIFO pointers away from partition 0's. Each stop
    // starts at the same phase of the pattern: core_clk stops, so the reader
    // stands still while 18 rx_clk cycles of blocks arrive and the FIFO fills
    // its 12 entries and drops the rest. The receive clocks then stop before
    // core_clk runs again. The reader empties the FIFO while the write side
    // is frozen, and no block meets a FIFO whose reader has moved but whose
    // write side has not yet seen it. Every FIFO of a port must drop the same
    // number of blocks at every stop, wherever its pointers stand.
    //
    // Between stops the read pointer moves by the blocks written, 25 for each
    // whole pattern less those dropped. The number of patterns is chosen from
    // the count just read, so that the pointers of port 0 and then of port 1
    // stop at an odd and at an even entry at least once each. A FIFO whose
    // full flag depends on the pointer position gives two counts.
    for (int p = 1; p < 4; p++) begin
      #(30.0 * p + 17.0);
      rx_rst_n[p] = 1'b0;
      rx_rst_n[p + 4] = 1'b0;
      #(20.0);
      rx_rst_n[p] = 1'b1;
      rx_rst_n[p + 4] = 1'b1;
    end
    wait_aligned(0, 20000.0, "before the reader stops");
    wait_aligned(1, 20000.0, "before the reader stops");
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h10);
      overflow_total[p] = 0;
    end
    #(100.0);
    stop_edge = rx_edges + 33;
    for (int i = 0; i < 3; i++) begin
      check(rx_edges < stop_edge, $sformatf("reader stop %0d is late", i));
      wait (rx_edges >= stop_edge);
      @(posedge core_clk);
      core_running = 0;
      repeat (18) @(posedge rx_clk[0]);
      for (int k = 0; k < 8; k++) begin
        rx_running[k] = 0;
      end
      @(negedge rx_clk[0]);
      #(2.0 * core_period);
      core_running = 1;
      #(60.0 * core_period);
      for (int k = 0; k < 8; k++) begin
        rx_running[k] = 1;
      end
      #(300.0);
      for (int p = 0; p < 8; p++) begin
        reg_read(lane_base(p) + OVERFLOWS, value);
        dropped[p][i] = value - overflow_total[p];
        overflow_total[p] = value;
      end
      stop_edge = stop_edge + 33 * (16 + ((i == 0) ? (dropped[0][0] + 1) % 2 : (dropped[4][1] + 1) % 2));
    end
    for (int p = 0; p < 8; p++) begin
      $display("partition %0d: blocks dropped at each stop of the reader %0d %0d %0d", p, dropped[p][0], dropped[p][1],
               dropped[p][2]);
      for (int i = 0; i < 3; i++) begin
        check(dropped[p][i] >= 1 && dropped[p][i] == dropped[4 * (p / 4)][0],
              $sformatf("partition %0d: %0d blocks dropped at stop %0d of the reader, %0d by partition %0d at the first", p,
                        dropped[p][i], i, dropped[4 * (p / 4)][0], 4 * (p / 4)));
      end
    end
    wait_aligned(0, 20000.0, "after the reader stops");
    wait_aligned(1, 20000.0, "after the reader stops");

    lock_window_cases();
    check_monitor(0, "locks");
    check_monitor(1, "locks");
  endtask

  // BLOCK LOCK WINDOWS
  // Once a slot is block locked, its windows of 1,024 headers run back to
  // back from the header that set the lock, so the bursts below need that
  // header's place in the far end's stream. While the slot searches, the far
  // end sends one invalid header on the aligned position every
  // LOCK_TRAIN_GAP data blocks, and each of them slips a slot that has
  // reached that position. The 64 valid headers of a lock therefore end on
  // one of the 33 or 34 headers before a fault. SH_ERRORS counts the faults
  // sent after the lock, which tells which gap it was. How long the search
  // takes depends on the scrambled data, but the range is found on every
  // run, and each burst lies at least 14 headers inside the placement that
  // it needs.
  localparam int LOCK_TRAIN_GAP = 96;
  localparam int LOCK_WINDOW = 1024;
  localparam int LOCK_SLOT = 2;         // partition 0 slot 2, PCS lane 8

  int lock_faults [$];                  // data indices of the search faults
  int lock_fault_first;

  // Far end block of a data index, and the first data index at or after a block
  function automatic int far_block_of(input int data_index);
    return (data_index / u_far0.spacing) * (u_far0.spacing + 1) + data_index % u_far0.spacing + 1;
  endfunction

  function automatic int far_data_from(input int block);
    int period;
    period = u_far0.spacing + 1;
    if (block % period == 0) begin
      block++;
    end
    return (block / period) * u_far0.spacing + block % period - 1;
  endfunction

  // Keeps two or three faults ahead of the far end in its six fault ranges
  function automatic void schedule_faults(input int lane);
    int next;
    while (lock_faults.size() == 0 || lock_faults[lock_faults.size() - 1] < u_far0.data_index_now() + 2 * LOCK_TRAIN_GAP) begin
      next = (lock_faults.size() == 0) ? lock_fault_first : lock_faults[lock_faults.size() - 1] + LOCK_TRAIN_GAP;
      u_far0.add_faults(lane, lock_faults.size() % 6, next, 1, 1);
      lock_faults.push_back(next);
    end
  endfunction

  task automatic lock_window_cases();
    logic [31:0] value;
    port_counts_t earlier;
    port_counts_t later;
    port_counts_t other_before;
    port_counts_t other_after;
    int lane;
    int last;
    int counted;
    int lock_first;
    int lock_last;
    int lock_middle;
    int boundary;
    int burst;
    int burst_start;
    int burst_end;
    int single;
    bit unlocked;
    lane = u_far0.lane_at[LOCK_SLOT];
    read_port(1, other_before);

    // Partition 0 relocks from a receive reset. A lock takes 64 headers,
    // so none comes before the first fault 40 data blocks on.
    lock_faults.delete();
    lock_fault_first = u_far0.data_index_now() + 40;
    schedule_faults(lane);
    rx_rst_n[0] = 1'b0;
    #(20.0);
    rx_rst_n[0] = 1'b1;
    #(100.0);

    // search with one fault every LOCK_TRAIN_GAP data blocks
    value = 0;
    while (value == 0 && lock_faults.size() < 30) begin
      schedule_faults(lane);
      reg_read(lane_base(0) + SH_ERRORS + 12'(4 * LOCK_SLOT), value);
      #(100.0);
    end
    check(value != 0, $sformatf("slot %0d of partition 0 not block locked after %0d faults", LOCK_SLOT, lock_faults.size()));
    last = lock_faults.size() - 1;
    while (u_far0.data_index_now() < lock_faults[last] + 40) begin
      #(100.0);
    end
    reg_read(lane_base(0) + SH_ERRORS + 12'(4 * LOCK_SLOT), value);
    counted = value;
    check(counted >= 1 && counted <= last, $sformatf("%0d of %0d faults counted after block lock", counted, last + 1));
    lock_first = far_block_of(lock_faults[last - counted]) + 64;
    lock_last = far_block_of(lock_faults[last - counted + 1]) - 1;
    lock_middle = (lock_first + lock_last) / 2;
    $display("%0t block lock after fault %0d of %0d, at a header from %0d to %0d", $realtime, last - counted, last + 1,
             lock_first, lock_last);
    wait_aligned(0, 20000.0, "lock window search");
    wait_checked(0);

    // 65 invalid headers across a window boundary keep block lock. The
    // window before the boundary starts after the last search fault.
    for (int p = 0; p < 4; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h2);
    end
    read_port(0, earlier);
    boundary = lock_middle + LOCK_WINDOW;
    while (boundary - lock_middle + lock_first - LOCK_WINDOW < far_block_of(lock_faults[last]) ||
           boundary - 32 < u_far0.block_index[LOCK_SLOT] + 100) begin
      boundary = boundary + LOCK_WINDOW;
    end
    burst = far_data_from(boundary - 32);
    burst_start = far_block_of(burst);
    burst_end = far_block_of(burst + 64);
    $display("%0t 65 invalid headers at headers %0d to %0d, window boundary after header %0d to %0d", $realtime,
             burst_start, burst_end, boundary - lock_middle + lock_first, boundary - lock_middle + lock_last);
    check(burst_start <= boundary - lock_middle + lock_first && burst_end > boundary - lock_middle + lock_last,
          "burst misses a window boundary");
    u_far0.add_faults(lane, 0, burst, 65, 1);
    unlocked = 0;
    while (u_far0.data_index_now() < burst + 65 + 40) begin
      reg_read(lane_base(0) + LANE_STATUS, value);
      unlocked = unlocked || !value[LOCK_SLOT];
      #(20.0);
    end
    read_port(0, later);
    show_port(0, later);
    check(!unlocked, $sformatf("65 invalid headers across a window boundary: slot %0d of partition 0 read unlocked", LOCK_SLOT));
    check(later.status[0], "65 invalid headers across a window boundary: port 0 not aligned");
    check_equal(later.losses, earlier.losses, "65 invalid headers across a window boundary: port 0 lost alignments");
    check_equal(later.alignments, earlier.alignments, "65 invalid headers across a window boundary: port 0 alignments");
    check_equal(later.errored - earlier.errored, 65, "65 invalid headers across a window boundary: port 0 errored blocks");
    check_equal(later.bit_errors, earlier.bit_errors, "65 invalid headers across a window boundary: port 0 bit errors");
    for (int p = 0; p < 4; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[4:0] == 5'h1F, $sformatf("65 invalid headers across a window boundary: partition %0d locked %b", p, value[4:0]));
      for (int s = 0; s < 5; s++) begin
        reg_expect(lane_base(p) + SH_ERRORS + 12'(4 * s), (p == 0 && s == LOCK_SLOT) ? 32'd65 : 32'd0,
                   "SH_ERRORS after 65 invalid headers across a window boundary");
      end
    end

    // One invalid header 100 headers into a window and 65 from 46 headers
    // into the next lose block lock. The window after the burst above stays
    // out of it.
    reg_write(lane_base(0) + LANE_CLEAR, 32'h2);
    read_port(0, earlier);
    single = far_data_from(boundary + LOCK_WINDOW + 100);
    u_far0.add_faults(lane, 1, single, 1, 1);
    burst = far_data_from(boundary + 2 * LOCK_WINDOW + 46);
    burst_start = far_block_of(burst);
    burst_end = far_block_of(burst + 64);
    $display("%0t 1 invalid header at header %0d, 65 at headers %0d to %0d", $realtime, far_block_of(single), burst_start,
             burst_end);
    check(burst_start > boundary + 2 * LOCK_WINDOW - lock_middle + lock_last &&
          burst_end <= boundary + 3 * LOCK_WINDOW - lock_middle + lock_first,
          "burst is not inside one window");
    u_far0.add_faults(lane, 2, burst, 65, 1);
    unlocked = 0;
    while (u_far0.data_index_now() < burst + 65 + 120) begin
      reg_read(lane_base(0) + LANE_STATUS, value);
      unlocked = unlocked || !value[LOCK_SLOT];
      #(20.0);
    end
    check(unlocked, $sformatf("65 invalid headers in one window: slot %0d of partition 0 kept lock", LOCK_SLOT));
    wait_aligned(0, 20000.0, "after 65 invalid headers in one window");
    wait_checked(0);
    read_port(0, later);
    show_port(0, later);
    check_equal(later.losses - earlier.losses, 1, "65 invalid headers in one window: port 0 lost alignments");
    check_equal(later.alignments - earlier.alignments, 1, "65 invalid headers in one window: port 0 alignments");
    reg_expect(lane_base(0) + SH_ERRORS + 12'(4 * LOCK_SLOT), 32'd66, "SH_ERRORS after 1 and 65 invalid headers");
    wait_locked(0, 20000.0, "after 65 invalid headers in one window");

    read_port(1, other_after);
    check(other_after.status[0], "lock window: port 1 not aligned");
    check_equal(other_after.losses, other_before.losses, "lock window: port 1 lost alignments");
    check_equal(other_after.errored, other_before.errored, "lock window: port 1 errored blocks");
    check_equal(other_after.bit_errors, other_before.bit_errors, "lock window: port 1 bit errors");
  endtask

  // RESETS, each alone in mid-traffic, with an access in the first cycle after it
  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] map;
    logic [31:0] header_kept [5];
    lane_counts_t lane_counts;
    port_counts_t counts;
    int partition;
    int slot;
    int q;
    watchdog_ns = 60000.0;

    // port 1: slot s of every partition carries a lane of bank s, and slot 4
    // of partition p one of bank p, so the four partitions ask for one bank
    // at once
    for (int position = 0; position < 20; position++) begin
      u_far1.lane_at[position] = (position % 5 < 4) ? 4 * (position / 5) + position % 5 : 16 + position / 5;
    end
    clocks_go = 1;
    u_far0.start(58'h2468ACE13579BDF);
    u_far1.start(58'h0AAAA5555AAAA55);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "resets");
    wait_aligned(1, 20000.0, "resets");
    wait_checked(0);
    wait_checked(1);

    // corrupted marker on lane 7: one AM_INVALID, one BIP-8 error, nothing lasting
    q = u_far0.position_of(7);
    u_far0.corrupt_bit = 12;
    u_far0.corrupt_round = u_far0.block_index[q] / (SHORT_SPACING + 1) + 2;
    u_far0.corrupt_lane = 7;
    #(5.0 * marker_period(SHORT_SPACING));
    find_lane(0, 7, partition, slot);
    read_lane(partition, lane_counts);
    for (int s = 0; s < 5; s++) begin
      check_equal(lane_counts.marker[s], (s == slot) ? 1 : 0, $sformatf("corrupted marker: AM_INVALID of slot %0d", s));
      check_equal(lane_counts.bip[s], (s == slot) ? 1 : 0, $sformatf("corrupted marker: BIP_ERRORS of slot %0d", s));
    end
    check_port_clean(0, 1, 0, "corrupted marker");

    // hresetn alone, during a receive register read
    fork
      begin
        ahb_transfer(1'b0, lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h0, 3'd2, 1'b0, value);
      end
      begin
        repeat (3) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    check(last_aborted, "hresetn during a read: the read was not cut short");
    repeat (4) @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b1, lane_base(1) + LANE_CTRL, PRBS9, 3'd2, 1'b1, value);
    check(!last_error, "write in the first cycle after hresetn got ERROR");
    reg_expect(lane_base(1) + LANE_CTRL, PRBS9, "write in the first cycle after hresetn");
    reg_write(lane_base(1) + LANE_CTRL, 32'h0);
    reg_expect(lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h1, "AM_INVALID after hresetn");

    // again, with a read in the first cycle: the abandoned answer must not end it
    reg_read(lane_base(partition) + LANE_MAP, map);
    fork
      begin
        ahb_transfer(1'b0, lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h0, 3'd2, 1'b0, value);
      end
      begin
        repeat (2) @(negedge hclk);
        hresetn = 1'b0;
      end
    join
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_transfer(1'b0, lane_base(partition) + LANE_MAP, 32'h0, 3'd2, 1'b1, value);
    check(!last_error && value == map, $sformatf("read in the first cycle after hresetn: %h, error %0d, LANE_MAP is %h", value, last_error, map));
    check_port_clean(0, 1, 0, "after hresetn");
    check_port_clean(1, 1, 0, "after hresetn");

    // rx_rst_n of the partition with the counts
    @(negedge hclk);
    rx_rst_n[partition] = 1'b0;
    #(60.0);
    reg_read_error(lane_base(partition) + AM_INVALID + 12'(4 * slot), "rx_rst_n held");
    reg_read(lane_base(partition) + LANE_STATUS, value);
    check(value[9], "rx_rst_n held: LANE_STATUS.RX_RESET clear");
    check(value[4:0] == 5'h0, "rx_rst_n held: lanes still locked");
    reg_read(port_base(0) + PORT_STATUS, value);
    check(!value[0], "rx_rst_n held: port 0 still aligned");
    @(negedge hclk);
    rx_rst_n[partition] = 1'b1;
    ahb_transfer(1'b0, lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h0, 3'd2, 1'b1, value);
    check(last_error || value == 0, $sformatf("read in the first cycle after rx_rst_n: OKAY with %h", value));
    wait_aligned(0, 20000.0, "after rx_rst_n");
    wait_checked(0);
    #(3.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, 2, 1, "after rx_rst_n");
    check_port_clean(1, 1, 0, "port 1 during rx_rst_n of port 0");
    check_lanes_clean(0, 1, "after rx_rst_n");

    // rst_n alone, with partition 0 in loopback
    reg_write(lane_base(0) + LANE_CTRL, LOOPBACK);
    #(150.0);
    reg_read(lane_base(0) + LANE_STATUS, value);
    check(value[8], "partition 0: LOOPBACK_ACTIVE clear before rst_n");
    u_monitor0.enabled = 0;
    u_monitor1.enabled = 0;

    // rst_n falls while a receive register read waits for its snapshot
    fork
      begin
        ahb_transfer(1'b0, lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h0, 3'd2, 1'b0, value);
      end
      begin
        repeat (3) @(negedge hclk);
        @(negedge core_clk);
        rst_n = 1'b0;
      end
    join
    check(last_error, $sformatf("rst_n during a receive register read: OKAY with %h", value));
    #(20.0);
    reg_read_error(ID, "rst_n held");
    ahb_transfer(1'b1, lane_base(1) + LANE_CTRL, PRBS9, 3'd2, 1'b0, value);
    check(last_error, "write while rst_n is held got OKAY");
    #(100.0);
    u_monitor0.restart();
    u_monitor1.restart();
    u_monitor0.enabled = 1;
    u_monitor1.enabled = 1;
    @(negedge hclk);
    rst_n = 1'b1;
    release_time = $realtime;
    ahb_transfer(1'b1, lane_base(1) + LANE_CTRL, PRBS9, 3'd2, 1'b1, value);
    check(last_error, "write in the first cycle after rst_n rises got OKAY");
    #(20.0);
    reg_expect(lane_base(1) + LANE_CTRL, 32'h0, "write in the first cycle after rst_n");
    reg_expect(port_base(0) + AM_SPACING, 32'h3FFF, "AM_SPACING after rst_n");
    reg_expect(lane_base(0) + LANE_CTRL, 32'h0, "partition 0 LANE_CTRL after rst_n");
    #(150.0);
    reg_read(lane_base(0) + LANE_STATUS, value);
    check(!value[8], "partition 0: LOOPBACK_ACTIVE still set after rst_n");
    reg_read(CYCLE_LO, value);
    check(value < 2000, $sformatf("CYCLE_LO reads %0d just after rst_n", value));
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "after rst_n");
    wait_aligned(1, 20000.0, "after rst_n");
    wait_checked(0);
    wait_checked(1);
    #(3.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, 1, 0, "after rst_n");
    check_port_clean(1, 1, 0, "after rst_n");
    check_lanes_clean(0, 1, "after rst_n");
    check_lanes_clean(1, 1, "after rst_n");
    check_tx_latency(0);
    check_tx_latency(1);
    check_monitor(0, "after rst_n");
    check_monitor(1, "after rst_n");

    // rx_rst_n in scan mode. Partitions 0 and 1 receive zeros, so each slot
    // counts at least 65 invalid sync headers and loses block lock. rst_n,
    // which leaves the receive counters alone, is held while scan_mode hands
    // every tree to scan_clk and bypasses the reset synchronizers. A reset
    // then acts at the clock edges that see it: an rx_rst_n pulse between
    // two rising edges of scan_clk reaches no register of partition 0, and
    // one held over three edges clears partition 1's counters.
    u_monitor0.enabled = 0;
    u_monitor1.enabled = 0;
    u_far0.stuck[0] = 2'd1;
    u_far0.stuck[1] = 2'd1;
    #(1500.0);
    for (int s = 0; s < 5; s++) begin
      reg_read(lane_base(0) + SH_ERRORS + 12'(4 * s), value);
      header_kept[s] = value;
      check(value >= 65, $sformatf("partition 0 slot %0d: %0d invalid headers counted before block lock is lost", s, value));
      reg_read(lane_base(1) + SH_ERRORS + 12'(4 * s), value);
      check(value >= 65, $sformatf("partition 1 slot %0d: %0d invalid headers counted before block lock is lost", s, value));
    end
    @(negedge core_clk);
    rst_n = 1'b0;
    #(30.0);
    scan_mode = 1'b1;
    repeat (3) @(posedge scan_clk);

    // partition 0: from 6 to 8 ns after a rising edge
    #(6.0);
    rx_rst_n[0] = 1'b0;
    #(2.0);
    rx_rst_n[0] = 1'b1;

    // partition 1: over three rising edges
    @(negedge scan_clk);
    rx_rst_n[1] = 1'b0;
    repeat (3) @(posedge scan_clk);
    @(negedge scan_clk);
    rx_rst_n[1] = 1'b1;
    repeat (8) @(posedge scan_clk);
    scan_mode = 1'b0;

    // back in functional mode, the counts read after the rst_n release
    #(20.0);
    @(negedge hclk);
    rst_n = 1'b1;
    release_time = $realtime;
    #(30.0);
    for (int s = 0; s < 5; s++) begin
      reg_expect(lane_base(0) + SH_ERRORS + 12'(4 * s), header_kept[s], "SH_ERRORS after an rx_rst_n pulse between edges of scan_clk");
      reg_expect(lane_base(1) + SH_ERRORS + 12'(4 * s), 32'h0, "SH_ERRORS after rx_rst_n over three edges of scan_clk");
    end
  endtask

  // PRBS
  task automatic wait_prbs_lock(input int partition, input realtime limit, input string what);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(lane_base(partition) + LANE_STATUS, value);
      if (value[10]) begin
        return;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("%s: partition %0d has no PRBS lock", what, partition));
        return;
      end
      #(100.0);
    end
  endtask

  task automatic run_prbs();
    logic [31:0] value;
    logic [31:0] time_low [8][2];
    logic [31:0] time_high [8][2];
    longint elapsed;
    real expected_cycles;
    realtime read_done [8][2];
    int expected [8];
    watchdog_ns = 40000.0;
    for (int k = 0; k < 8; k++) begin
      loop_source[k] = 1;
    end
    clocks_go = 1;
    power_on();
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, (p < 4) ? (TX_PRBS | RX_PRBS) : (TX_PRBS | RX_PRBS | PRBS9));
    end
    #(200.0);
    for (int k = 0; k < 4; k++) begin
      u_monitor0.prbs_order[k] = 31;
      u_monitor1.prbs_order[k] = 9;
    end
    u_monitor0.restart();
    u_monitor1.restart();
    for (int p = 0; p < 8; p++) begin
      wait_prbs_lock(p, 3000.0, "clean pattern");
      expected[p] = 0;
    end

    // one error per injected bit
    reg_write(lane_base(1) + PRBS_INJECT, 32'h1);
    reg_write(lane_base(5) + PRBS_INJECT, 32'h1);
    reg_write(lane_base(2) + PRBS_INJECT, 32'h1);
    reg_write(lane_base(2) + PRBS_INJECT, 32'h1);
    reg_write(lane_base(6) + PRBS_INJECT, 32'h1);
    reg_write(lane_base(6) + PRBS_INJECT, 32'h1);
    expected[1] = 1;
    expected[5] = 1;
    expected[2] = 2;
    expected[6] = 2;
    #(300.0);
    for (int p = 0; p < 8; p++) begin
      reg_expect(lane_base(p) + PRBS_ERRORS, expected[p], "PRBS errors after injection");
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[10], $sformatf("partition %0d lost PRBS lock to an injection", p));
    end
    $display("PRBS at the tx pins: PRBS31 form %0d, PRBS9 form %0d (0 taps as given, 1 inverted, 2 reciprocal, 3 reciprocal inverted)",
             u_monitor0.prbs_form(0), u_monitor1.prbs_form(0));
    for (int k = 0; k < 4; k++) begin
      check_equal(u_monitor0.prbs_mismatch[k][u_monitor0.prbs_form(k)], 3 * expected[k], $sformatf("PRBS31 recurrence breaks at the tx pins of partition %0d", k));
      check_equal(u_monitor1.prbs_mismatch[k][u_monitor1.prbs_form(k)], 3 * expected[k + 4], $sformatf("PRBS9 recurrence breaks at the tx pins of partition %0d", k + 4));
      check(u_monitor0.prbs_form(k) == u_monitor0.prbs_form(0), $sformatf("partition %0d sends PRBS31 in form %0d", k, u_monitor0.prbs_form(k)));
      check(u_monitor1.prbs_form(k) == u_monitor1.prbs_form(0), $sformatf("partition %0d sends PRBS9 in form %0d", k + 4, u_monitor1.prbs_form(k)));
    end

    // timer counts receive cycles while locked; each PRBS_ERRORS read captures it
    for (int i = 0; i < 2; i++) begin
      for (int p = 0; p < 8; p++) begin
        reg_read(lane_base(p) + PRBS_ERRORS, value);
        read_done[p][i] = $realtime;
        reg_read(lane_base(p) + PRBS_TIME_LO, time_low[p][i]);
        reg_read(lane_base(p) + PRBS_TIME_HI, time_high[p][i]);
      end
      if (i == 0) begin
        #(1000.0);
      end
    end
    for (int p = 0; p < 8; p++) begin
      elapsed = {time_high[p][1], time_low[p][1]} - {time_high[p][0], time_low[p][0]};
      expected_cycles = (read_done[p][1] - read_done[p][0]) / (2.0 * core_period);
      check(elapsed > expected_cycles - 8.0 && elapsed < expected_cycles + 8.0,
            $sformatf("partition %0d: PRBS timer moved %0d rx cycles between captures %0.0f cycles apart", p, elapsed, expected_cycles));
    end

    // a dead lane never locks, stuck at 0 or at 1
    loop_stuck[2] = 2'd2;
    loop_stuck[3] = 2'd1;
    loop_stuck[6] = 2'd2;
    loop_stuck[7] = 2'd1;
    #(50.0);
    for (int p = 2; p < 8; p++) begin
      if (p == 2 || p == 3 || p == 6 || p == 7) begin
        reg_write(lane_base(p) + LANE_CLEAR, 32'h8);
      end
    end
    for (int i = 0; i < 10; i++) begin
      #(250.0);
      for (int p = 2; p < 8; p++) begin
        if (p == 2 || p == 3 || p == 6 || p == 7) begin
          reg_read(lane_base(p) + LANE_STATUS, value);
          check(!value[10], $sformatf("partition %0d locks PRBS on a lane stuck at %0d", p, loop_stuck[p] - 1));
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      loop_stuck[k] = 2'd0;
    end

    // a bit error while the checker seeds must not leave it at the wrong phase
    reg_write(lane_base(0) + LANE_CLEAR, 32'h8);
    loop_flip_word[0] = loop_words[0] + 12;
    reg_write(lane_base(4) + LANE_CLEAR, 32'h8);
    loop_flip_word[4] = loop_words[4] + 12;
    for (int p = 0; p < 8; p++) begin
      wait_prbs_lock(p, 3000.0, "after seeding");
    end
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h8);
    end
    for (int p = 0; p < 8; p++) begin
      wait_prbs_lock(p, 3000.0, "after clear");
    end
    #(500.0);
    for (int p = 0; p < 8; p++) begin
      reg_expect(lane_base(p) + PRBS_ERRORS, 32'h0, "PRBS errors on a clean pattern after clear");
    end

    // every looped bit wrong for 1,400 words, then 13 bits of one word: the
    // count passes 65,535 and each bit of the per-word step is used
    for (int k = 0; k < 8; k++) begin
      loop_flip_word[k] = loop_words[k] + 20;
      loop_flip_count[k] = 1400;
      loop_flip_mask[k] = '1;
    end
    #(1440.0 * 2.0 * core_period);
    for (int k = 0; k < 8; k++) begin
      loop_flip_word[k] = loop_words[k] + 10;
      loop_flip_count[k] = 1;
      loop_flip_mask[k] = 50'h1FFF;
    end
    #(100.0);
    for (int p = 0; p < 8; p++) begin
      reg_expect(lane_base(p) + PRBS_ERRORS, 32'd70013, "PRBS errors after 1,400 inverted words and 13 bits");
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[10], $sformatf("partition %0d lost PRBS lock to inverted words", p));
    end

    // one wrong bit in every 65th word: a seed is followed by 63 clean words
    // at most, so the checker never locks and keeps its counts. The bit is
    // one of the nine newest, which every seed takes, so a seed taken from
    // the wrong word fails at the next one. A bit outside the seed would let
    // the first seed land on the wrong word and lock, depending on the loop
    // latency.
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, (p < 4) ? TX_PRBS : (TX_PRBS | PRBS9));
    end
    for (int k = 0; k < 8; k++) begin
      loop_flip_word[k] = loop_words[k] + 4;
      loop_flip_count[k] = 1000000;
      loop_flip_mask[k] = 50'd1 << (41 + k);
      loop_flip_every[k] = 65;
    end
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, (p < 4) ? (TX_PRBS | RX_PRBS) : (TX_PRBS | RX_PRBS | PRBS9));
    end
    for (int i = 0; i < 6; i++) begin
      #(300.0);
      for (int p = 0; p < 8; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, value);
        check(!value[10], $sformatf("partition %0d locks PRBS with a wrong bit in every 65th word", p));
      end
    end
    for (int p = 0; p < 8; p++) begin
      reg_read(lane_base(p) + PRBS_ERRORS, value);
      check_equal(value, 70013, $sformatf("partition %0d PRBS errors kept while it cannot lock", p));
      reg_read(lane_base(p) + PRBS_TIME_LO, time_low[p][0]);
      reg_read(lane_base(p) + PRBS_TIME_HI, time_high[p][0]);
      check(time_low[p][0] != 0 || time_high[p][0] != 0, $sformatf("partition %0d PRBS timer not kept while it cannot lock", p));
    end

    // every 66th word: 64 clean words after a seed lock it, the counts
    // restart at the lock and each later flip counts once
    for (int k = 0; k < 8; k++) begin
      loop_flip_every[k] = 66;
    end
    for (int p = 0; p < 8; p++) begin
      wait_prbs_lock(p, 1000.0, "a wrong bit in every 66th word");
    end
    #(1000.0);
    for (int p = 0; p < 8; p++) begin
      longint locked_cycles;
      reg_read(lane_base(p) + PRBS_ERRORS, value);
      reg_read(lane_base(p) + PRBS_TIME_LO, time_low[p][1]);
      reg_read(lane_base(p) + PRBS_TIME_HI, time_high[p][1]);
      locked_cycles = {time_high[p][1][15:0], time_low[p][1]};
      check(locked_cycles > 400 && (value == locked_cycles / 66 || value == locked_cycles / 66 + 1),
            $sformatf("partition %0d: %0d PRBS errors in %0d locked cycles with a wrong bit in every 66th word", p, value,
                      locked_cycles));
    end
    for (int k = 0; k < 8; k++) begin
      loop_flip_count[k] = 0;
      loop_flip_every[k] = 1;
    end

    // a read that meets a clear on its way to the receive domain reads 0,
    // and so do the timer words it captures
    for (int p = 0; p < 8; p += 5) begin
      @(negedge tx_clk_out[p]);
      loop_clock_held[p] = 1;
      reg_write(lane_base(p) + LANE_CLEAR, 32'h8);
      fork
        begin
          reg_read(lane_base(p) + PRBS_ERRORS, value);
        end
        begin
          #(60.0);
          @(negedge tx_clk_out[p]);
          loop_clock_held[p] = 0;
        end
      join
      check_equal(value, 0, $sformatf("partition %0d PRBS errors read as the clear arrives", p));
      reg_expect(lane_base(p) + PRBS_TIME_LO, 32'h0, "PRBS_TIME_LO captured as the clear arrives");
      reg_expect(lane_base(p) + PRBS_TIME_HI, 32'h0, "PRBS_TIME_HI captured as the clear arrives");
      wait_prbs_lock(p, 3000.0, "after a clear in flight");
    end
  endtask

  // MARKER DISTANCE, STOPPED RECEIVE CLOCKS, LOOPBACK AND INJECTION
  task automatic run_markers();
    logic [31:0] value;
    logic [31:0] map;
    lane_counts_t lane_counts;
    port_counts_t counts [2];
    longint start_cycle;
    longint bip_kept [20];
    longint header_kept [20];
    int partition;
    int slot;
    realtime round_zero;
    watchdog_ns = 380000.0;

    // port 1 receives nothing until the generators run short periods
    for (int k = 4; k < 8; k++) begin
      rx_running[k] = 0;
    end
    clocks_go = 1;
    u_far0.start(58'h3C3C3C3C3C3C3C3);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    u_monitor0.verbose = 1;
    power_on();
    rx_rst_n[7:4] = '0;

    // the write lands in the first marker period and acts at the second marker
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "far end before the stopped clock");
    wait_checked(0);

    // a counter with counts, then all of port 0's receive clocks stop
    u_far0.corrupt_bit = 5;
    u_far0.corrupt_round = u_far0.block_index[u_far0.position_of(6)] / (SHORT_SPACING + 1) + 2;
    u_far0.corrupt_lane = 6;
    #(4.0 * marker_period(SHORT_SPACING));
    find_lane(0, 6, partition, slot);
    reg_expect(lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h1, "AM_INVALID of the corrupted marker");
    reg_read(lane_base(partition) + LANE_MAP, map);
    for (int k = 0; k < 4; k++) begin
      rx_running[k] = 0;
    end
    #(20.0);

    // receive register read with rx_clk stopped and rx_rst_n high ends in ERROR
    start_cycle = core_cycles;
    reg_read_error(lane_base(partition) + AM_INVALID + 12'(4 * slot), "rx_clk stopped");
    check(core_cycles - start_cycle >= SNAPSHOT_TIMEOUT, $sformatf("rx_clk stopped: ERROR after %0d core cycles", core_cycles - start_cycle));
    check(core_cycles - start_cycle < SNAPSHOT_TIMEOUT + 80, $sformatf("rx_clk stopped: ERROR only after %0d core cycles", core_cycles - start_cycle));
    start_cycle = core_cycles;
    reg_expect(lane_base(partition) + LANE_CTRL, 32'h0, "core register with rx_clk stopped");
    check(core_cycles - start_cycle < 60, $sformatf("core register read took %0d core cycles", core_cycles - start_cycle));
    reg_read_error(lane_base(partition) + LANE_MAP, "rx_clk stopped, second read");

    // the late acknowledge of the abandoned read is dropped
    for (int k = 0; k < 4; k++) begin
      rx_running[k] = 1;
    end
    reg_expect(lane_base(partition) + LANE_MAP, map, "first read after rx_clk restarts");
    reg_expect(lane_base(partition) + AM_INVALID + 12'(4 * slot), 32'h1, "AM_INVALID after rx_clk restarts");
    #(3.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, -1, -1, "after rx_clk stopped and restarted");

    // idle to the end of the first generator period, the bus clock stopped;
    // the port drops its lanes about 100 ns after the receive clocks stop
    for (int k = 0; k < 4; k++) begin
      rx_running[k] = 0;
    end
    #(400.0);
    reg_write(port_base(0) + PORT_CLEAR, 32'h3);
    read_port(0, counts[0]);
    check(counts[0].checked == 0 && counts[0].errored == 0 && counts[0].slots == 0, "port CLEAR bit 0 leaves counts");
    check(counts[0].alignments == 0 && counts[0].losses == 0, "port CLEAR bit 1 leaves counts");
    round_zero = u_monitor0.cluster_time;
    check(u_monitor0.cluster_round == 0 && u_monitor1.cluster_round == 0, "no marker round after reset at the tx pins");
    hclk_running = 0;
    #(round_zero + marker_period(STANDARD_SPACING) - 4000.0 - $realtime);
    hclk_running = 1;
    #(10.0);

    // loopback entry with rx_clk stopped and rx_rst_n high
    for (int p = 0; p < 4; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, LOOPBACK);
    end
    #(100.0);
    for (int p = 0; p < 4; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[8], $sformatf("partition %0d: LOOPBACK_ACTIVE clear with rx_clk stopped", p));
    end

    // second marker round: 16,383 data blocks after the first
    while (u_monitor0.cluster_round < 1 || u_monitor1.cluster_round < 1) begin
      #(200.0);
      if ($realtime > round_zero + marker_period(STANDARD_SPACING) + 2000.0) begin
        fail("no second marker round at the tx pins");
        break;
      end
    end
    #(100.0);
    for (int q = 0; q < 20; q++) begin
      check_equal(u_monitor0.first_distance[q], STANDARD_SPACING, $sformatf("port 0 lane %0d: first marker distance", u_monitor0.expected_lane(q)));
      check_equal(u_monitor1.first_distance[q], STANDARD_SPACING, $sformatf("port 1 lane %0d: first marker distance", u_monitor1.expected_lane(q)));
    end

    // port 1 through the far-end loopback
    for (int k = 4; k < 8; k++) begin
      @(negedge tx_clk_out[k]);
      loop_source[k] = 1;
    end
    rx_rst_n[7:4] = '1;
    wait_aligned(0, 20000.0, "internal loopback");
    wait_aligned(1, 20000.0, "far-end loopback");
    wait_checked(0);
    wait_checked(1);
    #(3.0 * marker_period(SHORT_SPACING));
    check_port_clean(0, -1, -1, "internal loopback");
    check_port_clean(1, 1, 0, "far-end loopback");
    check_monitor(0, "short marker periods");
    check_monitor(1, "short marker periods");
    check(u_monitor0.bip_checked > 40 && u_monitor1.bip_checked > 40, "transmit BIP3 hardly checked");
    for (int p = 0; p < 4; p++) begin
      reg_write(lane_base(p) + LANE_CLEAR, 32'h1F);
    end
    #(50.0);
    check_lanes_clean(0, 0, "internal loopback");
    check_lanes_clean(1, 0, "far-end loopback");

    for (int port = 0; port < 2; port++) begin
      run_injections(port);
    end
    run_payload_sweep();

    // loopback exit with rx_clk stopped and rx_rst_n high, then the far end
    for (int lane = 0; lane < 20; lane++) begin
      read_slot_counter(0, lane, BIP_ERRORS, bip_kept[lane]);
      read_slot_counter(0, lane, SH_ERRORS, header_kept[lane]);
    end
    read_port(0, counts[0]);
    for (int p = 0; p < 4; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, 32'h0);
    end
    #(200.0);
    for (int p = 0; p < 4; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(!value[8], $sformatf("partition %0d: LOOPBACK_ACTIVE set after leaving with rx_clk stopped", p));
    end
    reg_read(port_base(0) + PORT_STATUS, value);
    check(!value[0], "port 0 aligned with no receive clock");
    for (int k = 0; k < 4; k++) begin
      @(negedge tx_clk_out[k]);
      loop_source[k] = 1;
    end
    wait_aligned(0, 20000.0, "after loopback exit");
    wait_checked(0);
    #(2.0 * marker_period(SHORT_SPACING));
    read_port(0, counts[1]);
    check_equal(counts[1].errored, counts[0].errored, "errored blocks across loopback exit");
    check_equal(counts[1].bit_errors, counts[0].bit_errors, "bit errors across loopback exit");
    for (int lane = 0; lane < 20; lane++) begin
      longint count;
      read_slot_counter(0, lane, BIP_ERRORS, count);
      check_equal(count, bip_kept[lane], $sformatf("lane %0d BIP_ERRORS kept across loopback exit", lane));
      read_slot_counter(0, lane, SH_ERRORS, count);
      check_equal(count, header_kept[lane], $sformatf("lane %0d SH_ERRORS kept across loopback exit", lane));
    end

    // port 1 in and out of loopback in mid-traffic
    read_port(1, counts[0]);
    for (int lane = 0; lane < 20; lane++) begin
      read_slot_counter(1, lane, BIP_ERRORS, bip_kept[lane]);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 4; p < 8; p++) begin
        reg_write(lane_base(p) + LANE_CTRL, (pass == 0) ? LOOPBACK : 32'h0);
      end
      #(300.0);
      for (int p = 4; p < 8; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, value);
        check(value[8] == (pass == 0), $sformatf("partition %0d: LOOPBACK_ACTIVE %0d in mid-traffic", p, value[8]));
      end
      wait_aligned(1, 20000.0, (pass == 0) ? "loopback entered in mid-traffic" : "loopback left in mid-traffic");
      wait_checked(1);
      #(2.0 * marker_period(SHORT_SPACING));
    end
    read_port(1, counts[1]);
    show_port(1, counts[1]);
    check_equal(counts[1].errored, counts[0].errored, "port 1 errored blocks across loopback changes");
    check_equal(counts[1].bit_errors, counts[0].bit_errors, "port 1 bit errors across loopback changes");
    check(counts[1].alignments >= counts[0].alignments + 2, "port 1 did not realign twice");
    for (int lane = 0; lane < 20; lane++) begin
      longint count;
      read_slot_counter(1, lane, BIP_ERRORS, count);
      check_equal(count, bip_kept[lane], $sformatf("port 1 lane %0d BIP_ERRORS kept across loopback changes", lane));
    end
    check_tx_latency(0);
    check_tx_latency(1);
  endtask

  // AM_SPACING CHANGES IN MID-PERIOD
  localparam int LONG_SPACING = 280;

  task automatic wait_locked(input int port, input realtime limit, input string what);
    logic [31:0] status;
    realtime start;
    int locked;
    start = $realtime;
    forever begin
      locked = 0;
      for (int p = 4 * port; p < 4 * port + 4; p++) begin
        reg_read(lane_base(p) + LANE_STATUS, status);
        if (status[4:0] == 5'h1F) begin
          locked++;
        end
      end
      if (locked == 4) begin
        return;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("%s: port %0d lanes not locked after %0.0f ns", what, port, limit));
        return;
      end
      #(50.0);
    end
  endtask

  // Every partition is in loopback, so each port receives its own generator.
  // Port 1 goes from 280 to 63 and back twelve times while port 0 stays at
  // 280. Each write lands at its own point of the period being sent, counted
  // from the last marker of lane 0 at the pins: 0.5 to 0.9 of it going down,
  // where a lane locked at 280 has counted more than 63 blocks, and 0.3 to
  // 0.9 going up. The next change follows as soon as the lanes have locked
  // again. No lane may count, and the port must realign clean at the end.
  task automatic run_spacing();
    logic [31:0] value;
    longint markers;
    int spacing;
    int previous;
    real fraction;
    realtime target;
    watchdog_ns = 400000.0;
    clocks_go = 1;
    power_on();
    u_monitor0.enabled = 0;
    u_monitor1.enabled = 0;
    set_spacing(LONG_SPACING);

    // The first generator period has the reset spacing. To save simulation
    // time the receive and bus clocks stand still over most of it, and
    // loopback is entered shortly before its end.
    for (int k = 0; k < 8; k++) begin
      rx_running[k] = 0;
    end
    hclk_running = 0;
    #(release_time + marker_period(STANDARD_SPACING) - 3000.0 - $realtime);
    hclk_running = 1;
    for (int p = 0; p < 8; p++) begin
      reg_write(lane_base(p) + LANE_CTRL, LOOPBACK);
    end
    #(300.0);
    for (int p = 0; p < 8; p++) begin
      reg_read(lane_base(p) + LANE_STATUS, value);
      check(value[8], $sformatf("partition %0d: LOOPBACK_ACTIVE clear", p));
    end
    wait_aligned(0, 20000.0, "loopback at AM_SPACING 280");
    wait_aligned(1, 20000.0, "loopback at AM_SPACING 280");
    wait_checked(0);
    wait_checked(1);
    check_lanes_clean(1, 0, "loopback at AM_SPACING 280");

    previous = LONG_SPACING;
    for (int change = 0; change < 24; change++) begin
      if (change % 2 == 0) begin
        spacing = SHORT_SPACING;
        fraction = 0.5 + 0.4 * real'((5 * change / 2) % 12) / 11.0;
      end else begin
        spacing = LONG_SPACING;
        fraction = 0.3 + 0.6 * real'((7 * (change / 2)) % 12) / 11.0;
      end
      target = lane0_marker_time[1] + fraction * marker_period(previous);
      if (target < $realtime + 10.0) begin
        markers = lane0_markers[1];
        wait (lane0_markers[1] > markers);
        target = lane0_marker_time[1] + fraction * marker_period(previous);
      end
      #(target - $realtime);
      reg_write(port_base(1) + AM_SPACING, spacing);

      // the generator switches at its next marker, and lock takes one more
      markers = lane0_markers[1];
      wait (lane0_markers[1] >= markers + 2);
      wait_locked(1, marker_period(spacing), $sformatf("change %0d to AM_SPACING %0d", change, spacing));
      previous = spacing;
    end

    wait_aligned(1, 3.0 * marker_period(LONG_SPACING), "after 24 AM_SPACING changes");
    wait_checked(1);
    #(marker_period(LONG_SPACING));
    check_port_clean(0, 1, 0, "port 0 beside the AM_SPACING changes");
    check_port_clean(1, -1, -1, "port 1 after 24 AM_SPACING changes");
    check_lanes_clean(0, 0, "port 0 beside the AM_SPACING changes");
    check_lanes_clean(1, 0, "port 1 after 24 AM_SPACING changes");
  endtask

  // RECEIVE COUNTERS OVER rst_n
  // Each partition toggles its own CLEAR bits an odd number of times, then
  // every slot counts invalid headers and a corrupted marker with its BIP-8
  // error. A core reset of 4 and then one of 40 cycles must keep every
  // receive counter, read first just after the reset and again once the
  // lanes have relocked.
  localparam logic [31:0] CLEAR_BITS [8] = '{32'h5, 32'h1, 32'h2, 32'h4, 32'h7, 32'h5, 32'h3, 32'h6};

  task automatic check_counters_kept(input lane_counts_t kept [8], input string what);
    lane_counts_t counts;
    for (int p = 0; p < 8; p++) begin
      read_lane(p, counts);
      for (int s = 0; s < 5; s++) begin
        check_equal(counts.bip[s], kept[p].bip[s], $sformatf("%s: BIP_ERRORS of partition %0d slot %0d", what, p, s));
        check_equal(counts.header[s], kept[p].header[s], $sformatf("%s: SH_ERRORS of partition %0d slot %0d", what, p, s));
        check_equal(counts.marker[s], kept[p].marker[s], $sformatf("%s: AM_INVALID of partition %0d slot %0d", what, p, s));
      end
    end
  endtask

  task automatic run_clears();
    lane_counts_t kept [8];
    int first;
    int round;
    int width;
    watchdog_ns = 60000.0;
    clocks_go = 1;
    u_far0.start(58'h15A3C96E07B24D8);
    u_far1.start(58'h2E4D6F8091A3B5C);
    u_monitor0.spacing_old = STANDARD_SPACING;
    u_monitor1.spacing_old = STANDARD_SPACING;
    u_monitor0.switch_round = 1;
    u_monitor1.switch_round = 1;
    power_on();
    set_spacing(SHORT_SPACING);
    wait_aligned(0, 20000.0, "clears");
    wait_aligned(1, 20000.0, "clears");
    wait_checked(0);
    wait_checked(1);
    check_monitor(0, "clears");
    check_monitor(1, "clears");
    u_monitor0.enabled = 0;
    u_monitor1.enabled = 0;

    // Every pass reads 48 receive registers of a partition, so this read
    // leaves an odd number of snapshot requests before each reset.
    for (int p = 0; p < 8; p++) begin
      reg_expect(lane_base(p) + LANE_MAP, far_map(p), "LANE_MAP before the clears");
    end

    for (int pass = 0; pass < 2; pass++) begin
      width = (pass == 0) ? 4 : 40;
      for (int p = 0; p < 8; p++) begin
        reg_write(lane_base(p) + LANE_CLEAR, CLEAR_BITS[(p + pass) % 8]);
      end

      // two invalid headers on every lane, then one corrupted marker round
      first = u_far0.data_index_now() + 40;
      if (u_far1.data_index_now() + 40 > first) begin
        first = u_far1.data_index_now() + 40;
      end
      for (int lane = 0; lane < 20; lane++) begin
        u_far0.add_faults(lane, 0, first + 2 * lane, 2, 1);
        u_far1.add_faults(lane, 0, first + 2 * lane, 2, 1);
      end
      u_far0.corrupt_bit = 11 + pass;
      u_far1.corrupt_bit = 40 + pass;
      round = u_far0.round_now() + 2;
      u_far0.corrupt_all_first = round;
      u_far0.corrupt_all_last = round;
      round = u_far1.round_now() + 2;
      u_far1.corrupt_all_first = round;
      u_far1.corrupt_all_last = round;
      wait_far_rounds(4);
      #(marker_period(SHORT_SPACING));
      for (int p = 0; p < 8; p++) begin
        read_lane(p, kept[p]);
        for (int s = 0; s < 5; s++) begin
          check(kept[p].bip[s] > 0 && kept[p].header[s] > 0 && kept[p].marker[s] > 0,
                $sformatf("line faults before rst_n: partition %0d slot %0d counts BIP %0d SH %0d AM %0d", p, s,
                          kept[p].bip[s], kept[p].header[s], kept[p].marker[s]));
        end
      end

      @(negedge core_clk);
      rst_n = 1'b0;
      repeat (width) @(negedge core_clk);
      rst_n = 1'b1;
      release_time = $realtime;
      #(20.0);
      check_counters_kept(kept, $sformatf("just after a %0d-cycle rst_n", width));

      // the lanes restart on the reset spacing, and again on 63
      set_spacing(SHORT_SPACING);
      wait_aligned(0, 20000.0, "after rst_n");
      wait_aligned(1, 20000.0, "after rst_n");
      wait_checked(0);
      wait_checked(1);
      #(marker_period(SHORT_SPACING));
      check_counters_kept(kept, $sformatf("relocked after a %0d-cycle rst_n", width));
    end
  endtask

  // SHORT rst_n PULSES
  // rst_n is low for 300 ps from 0.1 ns after a core_clk rising edge, so no
  // core_clk edge falls inside it. Fourteen pulses, each on the edge 40 to 53
  // cycles after the previous release, cover a round of the transmit
  // schedule, and tx_clk_out tells whether tx_clk rose at that edge. After
  // each pulse every lane must send a zero word, then its first marker on
  // its own slot at the latency of the schedule.
  task automatic run_reset_pulse();
    realtime edge_time;
    bit rose;
    int rising_edges;
    watchdog_ns = 20000.0;
    clocks_go = 1;
    power_on();
    rising_edges = 0;
    for (int pulse = 0; pulse < 14; pulse++) begin
      while ($realtime < release_time + (40 + pulse) * core_period) begin
        @(posedge core_clk);
      end
      if (pulse > 0) begin
        check_tx_latency(0);
        check_tx_latency(1);
        for (int k = 0; k < 8; k++) begin
          check(zero_word_seen[k], $sformatf("pulse %0d: tx_data%0d sends no zero word", pulse - 1, k));
        end
      end
      edge_time = $realtime;
      #(0.1);

      // tx_clk_out is tx_clk inverted
      rose = !tx_clk_out[0];
      if (rose) begin
        rising_edges++;
      end
      u_monitor0.restart();
      u_monitor1.restart();
      for (int k = 0; k < 8; k++) begin
        zero_word_seen[k] = 0;
      end
      rst_n = 1'b0;
      #(0.3);
      rst_n = 1'b1;
      release_time = $realtime;
      $display("%0t pulse %0d after the core_clk edge at %0t, tx_clk rose %0d", $realtime, pulse, edge_time, rose);
    end
    #(60.0 * core_period);
    check_tx_latency(0);
    check_tx_latency(1);
    for (int k = 0; k < 8; k++) begin
      check(zero_word_seen[k], $sformatf("pulse 13: tx_data%0d sends no zero word", k));
    end
    check_equal(rising_edges, 7, "pulses after a core_clk edge at which tx_clk rose");
    reg_expect(ID, 32'h50435301, "ID after the pulses");
  endtask

  // One process per run keeps each coroutine small enough to compile.
  string run_names [12] = '{"workload", "ppm", "skew", "resets", "prbs", "markers", "murphi", "counters", "locks", "spacing",
                            "clears", "reset_pulse"};
  bit    run_started = 0;
  bit    run_finished = 0;

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "ppm") begin
      run_ppm();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "skew") begin
      run_skew();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      run_resets();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "prbs") begin
      run_prbs();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "markers") begin
      run_markers();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "murphi") begin
      run_murphi();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "counters") begin
      run_counters();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "locks") begin
      run_locks();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "spacing") begin
      run_spacing();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "clears") begin
      run_clears();
      run_finished = 1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "reset_pulse") begin
      run_reset_pulse();
      run_finished = 1;
    end
  end

  initial begin
    keep_going = $test$plusargs("keep_going");
    if ($value$plusargs("period_ns=%f", period_argument)) begin
      core_period = period_argument;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int port = 0; port < 2; port++) begin
      rx_ppm[port] = 0.0;
      rx_offset[port] = 0.0;
    end
    for (int k = 0; k < 8; k++) begin
      rx_running[k] = 1;
      loop_source[k] = 0;
      loop_stuck[k] = 2'd0;
      loop_words[k] = 0;
      loop_flip_word[k] = -1;
      loop_flip_count[k] = 1;
      loop_flip_mask[k] = 50'd1 << 7;
      loop_flip_every[k] = 1;
      loop_clock_held[k] = 0;
    end
    u_far0.default_map();
    u_far1.default_map();
    u_monitor0.core_period = core_period;
    u_monitor1.core_period = core_period;
    $display("run %s, core_clk period %0.6f ns", test_name, core_period);
    if (!(test_name inside {run_names})) begin
      clocks_go = 1;
      fail($sformatf("no run named %s", test_name));
    end else begin
      run_started = 1;
      wait (run_finished);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
