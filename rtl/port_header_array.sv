// Header-ok bits of one deskew bank, a 128 x 1 register array.
module port_header_array (
  input  logic       core_clk,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic       write_data,
  input  logic [6:0] read_address,
  output logic       read_data       // registered, like the bank
);

  logic [127:0] header_ok;

  always_ff @(posedge core_clk) begin
    if (write_enable) begin
      header_ok[write_address] <= write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    read_data <= header_ok[read_address];
  end

endmodule
