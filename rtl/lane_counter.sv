// Saturating event counter with a synchronous clear, in 8-bit sections.
module lane_counter #(
  parameter int WIDTH      = 16,
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  enable,       // reset and clear act only with it
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [WIDTH-1:0]      value
);

  // Section 0 adds the step. Each higher section counts the carries into
  // it, and a registered flag per section says that it is all ones, so a
  // carry reaches the top through a few AND gates instead of a chain the
  // length of the counter. The counter stops at all ones.
  localparam int SECTION  = 8;
  localparam int SECTIONS = (WIDTH + SECTION - 1) / SECTION;
  localparam int LOW      = (WIDTH < SECTION) ? WIDTH : SECTION;

  logic [LOW-1:0]      low;
  logic [LOW:0]        low_sum;
  logic [SECTIONS:1]   carry_in;      // carry into section k
  logic                saturate;

  assign low_sum     = {1'b0, low} + (LOW + 1)'(step);
  assign carry_in[1] = low_sum[LOW];
  assign saturate    = carry_in[SECTIONS];

  always_ff @(posedge clk) begin
    if (enable) begin
      if (!rst_n || clear) begin
        low <= '0;
      end else if (saturate) begin
        low <= '1;
      end else begin
        low <= low_sum[LOW-1:0];
      end
    end
  end

  assign value[LOW-1:0] = low;

  for (genvar k = 1; k < SECTIONS; k++) begin : g_section
    localparam int BASE = k * SECTION;
    localparam int SIZE = (WIDTH - BASE < SECTION) ? WIDTH - BASE : SECTION;

    logic [SIZE-1:0] section;
    logic            full;            // the section is all ones

    assign carry_in[k + 1] = carry_in[k] && full;

    always_ff @(posedge clk) begin
      if (enable) begin
        if (!rst_n || clear) begin
          section <= '0;
          full    <= 1'b0;
        end else if (saturate) begin
          section <= '1;
          full    <= 1'b1;
        end else if (carry_in[k]) begin
          section <= section + 1'b1;
          full    <= (section == {{(SIZE - 1){1'b1}}, 1'b0});
        end
      end
    end

    assign value[BASE +: SIZE] = section;
  end

endmodule
