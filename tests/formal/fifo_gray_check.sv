// Formal harness for the crossing FIFO pointer code at one depth.
module fifo_gray_check #(
  parameter int DEPTH = 8
) (
  input logic clk,
  input logic clear,
  input logic advance
);

  localparam int WIDTH = $clog2(2 * DEPTH);

  logic [WIDTH-1:0] index;
  logic [WIDTH-1:0] code;
  logic [WIDTH-1:0] decoded;
  logic [DEPTH-1:0] select;

  lane_fifo_pointer #(
    .DEPTH (DEPTH)
  ) u_pointer (
    .clk     (clk),
    .clear   (clear),
    .advance (advance),
    .index   (index),
    .select  (select),
    .code    (code)
  );

  lane_fifo_decode #(
    .DEPTH (DEPTH)
  ) u_decode (
    .code  (code),
    .index (decoded)
  );

  // The pointer starts from a clear, as it does after either reset.
  logic [1:0]       age = 2'd0;
  logic [WIDTH-1:0] code_previous;
  logic [WIDTH-1:0] index_previous;
  logic             clear_previous;

  always_ff @(posedge clk) begin
    age            <= (age == 2'd2) ? age : age + 1'b1;
    code_previous  <= code;
    index_previous <= index;
    clear_previous <= clear;
  end

  always_comb begin
    if (age == 2'd0) begin
      assume (clear);
    end
  end

  // One code bit changes per step, across the wrap too, and none without a
  // step. The other side decodes the code back to the index. A clear may
  // jump, since both sides are cleared together.
  always_comb begin
    if (age != 2'd0) begin
      assert (int'(index) < 2 * DEPTH);
      assert (decoded == index);
      assert (select == DEPTH'(1) << (index % DEPTH));
    end
    if ((age == 2'd2) && !clear_previous) begin
      assert ($countones(code ^ code_previous) == ((index != index_previous) ? 1 : 0));
    end
  end

  // the wrap is reached
  always_comb begin
    if (age == 2'd2) begin
      cover ((index == '0) && (index_previous == WIDTH'(2 * DEPTH - 1)));
    end
  end

endmodule
