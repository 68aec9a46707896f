// Sequencer for the receive clock switch into and out of loopback.
module lane_loopback_control (
  input  logic clk,
  input  logic rst_n,
  input  logic loopback,            // LANE_CTRL.LOOPBACK
  input  logic rx_enabled,          // synchronized mux status
  input  logic tx_enabled,          // synchronized, not cleared by the core reset
  output logic rx_select,
  output logic tx_select,
  output logic rx_force_off,
  output logic datapath_hold,       // holds the receive datapath in reset
  output logic loopback_active
);

  typedef enum logic [3:0] {
    RECEIVE,
    ENTER_HOLD,
    ENTER_FORCE,
    ENTER_SWITCH,
    ENTER_SETTLE,
    LOOPBACK,
    LEAVE_HOLD,
    LEAVE_SWITCH,
    LEAVE_SETTLE
  } state_t;

  // The waits are in core cycles. Sixteen cycles cover the rx side letting
  // go on its own (three rx edges) and the datapath reset taking effect.
  localparam logic [4:0] HOLD_WAIT   = 5'd15;
  localparam logic [4:0] SETTLE_WAIT = 5'd31;

  state_t     state;
  state_t     state_next;
  logic [4:0] wait_count;
  logic       wait_done;

  assign wait_done = (state == LEAVE_SETTLE) ? (wait_count == SETTLE_WAIT) : (wait_count == HOLD_WAIT);

  always_comb begin
    state_next = state;
    case (state)
      RECEIVE: begin
        if (loopback) begin
          state_next = ENTER_HOLD;
        end
      end
      ENTER_HOLD: begin
        if (wait_done) begin
          state_next = ENTER_FORCE;
        end
      end
      ENTER_FORCE: begin
        if (!rx_enabled) begin
          state_next = ENTER_SWITCH;
        end
      end
      ENTER_SWITCH: begin
        if (tx_enabled) begin
          state_next = ENTER_SETTLE;
        end
      end
      ENTER_SETTLE: begin
        if (wait_done) begin
          state_next = LOOPBACK;
        end
      end
      LOOPBACK: begin
        if (!loopback) begin
          state_next = LEAVE_HOLD;
        end
      end
      LEAVE_HOLD: begin
        if (wait_done) begin
          state_next = LEAVE_SWITCH;
        end
      end
      LEAVE_SWITCH: begin
        if (!tx_enabled) begin
          state_next = LEAVE_SETTLE;
        end
      end
      LEAVE_SETTLE: begin
        if (wait_done) begin
          state_next = RECEIVE;
        end
      end
      default: begin
        state_next = RECEIVE;
      end
    endcase
  end

  // Outputs come from flops, because they drive asynchronous clears and
  // cross into the rx and tx domains.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // A core reset clears LOOPBACK. A lane that is still on tx_clk leaves
      // through the switch with its datapath held, which the tx reset has
      // already begun by clearing the tx side. The choice depends on
      // tx_enabled alone, so that reset gives one state whatever the
      // register held at power-up.
      if (tx_enabled) begin
        state         <= LEAVE_SWITCH;
        rx_select     <= 1'b0;
        rx_force_off  <= 1'b1;
        datapath_hold <= 1'b1;
      end else begin
        state         <= RECEIVE;
        rx_select     <= 1'b1;
        rx_force_off  <= 1'b0;
        datapath_hold <= 1'b0;
      end
      wait_count      <= '0;
      tx_select       <= 1'b0;
      loopback_active <= 1'b0;
    end else begin
      state           <= state_next;
      wait_count      <= (state_next == state) ? wait_count + 1'b1 : '0;
      rx_select       <= (state_next == RECEIVE) || (state_next == LEAVE_SETTLE);
      tx_select       <= (state_next == ENTER_SWITCH) || (state_next == ENTER_SETTLE) ||
                         (state_next == LOOPBACK) || (state_next == LEAVE_HOLD);
      rx_force_off    <= (state_next != RECEIVE) && (state_next != ENTER_HOLD) && (state_next != LEAVE_SETTLE);
      datapath_hold   <= (state_next != RECEIVE) && (state_next != LOOPBACK);
      loopback_active <= (state_next == LOOPBACK);
    end
  end

endmodule
