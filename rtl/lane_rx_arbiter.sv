// Round-robin merge of the five slots' blocks into one FIFO write per cycle.
module lane_rx_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [5*66-1:0]  block,          // slot s at 66s
  input  logic [4:0]       write_valid,
  input  logic [4:0]       write_marker,
  input  logic [5*5-1:0]   lane,           // slot s at 5s
  output logic             entry_valid,
  output logic [70:0]      entry,          // marker, lane, header ok, payload
  output logic             overrun         // a block arrived on a full holding register
);

  // HOLDING REGISTERS
  // A slot makes at most one block in six cycles and is served within five,
  // so a holding register is always free in time. An overrun is still
  // reported, and counted with the FIFO overflows.
  logic [4:0]  holding_valid;
  logic [70:0] holding [5];
  logic [4:0]  grant;

  for (genvar s = 0; s < 5; s++) begin : g_holding
    logic [70:0] holding_entry;

    always_ff @(posedge clk) begin
      if (write_valid[s]) begin
        holding_entry <= {write_marker[s], lane[5*s +: 5], block[66*s] && !block[66*s+1], block[66*s+2 +: 64]};
      end
    end

    assign holding[s] = holding_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding_valid <= '0;
      overrun       <= 1'b0;
    end else begin
      holding_valid <= write_valid | (holding_valid & ~grant);
      overrun       <= |(write_valid & holding_valid & ~grant);
    end
  end

  // ROUND ROBIN
  // The slot after the last one served has the highest priority.
  logic [2:0] last;
  logic [4:0] request_rotated;
  logic [4:0] grant_rotated;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      request_rotated[i] = holding_valid[(i + int'(last) + 1) % 5];
    end
    grant_rotated = request_rotated & ~(request_rotated - 1'b1);
    for (int s = 0; s < 5; s++) begin
      grant[s] = grant_rotated[(s + 9 - int'(last)) % 5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 3'd4;
    end else begin
      for (int s = 0; s < 5; s++) begin
        if (grant[s]) begin
          last <= 3'(s);
        end
      end
    end
  end

  // WRITE REGISTER
  logic [70:0] selected;

  always_comb begin
    selected = '0;
    for (int s = 0; s < 5; s++) begin
      selected = selected | ({71{grant[s]}} & holding[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    entry <= selected;
  end

endmodule
