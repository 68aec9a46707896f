// Crossing FIFO pointer with a registered Gray code that steps one bit at a time.
module lane_fifo_pointer #(
  parameter  int DEPTH = 8,
  localparam int WIDTH = $clog2(2 * DEPTH)
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             advance,
  output logic [WIDTH-1:0] index,     // 0 to 2*DEPTH-1
  output logic [DEPTH-1:0] select,    // index mod DEPTH, one-hot
  output logic [WIDTH-1:0] code
);

  // The indices map onto the middle 2*DEPTH codes of a reflected Gray
  // sequence. That sequence is symmetric about its centre, so the last and
  // the first code used differ only in the top bit, for any even depth.
  localparam int OFFSET = (1 << (WIDTH - 1)) - DEPTH;

  function automatic logic [WIDTH-1:0] gray(input logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] binary;
    binary = value + WIDTH'(OFFSET);
    return binary ^ (binary >> 1);
  endfunction

  logic [WIDTH-1:0] index_next;

  assign index_next = (index == WIDTH'(2 * DEPTH - 1)) ? '0 : index + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      index  <= '0;
      select <= DEPTH'(1);
      code   <= gray('0);
    end else if (advance) begin
      index  <= index_next;
      select <= {select[DEPTH-2:0], select[DEPTH-1]};
      code   <= gray(index_next);
    end
  end

endmodule
