// Core half of the register bridge, serving one hclk request at a time.
module tgc_bridge_core (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        req,
  input  logic        hclk_alive,
  input  logic        req_write,        // held by the hclk side while req
  input  logic [11:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        core_ack,
  output logic        core_ready,
  output logic        core_up,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [11:2] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        busy,
  input  logic        resp_valid
);

  typedef enum logic [1:0] {
    BLOCKED,                            // reset, or a reset of the hclk side seen
    IDLE,
    WAIT,
    HOLD                                // acknowledge high until req falls
  } state_t;

  state_t state;
  logic   req_seen;
  logic   alive_seen;
  logic   take;

  // SYNCHRONIZERS
  // Left without reset: after a core reset the chain must go on showing a
  // request that is still raised, or a stale request would be served.
  sync_bit u_req_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (req),
    .data_out (req_seen)
  );

  sync_bit u_alive_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (hclk_alive),
    .data_out (alive_seen)
  );

  // REQUEST CAPTURE
  assign take = (state == IDLE) & req_seen & alive_seen;

  always_ff @(posedge core_clk) begin
    if (take) begin
      cmd_write <= req_write;
      cmd_addr  <= req_addr;
      cmd_wdata <= req_wdata;
    end
  end

  // HANDSHAKE
  // A reset of the hclk side blocks this half and drops the answer of an
  // access in flight. It becomes ready again only when the decoder is idle
  // and no request is raised, so a late answer never completes a new access.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state      <= BLOCKED;
      core_ack   <= 1'b0;
      core_ready <= 1'b0;
      core_up    <= 1'b0;
      cmd_valid  <= 1'b0;
    end else begin
      core_up   <= 1'b1;
      cmd_valid <= take;

      if (!alive_seen) begin
        state      <= BLOCKED;
        core_ack   <= 1'b0;
        core_ready <= 1'b0;
      end else begin
        case (state)
          BLOCKED: begin
            if (!req_seen && !busy) begin
              state      <= IDLE;
              core_ready <= 1'b1;
            end
          end

          IDLE: begin
            if (req_seen) begin
              state <= WAIT;
            end
          end

          WAIT: begin
            if (resp_valid) begin
              core_ack <= 1'b1;
              state    <= HOLD;
            end
          end

          HOLD: begin
            if (!req_seen) begin
              core_ack <= 1'b0;
              state    <= IDLE;
            end
          end
        endcase
      end
    end
  end

endmodule
