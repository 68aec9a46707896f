// AHB-Lite slave that hands each 32-bit transfer to the hclk half of the bridge.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,          // synchronous, released by the fabric on hclk
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        start,
  output logic        start_write,
  output logic [11:2] start_addr,
  output logic [31:0] start_wdata,
  input  logic        done,
  input  logic        done_err,
  input  logic [31:0] done_rdata
);

  logic        accept;
  logic        data_phase;       // first data phase cycle
  logic        waiting;          // bridge is working
  logic        error_first;      // first cycle of an ERROR response
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;
  logic        bad_transfer;
  logic        unused_htrans;

  // ADDRESS PHASE
  // Inputs go to registers through one gate level at most, because they
  // arrive half an hclk period late.
  assign accept = hsel & hready & htrans[1];

  // NONSEQ and SEQ are treated alike
  assign unused_htrans = htrans[0];

  always_ff @(posedge hclk) begin
    if (hreadyout) begin
      address <= haddr;
      write   <= hwrite;
      size    <= hsize;
    end
  end

  // DATA PHASE
  assign bad_transfer = (size != 3'b010) | (address[1:0] != 2'b00);

  assign start       = data_phase & ~bad_transfer;
  assign start_write = write;
  assign start_addr  = address[11:2];
  assign start_wdata = hwdata;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout   <= 1'b1;
      hresp       <= 1'b0;
      hrdata      <= '0;
      data_phase  <= 1'b0;
      waiting     <= 1'b0;
      error_first <= 1'b0;
    end else begin
      data_phase  <= 1'b0;
      error_first <= 1'b0;

      if (hreadyout) begin
        hresp      <= 1'b0;
        data_phase <= accept;
        hreadyout  <= ~accept;
      end

      if (data_phase) begin
        if (bad_transfer) begin
          hresp       <= 1'b1;
          error_first <= 1'b1;
        end else begin
          waiting <= 1'b1;
        end
      end

      if (waiting && done) begin
        waiting <= 1'b0;
        if (done_err) begin
          hresp       <= 1'b1;
          error_first <= 1'b1;
        end else begin
          hreadyout <= 1'b1;
          if (!write) begin
            hrdata <= done_rdata;
          end
        end
      end

      // second cycle of an ERROR response
      if (error_first) begin
        hreadyout <= 1'b1;
      end
    end
  end

endmodule
