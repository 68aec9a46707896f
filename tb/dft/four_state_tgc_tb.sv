// Four-state check of pcs_tgc: no control output is unknown after reset.
`timescale 1ns / 1ps

module four_state_tgc_tb;

  localparam real CORE_PERIOD   = 0.969697;
  localparam real HCLK_PERIOD   = 2.5;
  localparam real RX_PERIOD     = 1.9392;
  localparam int  RESET_CYCLES  = 32;
  localparam int  SETTLE_CYCLES = 32;      // release to the first checked edge
  localparam int  RUN_CYCLES    = 400;     // release to the end, at least
  localparam int  WAIT_TIMEOUT  = 400;     // hclk cycles

  localparam logic [11:0] ID_ADDRESS   = 12'h000;
  localparam logic [11:0] PORT_CTRL_0  = 12'h100;
  localparam logic [11:0] LANE_WINDOW  = 12'h400;
  localparam logic [11:0] BIP_ERRORS_0 = 12'h020;
  localparam logic [31:0] DESIGN_ID    = 32'h5043_5301;

  string variant;

  // CLOCKS
  // scan_clk stays low in func. Each receive clock has its own phase.
  logic       core_clk = 1'b0;
  logic       hclk     = 1'b0;
  logic [7:0] rx_clk   = '0;
  int         core_cycles = 0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_rx_clock
    initial begin
      #(0.11 + 0.23 * k);
      forever begin
        #(RX_PERIOD / 2.0) rx_clk[k] = ~rx_clk[k];
      end
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // TX CLOCK DIVIDER
  // The top's divider has no reset and runs through reset whatever its
  // power-up value. Unknown, it would stay unknown until the release and
  // give the partitions no tx_clk edge while they are in reset, which
  // silicon never does. Each run therefore starts it at one value, given by
  // +divider, and the script runs both values. Netlist flops store QN.
  int divider_start = -1;

`ifdef DIVIDER_INVERTED
  localparam bit DIVIDER_STORED_INVERTED = 1'b1;
`else
  localparam bit DIVIDER_STORED_INVERTED = 1'b0;
`endif

  initial begin
    string run_variant;
    if (!$value$plusargs("divider=%d", divider_start) || (divider_start != 0 && divider_start != 1)) begin
      divider_start = -1;
    end
    if (!$value$plusargs("variant=%s", run_variant)) begin
      run_variant = "none";
    end
`ifdef DIVIDER_REGISTER
    if (divider_start >= 0 && run_variant != "free_divider") begin
      if (divider_start[0] ^ DIVIDER_STORED_INVERTED) begin
        force `DIVIDER_REGISTER = 1'b1;
      end else begin
        force `DIVIDER_REGISTER = 1'b0;
      end
      #0.05;
      release `DIVIDER_REGISTER;
    end
