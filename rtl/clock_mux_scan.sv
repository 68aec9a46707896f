// Static clock mux that hands a tree to scan_clk in test mode.
module clock_mux_scan (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? scan_clk : func_clk;

endmodule
