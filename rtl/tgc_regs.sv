// Register decoder with the global registers and the core cycle counter.
module tgc_regs (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             cmd_valid,
  input  logic             cmd_write,
  input  logic [11:2]      cmd_addr,
  input  logic [31:0]      cmd_wdata,
  output logic             busy,
  output logic             resp_valid,
  output logic             resp_err,     // held until the next answer
  output logic [31:0]      resp_rdata,   // held until the next answer
  output logic [47:0]      cycle_count,
  output logic [1:0]       preg_req,
  output logic [1:0]       preg_write,
  output logic [1:0][4:0]  preg_addr,
  output logic [1:0][31:0] preg_wdata,
  input  logic [1:0]       preg_ack,
  input  logic [1:0]       preg_err,
  input  logic [1:0][31:0] preg_rdata,
  output logic [7:0]       cfg_req,
  output logic [7:0]       cfg_write,
  output logic [7:0][4:0]  cfg_addr,
  output logic [7:0][31:0] cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0]       cfg_err,
  input  logic [7:0][31:0] cfg_rdata
);

  localparam logic [31:0] DESIGN_ID = 32'h5043_5301;

  logic        low_carry;             // low section wraps at the next edge
  logic        middle_all_one;
  logic        global_window;
  logic        port_window;
  logic        lane_window;
  logic        read_id;
  logic        read_cycle_low;
  logic        read_cycle_high;
  logic        global_hit;
  logic [1:0]  port_select;
  logic [7:0]  lane_select;
  logic [31:0] global_rdata;
  logic [15:0] cycle_high_held;
  logic [9:0]  target;                   // outstanding access: lanes 9:2, ports 1:0
  logic [9:0]  target_ack;
  logic [9:0]  target_err;
  logic [9:0][31:0] target_rdata;
  logic        answer;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // CYCLE COUNTER
  // Three 16-bit sections with carries decided a cycle ahead, because a
  // 48-bit increment does not fit the core period. The middle section
  // changes at most once in 65,536 cycles, so its all-ones flag may lag
  // by a cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle_count    <= '0;
      low_carry      <= 1'b0;
      middle_all_one <= 1'b0;
    end else begin
      cycle_count[15:0] <= cycle_count[15:0] + 16'd1;
      low_carry         <= cycle_count[15:0] == 16'hFFFE;
      middle_all_one    <= cycle_count[31:16] == 16'hFFFF;
      if (low_carry) begin
        cycle_count[31:16] <= cycle_count[31:16] + 16'd1;
      end
      if (low_carry && middle_all_one) begin
        cycle_count[47:32] <= cycle_count[47:32] + 16'd1;
      end
    end
  end

  // ADDRESS DECODE
  assign global_window = cmd_addr[11:8] == 4'h0;
  assign port_window   = cmd_addr[11:8] == 4'h1;
  assign lane_window   = cmd_addr[11:10] == 2'b01;

  assign read_id         = cmd_addr[7:2] == 6'd0;
  assign read_cycle_low  = cmd_addr[7:2] == 6'd1;
  assign read_cycle_high = cmd_addr[7:2] == 6'd2;
  assign global_hit      = global_window & (read_id | read_cycle_low | read_cycle_high);

  always_comb begin
    port_select = '0;
    lane_select = '0;
    if (port_window) begin
      port_select[cmd_addr[7]] = 1'b1;
    end
    if (lane_window) begin
      lane_select[cmd_addr[9:7]] = 1'b1;
    end
  end

  // GLOBAL REGISTERS
  always_comb begin
    global_rdata = '0;
    if (!cmd_write) begin
      if (read_id) begin
        global_rdata = DESIGN_ID;
      end
      if (read_cycle_low) begin
        global_rdata = cycle_count[31:0];
      end
      if (read_cycle_high) begin
        global_rdata = {16'd0, cycle_high_held};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle_high_held <= '0;
    end else if (cmd_valid && global_window && read_cycle_low && !cmd_write) begin
      cycle_high_held <= cycle_count[47:32];
    end
  end

  // PORT REQUESTS
  for (genvar p = 0; p < 2; p++) begin : g_port
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        preg_req[p]   <= 1'b0;
        preg_write[p] <= 1'b0;
        preg_addr[p]  <= '0;
        preg_wdata[p] <= '0;
      end else begin
        preg_req[p] <= cmd_valid & port_select[p];
        if (cmd_valid && port_select[p]) begin
          preg_write[p] <= cmd_write;
          preg_addr[p]  <= cmd_addr[6:2];
          preg_wdata[p] <= cmd_wdata;
        end
      end
    end
  end

  // LANE REQUESTS
  for (genvar k = 0; k < 8; k++) begin : g_lane
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        cfg_req[k]   <= 1'b0;
        cfg_write[k] <= 1'b0;
        cfg_addr[k]  <= '0;
        cfg_wdata[k] <= '0;
      end else begin
        cfg_req[k] <= cmd_valid & lane_select[k];
        if (cmd_valid && lane_select[k]) begin
          cfg_write[k] <= cmd_write;
          cfg_addr[k]  <= cmd_addr[6:2];
          cfg_wdata[k] <= cmd_wdata;
        end
      end
    end
  end

  // TARGET ANSWERS
  // Only the target that holds the outstanding request is listened to.
  assign target_ack   = target & {cfg_ack, preg_ack};
  assign target_err   = target_ack & {cfg_err, preg_err};
  assign target_rdata = {cfg_rdata, preg_rdata};

  always_comb begin
    answer_rdata = '0;
    for (int i = 0; i < 10; i++) begin
      if (target_ack[i]) begin
        answer_rdata = answer_rdata | target_rdata[i];
      end
    end
  end

  assign answer     = |target_ack;
  assign answer_err = |target_err;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      target <= '0;
    end else if (cmd_valid) begin
      target <= {lane_select, port_select};
    end else if (answer) begin
      target <= '0;
    end
  end

  assign busy = cmd_valid | (|target);

  // RESPONSE
  // The answer word is not reset. The hclk side may be sampling it when a
  // core reset arrives, so it must stay as it is.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= (cmd_valid & ~port_window & ~lane_window) | answer;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_valid && !port_window && !lane_window) begin
      resp_err   <= ~global_hit;
      resp_rdata <= global_rdata;
    end else if (answer) begin
      resp_err   <= answer_err;
      resp_rdata <= answer_rdata;
    end
  end

endmodule
