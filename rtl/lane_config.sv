// Lane register window on the core clock, with snapshot reads of receive registers.
module lane_config (
  input  logic        clk,                // core_clk
  input  logic        rst_n,
  // register bus, from the pins
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic        cfg_err,
  output logic [31:0] cfg_rdata,
  // status
  input  logic [4:0]  locked,
  input  logic        loopback_active,
  input  logic        rx_pin_reset,       // rx_rst_n is asserted, synchronized
  input  logic        rx_domain_reset,    // the receive domain is in reset, synchronized
  input  logic        prbs_lock,          // synchronized
  input  logic        overflow,           // one cycle per FIFO overflow
  // LANE_CTRL
  output logic        loopback,
  output logic        tx_prbs,
  output logic        prbs9,
  output logic        rx_prbs,
  // PRBS injection, to and from the tx domain
  output logic        inject_request,     // toggle
  input  logic        inject_done,        // toggle
  // counter clears, to the receive domain
  output logic [3:0]  clear_request,      // toggles for BIP, SH, AM_INVALID, PRBS
  // snapshot reads, to and from the receive domain
  output logic        snap_request,       // toggle
  output logic [4:0]  snap_address,
  input  logic        snap_acknowledge,   // toggle
  input  logic [31:0] snap_data
);

  // WORD ADDRESSES
  localparam logic [4:0] LANE_CTRL    = 5'h00;
  localparam logic [4:0] LANE_STATUS  = 5'h01;
  localparam logic [4:0] PRBS_INJECT  = 5'h03;
  localparam logic [4:0] CLEAR        = 5'h07;
  localparam logic [4:0] OVERFLOWS    = 5'h17;

  // INPUT REGISTERS
  // Only the write data bits of defined fields are kept.
  logic        request;
  logic        write;
  logic [4:0]  address;
  logic [8:0]  write_data;
  logic        write_data_unused;

  assign write_data_unused = ^{cfg_wdata[31:9], cfg_wdata[7:6], write_data[7:6]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    write      <= cfg_write;
    address    <= cfg_addr;
    write_data <= {cfg_wdata[8], 2'd0, cfg_wdata[5:0]};
  end

  // DECODE
  logic address_valid;
  logic address_rx;

  assign address_valid = (address <= OVERFLOWS);
  assign address_rx    = (address == 5'h02) || (address == 5'h04) || (address == 5'h05) ||
                         (address == 5'h06) || ((address >= 5'h08) && (address <= 5'h16));

  // CROSSING SIGNALS
  logic inject_done_sync;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic acknowledge_event;
  logic inject_pending;

  sync_bit u_inject_done_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (inject_done),
    .data_out (inject_done_sync)
  );

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (snap_acknowledge),
    .data_out (acknowledge_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  // A late acknowledge of an abandoned request carries the old toggle value
  // and is ignored.
  assign acknowledge_event = (acknowledge_sync != acknowledge_seen) && (acknowledge_sync == snap_request);
  assign inject_pending    = (inject_request != inject_done_sync);

  // OVERFLOW COUNTER
  logic [15:0] overflow_count;
  logic        clear_overflows;

  assign clear_overflows = request && write && (address == CLEAR) && write_data[4];

  lane_counter u_overflow_count (
    .clk    (clk),
    .enable (1'b1),
    .rst_n  (rst_n),
    .clear  (clear_overflows),
    .step   (overflow),
    .value  (overflow_count)
  );

  // READ DATA OF CORE REGISTERS
  logic [31:0] core_data;

  always_comb begin
    core_data = '0;
    case (address)
      LANE_CTRL: begin
        core_data = {23'd0, rx_prbs, 2'd0, prbs9, tx_prbs, 3'd0, loopback};
      end
      LANE_STATUS: begin
        core_data = {21'd0, prbs_lock, rx_pin_reset, loopback_active, 3'd0, locked};
      end
      OVERFLOWS: begin
        core_data = {16'd0, overflow_count};
      end
      default: begin
        core_data = '0;
      end
    endcase
  end

  // REQUEST HANDLING
  // Receive registers are read through a snapshot. The receive domain is
  // given 256 core cycles to answer, since rx_clk can stop while rx_rst_n
  // stays high, and the access then ends with an error. A request that
  // finds the receive domain still leaving its reset is held back until it
  // is out.
  logic       waiting;
  logic       issued;
  logic [7:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack        <= 1'b0;
      cfg_err        <= 1'b0;
      cfg_rdata      <= '0;
      loopback       <= 1'b0;
      tx_prbs        <= 1'b0;
      prbs9          <= 1'b0;
      rx_prbs        <= 1'b0;
      inject_request <= 1'b0;
      snap_address   <= '0;
      waiting        <= 1'b0;
      issued         <= 1'b0;
      wait_count     <= '0;
    end else begin
      cfg_ack   <= 1'b0;
      cfg_err   <= 1'b0;
      cfg_rdata <= '0;
      if (waiting) begin
        wait_count <= wait_count + 1'b1;
        if (rx_pin_reset || (wait_count == 8'd255)) begin
          waiting <= 1'b0;
          cfg_ack <= 1'b1;
          cfg_err <= 1'b1;
        end else if (!issued && !rx_domain_reset) begin
          snap_request <= !snap_request;
          issued       <= 1'b1;
        end else if (issued && acknowledge_event) begin
          waiting   <= 1'b0;
          cfg_ack   <= 1'b1;
          cfg_rdata <= snap_data;
        end
      end else if (request) begin
        if (!address_valid || (address_rx && rx_pin_reset)) begin
          cfg_ack <= 1'b1;
          cfg_err <= 1'b1;
        end else if (address_rx && !write) begin
          snap_address <= address;
          waiting      <= 1'b1;
          issued       <= 1'b0;
          wait_count   <= '0;
        end else begin
          cfg_ack <= 1'b1;
          if (!write) begin
            cfg_rdata <= core_data;
          end else if (address == LANE_CTRL) begin
            loopback <= write_data[0];
            tx_prbs  <= write_data[4];
            prbs9    <= write_data[5];
            rx_prbs  <= write_data[8];
          end else if (address == PRBS_INJECT) begin
            if (write_data[0] && !inject_pending) begin
              inject_request <= !inject_request;
            end
          end else if (address == CLEAR) begin
            clear_request <= clear_request ^ write_data[3:0];
          end
        end
      end
    end
    // The toggles to the receive domain follow its reset, not the core
    // reset, since the receive side keeps its copies over rst_n. They start
    // again from 0 with the receive side.
    if (rx_domain_reset) begin
      snap_request  <= 1'b0;
      clear_request <= '0;
    end
  end

endmodule
