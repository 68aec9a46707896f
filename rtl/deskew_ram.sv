// Deskew bank on one fakeregfile_128x64, with both clocks on core_clk.
module deskew_ram (
  input  logic        clk,
  input  logic        rst_n,          // qualifies the check only
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  // The write mask follows the write enable, so no bit is ever masked.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{write_enable}})
  );

  // The deskew never reads a row on the edge that writes it. The check
  // starts once reset has been seen, since the enables mean nothing before.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_n && write_enable && read_enable) begin
      no_read_during_write: assert (write_address != read_address);
    end
  end

endmodule