`endif
  end

  // DEVICE
  logic             rst_n;
  logic             hresetn;
  logic [7:0]       rx_rst_n;
  logic [7:0][49:0] rx_data  = '0;
  wire  [7:0][49:0] tx_data;
  wire  [7:0]       tx_clk_out;
  logic             hsel     = 1'b0;
  logic [11:0]      haddr    = '0;
  logic             hwrite   = 1'b0;
  logic [1:0]       htrans   = 2'd0;
  logic [2:0]       hsize    = 3'd2;
  logic [31:0]      hwdata   = '0;
  wire              hready;
  wire              hreadyout;
  wire              hresp;
  wire  [31:0]      hrdata;
  wire  [19:0]      scan_out;
  bit               data_phase = 0;

  assign hready = data_phase ? hreadyout : 1'b1;

  pcs_tgc u_dut (
    .rx_clk0     (rx_clk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx_data0    (rx_data[0]),
    .tx_data0    (tx_data[0]),
    .tx_clk_out0 (tx_clk_out[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx_data1    (rx_data[1]),
    .tx_data1    (tx_data[1]),
    .tx_clk_out1 (tx_clk_out[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx_data2    (rx_data[2]),
    .tx_data2    (tx_data[2]),
    .tx_clk_out2 (tx_clk_out[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx_data3    (rx_data[3]),
    .tx_data3    (tx_data[3]),
    .tx_clk_out3 (tx_clk_out[3]),
    .rx_clk4     (rx_clk[4]),
    .rx_rst_n4   (rx_rst_n[4]),
    .rx_data4    (rx_data[4]),
    .tx_data4    (tx_data[4]),
    .tx_clk_out4 (tx_clk_out[4]),
    .rx_clk5     (rx_clk[5]),
    .rx_rst_n5   (rx_rst_n[5]),
    .rx_data5    (rx_data[5]),
    .tx_data5    (tx_data[5]),
    .tx_clk_out5 (tx_clk_out[5]),
    .rx_clk6     (rx_clk[6]),
    .rx_rst_n6   (rx_rst_n[6]),
    .rx_data6    (rx_data[6]),
    .tx_data6    (tx_data[6]),
    .tx_clk_out6 (tx_clk_out[6]),
    .rx_clk7     (rx_clk[7]),
    .rx_rst_n7   (rx_rst_n[7]),
    .rx_data7    (rx_data[7]),
    .tx_data7    (tx_data[7]),
    .tx_clk_out7 (tx_clk_out[7]),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .hwrite      (hwrite),
    .htrans      (htrans),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_clk    (1'b0),
    .scan_en     (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  // Receive words change 700 ps after the rising edge of their clock
  for (genvar k = 0; k < 8; k++) begin : g_rx_data
    always @(posedge rx_clk[k]) begin
      rx_data[k] <= #0.7 {$urandom, $urandom};
    end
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
  // Groups 0 to 17 are sampled on core_clk, 18 to 20 on hclk.
  localparam int GROUPS = 21;
  string    group_name [GROUPS];
  int       unknown_count [GROUPS];
  realtime  last_unknown [GROUPS];
  bit       group_unknown [GROUPS];

  initial begin
    for (int k = 0; k < 8; k++) begin
      group_name[k] = $sformatf("tx_data%0d", k);
      group_name[8 + k] = $sformatf("tx_clk_out%0d", k);
    end
    group_name[16] = "scan_out[15:0] (partitions)";
    group_name[17] = "scan_out[19:16] (top)";
    group_name[18] = "hreadyout";
    group_name[19] = "hresp";
    group_name[20] = "hrdata";
    for (int g = 0; g < GROUPS; g++) begin
      unknown_count[g] = 0;
      last_unknown[g] = -1.0;
    end
  end

  task automatic note_group(input int g);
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
  endtask

  // Icarus gives $isunknown of a variable part-select as 1 whatever it
  // holds, so each word is copied out first.
  logic [49:0] sampled_word;
  logic [49:0] seen_word;

  always @(negedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      sampled_word = tx_data[k];
      group_unknown[k] = $isunknown(sampled_word);
      group_unknown[8 + k] = $isunknown(tx_clk_out[k]);
    end
    group_unknown[16] = $isunknown(scan_out[15:0]);
    group_unknown[17] = $isunknown(scan_out[19:16]);
    for (int g = 0; g < 18; g++) begin
      note_group(g);
    end
    if (checking) begin
      checked_cycles++;
    end
  end

  always @(negedge hclk) begin
    group_unknown[18] = $isunknown(hreadyout);
    group_unknown[19] = $isunknown(hresp);
    group_unknown[20] = $isunknown(hrdata);
    for (int g = 18; g < GROUPS; g++) begin
      note_group(g);
    end
  end

  // AHB MASTER
  // Inputs change at the falling edge of hclk, as the slave's input delay
  // assumes.
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    hwrite = 1'b0;
    htrans = 2'd2;
    hsize = 3'd2;
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'd0;
    data_phase = 1;
    waited = 0;
    while (hreadyout !== 1'b1 && waited < WAIT_TIMEOUT) begin
      @(negedge hclk);
      waited++;
    end
    data = hrdata;
    error = hresp;
    if (hreadyout !== 1'b1) begin
      fail($sformatf("read of %h did not end within %0d hclk cycles", address, WAIT_TIMEOUT));
      error = 1'bx;
    end
    @(posedge hclk);
    #0.1;
    data_phase = 0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    logic        error;
    ahb_read(address, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("%s read: hresp is %b", name, error));
    end else if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  // TRANSMIT ACTIVITY
  // Markers leave every lane right after the reset, so each tx_data must
  // show a known nonzero word once.
  bit [7:0] tx_seen = '0;

  always @(negedge core_clk) begin
    if (checking) begin
      for (int k = 0; k < 8; k++) begin
        seen_word = tx_data[k];
        if (seen_word !== '0 && !$isunknown(seen_word)) begin
          tx_seen[k] = 1'b1;
        end
      end
    end
  end

  // FORCED REGISTER
  // The x_register variant puts X on one control register for a moment, as
  // a register without reset would start. The path differs between RTL and
  // netlist and is given at compile time.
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
    string dump_file;
    if (!$value$plusargs("vcd=%s", dump_file)) begin
      dump_file = `DUMP_VCD;
    end
    $dumpfile(dump_file);
    $dumpvars(1, u_dut);
  end
