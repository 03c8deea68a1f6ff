// One lane of the tile: x = S - L, P = exp2(x), y = dP - D and dS = P * y
// rounded once to BF16. y is formed beside x and waits in a delay line until
// P is ready. Each unit runs on its own gated clock, and the whole lane holds
// its state while advance is low.
module abe_lane
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        advance,
  input  logic        test_enable,
  input  logic [31:0] s,
  input  logic [31:0] l,
  input  logic [31:0] dp,
  input  logic [31:0] d,
  output logic [15:0] ds
);

  // Clock gates
  logic x_clk;
  logic y_clk;
  logic delay_clk;
  logic p_clk;
  logic ds_clk;

  abe_clock_gate x_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(x_clk)
  );

  abe_clock_gate y_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(y_clk)
  );

  abe_clock_gate delay_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(delay_clk)
  );

  abe_clock_gate p_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(p_clk)
  );

  abe_clock_gate ds_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(test_enable),
    .gated_clk(ds_clk)
  );

  // x = S - L
  logic [31:0] x;

  abe_fp_add x_sub (
    .clk(x_clk),
    .subtract(1'b1),
    .a(s),
    .b(l),
    .sum(x)
  );

  // y = dP - D
  logic [31:0] y;

  abe_fp_add y_sub (
    .clk(y_clk),
    .subtract(1'b1),
    .a(dp),
    .b(d),
    .sum(y)
  );

  // P = exp2(x)
  logic [31:0] p;

  abe_exp2 p_exp2 (
    .clk(p_clk),
    .x(x),
    .result(p)
  );

  // y delay line to meet P
  logic [31:0] y_delay_q [EXP2_DEPTH];

  always_ff @(posedge delay_clk) begin
    y_delay_q[0] <= y;
    for (int k = 1; k < EXP2_DEPTH; k++) begin
      y_delay_q[k] <= y_delay_q[k-1];
    end
  end

  // dS = P * y in BF16
  abe_fp_mul #(
    .BF16_RESULT(1'b1)
  ) ds_mul (
    .clk(ds_clk),
    .a(p),
    .b(y_delay_q[EXP2_DEPTH-1]),
    .product(ds)
  );

endmodule
