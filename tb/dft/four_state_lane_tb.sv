// Four-state check of pcs_lane: no control output is unknown after reset.
`timescale 1ns / 1ps

module four_state_lane_tb;

  localparam real CORE_PERIOD   = 0.969697;
  localparam real RX_PERIOD     = 1.9392;
  localparam int  RESET_CYCLES  = 32;
  localparam int  SETTLE_CYCLES = 32;      // release to the first checked edge
  localparam int  RUN_CYCLES    = 400;     // release to the end of the run
  localparam int  ACK_TIMEOUT   = 400;

  localparam logic [4:0] LANE_CTRL    = 5'h00;
  localparam logic [4:0] LANE_STATUS  = 5'h01;
  localparam logic [4:0] BIP_ERRORS_0 = 5'h08;
  localparam logic [31:0] TX_PRBS     = 32'h10;

  string variant;

  // CLOCKS
  // core_clk and tx_clk change in one process, so tx_clk rises exactly on
  // every second core_clk rising edge, as the top's divider makes it.
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic rx_clk   = 1'b0;
  int   core_cycles = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      tx_clk = ~tx_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #0.31;
    forever begin
      #(RX_PERIOD / 2.0) rx_clk = ~rx_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // DEVICE
  logic        rx_rst_n;
  logic        core_rst_n;
  logic        tx_rst_n;
  logic [49:0] rx_data    = '0;
  logic        cfg_req    = 1'b0;
  logic        cfg_write  = 1'b0;
  logic [4:0]  cfg_addr   = '0;
  logic [31:0] cfg_wdata  = '0;
  logic [49:0] tx_data;
  logic        tx_clk_out;
  logic        cfg_ack;
  logic        cfg_err;
  logic [31:0] cfg_rdata;
  logic        rxq_valid;
  logic [63:0] rxq_payload;
  logic        rxq_header_ok;
  logic [4:0]  rxq_lane;
  logic        rxq_marker;
  logic [4:0]  lane_locked;
  logic        lane_overflow;
  logic [1:0]  scan_out;

  pcs_lane u_dut (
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
    .cfg_am_spacing (14'd16383),
    .cfg_ack        (cfg_ack),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .rxq_valid      (rxq_valid),
    .rxq_payload    (rxq_payload),
    .rxq_header_ok  (rxq_header_ok),
    .rxq_lane       (rxq_lane),
    .rxq_marker     (rxq_marker),
    .rxq_pop        (1'b0),
    .txq_data       (66'd0),
    .txq_valid      (1'b0),
    .lane_locked    (lane_locked),
    .lane_overflow  (lane_overflow),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Receive words change 700 ps after the rising edge, as the PHY sends them
  always @(posedge rx_clk) begin
    rx_data <= #0.7 {$urandom, $urandom};
  end

  // The top retimes core_rst_n on tx_clk
  always @(posedge tx_clk) begin
    tx_rst_n <= #0.05 core_rst_n;
  end

  // RESULTS
  int failures = 0;
  int checked_cycles = 0;
  bit checking = 0;
  int release_cycle = -1;

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("FAIL %0t ps: %s", $time, message);
    end
  endtask

  // UNKNOWN OUTPUTS
  // Each output group keeps its count of unknown samples and the time of the
  // last one, including samples before the check window.
  localparam int GROUPS = 9;
  string    group_name [GROUPS] = '{"cfg_ack", "cfg_err", "cfg_rdata (with cfg_ack)", "rxq_valid",
                                     "lane_locked", "lane_overflow", "tx_data", "tx_clk_out", "scan_out"};
  int       unknown_count [GROUPS];
  realtime  last_unknown [GROUPS];
  bit       group_unknown [GROUPS];

  initial begin
    for (int g = 0; g < GROUPS; g++) begin
      unknown_count[g] = 0;
      last_unknown[g] = -1.0;
    end
  end

  always @(negedge core_clk) begin
    group_unknown[0] = $isunknown(cfg_ack);
    group_unknown[1] = $isunknown(cfg_err);
    group_unknown[2] = (cfg_ack === 1'b1) && $isunknown(cfg_rdata);
    group_unknown[3] = $isunknown(rxq_valid);
    group_unknown[4] = $isunknown(lane_locked);
    group_unknown[5] = $isunknown(lane_overflow);
    group_unknown[6] = $isunknown(tx_data);
    group_unknown[7] = $isunknown(tx_clk_out);
    group_unknown[8] = $isunknown(scan_out);
    for (int g = 0; g < GROUPS; g++) begin
      if (group_unknown[g]) begin
        last_unknown[g] = $realtime;
        if (checking) begin
          unknown_count[g]++;
          if (unknown_count[g] == 1) begin
            fail($sformatf("%s unknown %0d core cycles after the release", group_name[g],
                           core_cycles - release_cycle));
          end
        end
      end
    end
    if (checking) begin
      checked_cycles++;
    end
  end

  // REGISTER ACCESS
  task automatic cfg_access(input bit write, input logic [4:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge core_clk);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge core_clk);
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    rdata = cfg_rdata;
    error = cfg_err;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack within %0d core cycles for word %h", ACK_TIMEOUT, address));
      error = 1'bx;
    end
  endtask

  task automatic expect_read(input logic [4:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic        error;
    cfg_access(1'b0, address, '0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s read: cfg_err is %b", name, error));
    end else if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  // FORCED REGISTER
  // The x_register variant puts X on one control register for a moment, as
  // a register without reset would start. The path is given at compile time
  // because it differs between RTL and netlist.
  task automatic force_register_unknown();
`ifdef X_REGISTER
    force `X_REGISTER = 1'bx;
    #0.1;
    release `X_REGISTER;
    $display("- variant: control register forced to X at %0t ps", $time);