`endif

  // TX CLOCK IN RESET
  // The partitions clear their tx side and the clock mux on tx_clk edges
  // while the core reset is held, so tx_clk must run then.
  localparam int RESET_TX_EDGES = 8;
  int   reset_tx_edges = 0;
  logic last_tx_clk_out = 1'bx;

  always @(tx_clk_out[0]) begin
    if (last_tx_clk_out === 1'b1 && tx_clk_out[0] === 1'b0 && rst_n === 1'b0) begin
      reset_tx_edges++;
    end
    last_tx_clk_out = tx_clk_out[0];
  end

  // SEQUENCE
  initial begin
    if (!$value$plusargs("variant=%s", variant)) begin
      variant = "none";
    end
    $display("- four-state pcs_tgc, variant %s", variant);

    // The resets start unknown and fall once the clocks run, because an
    // asynchronous clear acts on the edge and a reset low from time zero
    // would clear nothing.
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    rx_rst_n = '0;
`ifndef DIVIDER_REGISTER
    fail("compiled without DIVIDER_REGISTER");
`endif
    if (divider_start < 0) begin
      fail("no +divider=0 or +divider=1");
    end else if (variant != "free_divider") begin
      $display("- tx clock divider starts at %0d", divider_start);
    end

    // Resets asserted with the clocks running, then released as the
    // testbench of the design does: rx_rst_n, hresetn on hclk, rst_n.
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    rx_rst_n = (variant == "hold_rx_reset") ? 8'hFE : 8'hFF;
    @(negedge hclk);
    if (variant != "hold_hreset") begin
      hresetn = 1'b1;
    end
    @(negedge core_clk);
    if (reset_tx_edges < RESET_TX_EDGES) begin
      fail($sformatf("tx_clk rose %0d times while rst_n was held, at least %0d needed", reset_tx_edges,
                     RESET_TX_EDGES));
    end else begin
      $display("- tx_clk rose %0d times while rst_n was held", reset_tx_edges);
    end
    if (variant != "hold_core_reset") begin
      rst_n = 1'b1;
    end
    release_cycle = core_cycles;

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    checking = 1;

    // Each domain must have left reset: hclk and core (ID, PORT_CTRL),
    // every receive domain (a snapshot read per partition) and transmit
    // (markers at every tx_data).
    expect_read(ID_ADDRESS, DESIGN_ID, "ID");
    expect_read(PORT_CTRL_0, 32'h1, "PORT_CTRL of port 0");
    for (int k = 0; k < 8; k++) begin
      expect_read(LANE_WINDOW + 12'(k * 'h80) + BIP_ERRORS_0, 32'h0, $sformatf("BIP_ERRORS 0 of partition %0d", k));
    end

    if (variant == "x_register") begin
      force_register_unknown();
    end

    while (core_cycles < release_cycle + RUN_CYCLES) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    checking = 0;
    for (int k = 0; k < 8; k++) begin
      if (!tx_seen[k]) begin
        fail($sformatf("tx_data%0d never showed a known nonzero word", k));
      end
    end

    // SUMMARY
    $display("- checked %0d core cycles, from cycle %0d after the release", checked_cycles, SETTLE_CYCLES);
    for (int g = 0; g < GROUPS; g++) begin
      if (last_unknown[g] < 0.0) begin
        $display("- %-28s never unknown", group_name[g]);
      end else begin
        $display("- %-28s last unknown at %0.3f ns, %0d unknown samples in the window", group_name[g],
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
