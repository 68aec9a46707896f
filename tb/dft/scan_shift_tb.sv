// Scan shift flush: a marked pattern through every chain, checked at scan_out.
`timescale 1ns / 1ps

`ifndef SCAN_DUT
`define SCAN_DUT pcs_lane
`endif

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD      = 10.0;       // scan_clk, 100 MHz
  localparam int  MARKER_BITS = 16;
  localparam logic [MARKER_BITS-1:0] MARKER = 16'b1110_1101_0001_1000;
  localparam int  MARGIN      = 64;         // pattern bits beyond the longest chain
  localparam int  MAX_SAMPLES = 16384;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DEVICE
  // Only scan_clk runs at the top. The partition takes it on core_clk and
  // tx_clk, and the PHY holds rx_clk.
`ifdef SCAN_TOP
  pcs_tgc u_dut (
    .rx_clk0   (1'b0),
    .rx_clk1   (1'b0),
    .rx_clk2   (1'b0),
    .rx_clk3   (1'b0),
    .rx_clk4   (1'b0),
    .rx_clk5   (1'b0),
    .rx_clk6   (1'b0),
    .rx_clk7   (1'b0),
    .rx_rst_n0 (1'b1),
    .rx_rst_n1 (1'b1),
    .rx_rst_n2 (1'b1),
    .rx_rst_n3 (1'b1),
    .rx_rst_n4 (1'b1),
    .rx_rst_n5 (1'b1),
    .rx_rst_n6 (1'b1),
    .rx_rst_n7 (1'b1),
    .core_clk  (1'b0),
    .rst_n     (1'b1),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .scan_clk  (shift_clock),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  `SCAN_DUT u_dut (
    .core_clk  (shift_clock),
    .tx_clk    (shift_clock),
    .rx_clk    (1'b0),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // The marker fixes the delay and the polarity, which 0011 alone leaves
  // open (inverted, it is the same pattern two bits later).
  function automatic logic pattern_bit(input int k);
    if (k < MARKER_BITS) begin
      return MARKER[MARKER_BITS - 1 - k];
    end
    return ((k - MARKER_BITS) % 4) >= 2;
  endfunction

  // EXPECTED CHAINS
  int   cycles [CHAINS];
  bit   invert [CHAINS];
  int   flops [CHAINS];
  bit   listed [CHAINS];
  logic samples [CHAINS][MAX_SAMPLES];

  task automatic read_expectations(output int longest);
    string path;
    int    file;
    int    index;
    int    chain_cycles;
    int    chain_invert;
    int    chain_flops;
    longest = 0;
    if (!$value$plusargs("expect=%s", path)) begin
      $display("SCAN FAIL no +expect file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", index, chain_cycles, chain_invert, chain_flops) == 4) begin
      if (index < 0 || index >= CHAINS) begin
        $display("SCAN FAIL chain %0d in %s is out of range", index, path);
        $finish;
      end
      listed[index] = 1;
      cycles[index] = chain_cycles;
      invert[index] = chain_invert[0];
      flops[index] = chain_flops;
      if (chain_cycles > longest) begin
        longest = chain_cycles;
      end
    end
    $fclose(file);
  endtask

  // SHIFT
  // scan_out is sampled and scan_in changes a quarter period before each
  // rising edge, so sample j holds bit j - cycles of the chain.
  initial begin
    int longest;
    int length;
    int total;
    int failures;
    int mismatches;
    int first_mismatch;
    bit found;

    read_expectations(longest);
    length = longest + MARGIN;
    total = length + longest + 1;
    if (total > MAX_SAMPLES) begin
      $display("SCAN FAIL %0d shift cycles exceed the testbench's %0d", total, MAX_SAMPLES);
      $finish;
    end
    $display("- shifting %0d cycles, pattern of %0d bits", total, length);

    for (int j = 0; j < total; j++) begin
      for (int c = 0; c < CHAINS; c++) begin
        samples[c][j] = scan_out[c];
        scan_in[c] = (j < length) ? pattern_bit(j) : 1'b0;
      end
      #(PERIOD / 4.0) shift_clock = 1'b1;
      #(PERIOD / 2.0) shift_clock = 1'b0;
      #(PERIOD / 4.0);
    end

    // CHECK
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!listed[c]) begin
        $display("chain %2d: not traced", c);
        failures++;
        continue;
      end
      mismatches = 0;
      first_mismatch = -1;
      for (int k = 0; k < length; k++) begin
        if (samples[c][k + cycles[c]] !== (pattern_bit(k) ^ invert[c])) begin
          mismatches++;
          if (first_mismatch < 0) begin
            first_mismatch = k;
          end
        end
      end
      if (mismatches == 0) begin
        $display("chain %2d: %5d flops, %5d cycles, %s, %0d bits out as shifted in: PASS", c, flops[c], cycles[c],
                 invert[c] ? "inverting" : "not inverting", length);
        continue;
      end
      failures++;
      $display("chain %2d: %5d flops, %5d cycles, %s: FAIL, %0d of %0d bits differ from bit %0d on", c, flops[c],
               cycles[c], invert[c] ? "inverting" : "not inverting", mismatches, length, first_mismatch);

      // Where the marked pattern did come out, if anywhere
      found = 0;
      for (int delay = 0; delay + length <= total && !found; delay++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          found = 1;
          for (int k = 0; k < length && found; k++) begin
            if (samples[c][k + delay] !== (pattern_bit(k) ^ polarity[0])) begin
              found = 0;
            end
          end
          if (found) begin
            $display("chain %2d: the pattern comes out after %0d cycles, %s", c, delay,
                     polarity ? "inverted" : "not inverted");
          end
        end
      end
      if (!found) begin
        $display("chain %2d: the pattern comes out at no delay", c);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d chains)", failures);
    end
    $finish;
  end

endmodule