`else
    fail("x_register variant compiled without X_REGISTER");
`endif
  endtask

`ifdef DUMP_VCD
  initial begin
    $dumpfile(`DUMP_VCD);
    $dumpvars(1, u_dut);
  end
`endif

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic        error;
    int          waited;

    if (!$value$plusargs("variant=%s", variant)) begin
      variant = "none";
    end
    $display("- four-state pcs_lane, variant %s", variant);

    // The resets start unknown and fall once the clocks run, because an
    // asynchronous clear acts on the edge and a reset low from time zero
    // would clear nothing.
    #0.1;
    rx_rst_n = 1'b0;
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;

    // Resets asserted with the clocks running, then released: rx_rst_n
    // first, core_rst_n on a core edge between two tx_clk rising edges.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    if (variant != "hold_rx_reset") begin
      rx_rst_n = 1'b1;
    end
    do begin
      @(posedge core_clk);
    end while (tx_clk);
    #0.05;
    if (variant != "hold_core_reset") begin
      core_rst_n = 1'b1;
    end
    release_cycle = core_cycles;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;

    // Each domain must have left reset: core (LANE_STATUS), receive (a
    // snapshot read) and transmit (PRBS words at the pins).
    cfg_access(1'b0, LANE_STATUS, '0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("LANE_STATUS read: cfg_err is %b", error));
    end
    expect_read(BIP_ERRORS_0, 32'h0, "BIP_ERRORS 0");
    cfg_access(1'b1, LANE_CTRL, TX_PRBS, value, error);
    expect_read(LANE_CTRL, TX_PRBS, "LANE_CTRL");
    waited = 0;
    while (!(tx_data !== '0 && !$isunknown(tx_data)) && waited < 64) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited == 64) begin
      fail("tx_data shows no PRBS word within 64 core cycles of TX_PRBS");
    end

    if (variant == "x_register") begin
      force_register_unknown();
    end

    while (core_cycles < release_cycle + RUN_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    checking = 0;

    // SUMMARY
    $display("- checked %0d core cycles, from cycle %0d after the release", checked_cycles, SETTLE_CYCLES);
    for (int g = 0; g < GROUPS; g++) begin
      if (last_unknown[g] < 0.0) begin
        $display("- %-26s never unknown", group_name[g]);
      end else begin
        $display("- %-26s last unknown at %0.3f ns, %0d unknown samples in the window", group_name[g],
                 last_unknown[g], unknown_count[g]);
      end
    end
    if (failures == 0 && checked_cycles > 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL (%0d failures)", failures);
    end
    $finish;
  end

endmodule
