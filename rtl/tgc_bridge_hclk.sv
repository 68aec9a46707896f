// hclk half of the register bridge, with a four-phase request to the core half.
module tgc_bridge_hclk (
  input  logic        hclk,
  input  logic        hresetn,          // synchronous, released on hclk
  input  logic        start,
  input  logic        start_write,
  input  logic [11:2] start_addr,
  input  logic [31:0] start_wdata,
  output logic        done,
  output logic        done_err,
  output logic [31:0] done_rdata,
  output logic        req,
  output logic        hclk_alive,
  output logic        req_write,
  output logic [11:2] req_addr,
  output logic [31:0] req_wdata,
  input  logic        core_ack,
  input  logic        core_ready,
  input  logic        core_up,
  input  logic        core_err,         // held by the core side while core_ack
  input  logic [31:0] core_rdata
);

  typedef enum logic [2:0] {
    INIT_DOWN,                          // wait until the core half shows our reset
    INIT_UP,                            // wait until the core half is ready again
    IDLE,
    REQUEST,
    RELEASE                             // wait for the acknowledge to fall
  } state_t;

  state_t state;
  logic   pending;
  logic   wanted;
  logic   refuse;
  logic   ack_seen;
  logic   ready_seen;
  logic   up_seen;

  // SYNCHRONIZERS
  // No reset on these chains, so that a reset of either side never shows a
  // false level here while the chain refills.
  sync_bit u_ack_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_ack),
    .data_out (ack_seen)
  );

  sync_bit u_ready_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_ready),
    .data_out (ready_seen)
  );

  sync_bit u_up_sync (
    .clk      (hclk),
    .rst_n    (1'b1),
    .data_in  (core_up),
    .data_out (up_seen)
  );

  // REQUEST WORD
  // Held while req is high. It only changes while req is low, when the core
  // half does not sample it.
  always_ff @(posedge hclk) begin
    if (start) begin
      req_write <= start_write;
      req_addr  <= start_addr;
      req_wdata <= start_wdata;
    end
  end

  // HANDSHAKE
  assign wanted = pending | start;

  // A transfer is refused while the core domain is in reset or releasing.
  always_comb begin
    case (state)
      INIT_DOWN: refuse = ~up_seen;
      INIT_UP:   refuse = ~up_seen;
      IDLE:      refuse = ~ready_seen;
      default:   refuse = 1'b0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state      <= INIT_DOWN;
      req        <= 1'b0;
      hclk_alive <= 1'b0;
      pending    <= 1'b0;
      done       <= 1'b0;
      done_err   <= 1'b0;
    end else begin
      done <= 1'b0;

      if (start) begin
        pending <= 1'b1;
      end

      case (state)
        INIT_DOWN: begin
          if (!ready_seen) begin
            hclk_alive <= 1'b1;
            state      <= INIT_UP;
          end
        end

        INIT_UP: begin
          if (ready_seen) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (wanted && ready_seen && !ack_seen) begin
            req     <= 1'b1;
            pending <= 1'b0;
            state   <= REQUEST;
          end
        end

        REQUEST: begin
          if (ack_seen) begin
            done       <= 1'b1;
            done_err   <= core_err;
            done_rdata <= core_rdata;
            req        <= 1'b0;
            state      <= RELEASE;
          end else if (!ready_seen) begin
            // core reset during the access
            done     <= 1'b1;
            done_err <= 1'b1;
            req      <= 1'b0;
            state    <= RELEASE;
          end
        end

        // RELEASE, and the unused codes
        default: begin
          if (!ack_seen) begin
            state <= IDLE;
          end
        end
      endcase

      if (wanted && refuse) begin
        done     <= 1'b1;
        done_err <= 1'b1;
        pending  <= 1'b0;
      end
    end
  end

endmodule
