// Bank write crossbar that moves the four receive queue heads to the banks by lane mod 4.
module port_crossbar (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   rxq_valid,
  input  logic [255:0] rxq_payload,
  input  logic [3:0]   rxq_header_ok,
  input  logic [19:0]  rxq_lane,
  input  logic [3:0]   rxq_marker,
  output logic [3:0]   rxq_pop,
  output logic [3:0]   bank_valid,
  output logic [11:0]  bank_group,       // lane div 4, three bits per bank
  output logic [3:0]   bank_marker,
  output logic [3:0]   bank_header_ok,
  output logic [255:0] bank_payload
);

  // REQUESTS
  // A head taken in one cycle is still shown in the next, while rxq_pop is
  // high, so a partition never requests in the cycle after a take.
  logic [3:0] request [4];   // [bank][partition]
  logic [3:0] grant [4];
  logic [1:0] priority_next [4];
  logic [1:0] priority_first [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 4; p++) begin
        request[b][p] = rxq_valid[p] & ~rxq_pop[p] & (rxq_lane[5 * p +: 2] == b[1:0]);
      end
    end
  end

  // ROUND ROBIN
  // Each bank grants one partition, starting the search at the partition
  // after the last one served.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = '0;
      for (int offset = 3; offset >= 0; offset--) begin
        if (request[b][priority_first[b] + offset[1:0]]) begin
          grant[b] = '0;
          grant[b][priority_first[b] + offset[1:0]] = 1'b1;
        end
      end
      priority_next[b] = priority_first[b];
      for (int p = 0; p < 4; p++) begin
        if (grant[b][p]) begin
          priority_next[b] = p[1:0] + 2'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int b = 0; b < 4; b++) begin
        priority_first[b] <= 2'd0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        priority_first[b] <= priority_next[b];
      end
    end
  end

  // POP AND GRANT REGISTER
  logic [3:0] grant_q [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rxq_pop <= '0;
      for (int b = 0; b < 4; b++) begin
        grant_q[b] <= '0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        rxq_pop[p] <= grant[0][p] | grant[1][p] | grant[2][p] | grant[3][p];
      end
      for (int b = 0; b < 4; b++) begin
        grant_q[b] <= grant[b];
      end
    end
  end

  // CROSSBAR REGISTER
  // The partition still shows a taken head in the cycle after the take, so
  // the data is selected then, by the registered one-hot grant. This keeps
  // the arbiter and the 70-bit selection in different cycles.
  logic [63:0] selected_payload [4];
  logic [2:0]  selected_group [4];
  logic [3:0]  selected_marker;
  logic [3:0]  selected_header_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      selected_payload[b] = '0;
      selected_group[b] = '0;
      selected_marker[b] = 1'b0;
      selected_header_ok[b] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        selected_payload[b] = selected_payload[b] | ({64{grant_q[b][p]}} & rxq_payload[64 * p +: 64]);
        selected_group[b] = selected_group[b] | ({3{grant_q[b][p]}} & rxq_lane[5 * p + 2 +: 3]);
        selected_marker[b] = selected_marker[b] | (grant_q[b][p] & rxq_marker[p]);
        selected_header_ok[b] = selected_header_ok[b] | (grant_q[b][p] & rxq_header_ok[p]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_valid[b] <= |grant_q[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_payload[64 * b +: 64] <= selected_payload[b];
      bank_group[3 * b +: 3] <= selected_group[b];
    end
    bank_marker <= selected_marker;
    bank_header_ok <= selected_header_ok;
  end

endmodule
