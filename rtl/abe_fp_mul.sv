// FP32 multiplier, three register stages, exact product rounded once to
// nearest even in BF16 (BF16_RESULT = 1, a 16-bit result) or in FP32.
// Stage 1 forms three 24 x 8 partial products, stage 2 adds them and picks
// the significand, round and sticky bits, stage 3 rounds and applies the
// flush and special value rules.
module abe_fp_mul
  import abe_pkg::*;
#(
  parameter bit BF16_RESULT = 1'b1
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [(BF16_RESULT ? 16 : 32)-1:0] product
);

  localparam int SIG_BITS = BF16_RESULT ? 8 : 24;
  localparam int WIDTH = SIG_BITS + 8;

  // Operand fields
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic [23:0] a_sig;
  logic [23:0] b_sig;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = (a[30:23] == 8'hFF) && (a[22:0] == 23'd0);
  assign b_inf = (b[30:23] == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign a_sig = {1'b1, a[22:0]};
  assign b_sig = {1'b1, b[22:0]};

  // Stage 1: partial products of a by each byte of b, and the exponent sum
  logic [31:0] partial_q [3];
  logic signed [9:0] exp_sum_q;
  logic        sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      partial_q[k] <= a_sig * b_sig[8*k +: 8];
    end
    exp_sum_q <= $signed({2'b00, a[30:23]}) + $signed({2'b00, b[30:23]}) - 10'sd127;
    sign_q <= a[31] ^ b[31];
    nan_q <= a_nan | b_nan | (a_inf & b_zero) | (b_inf & a_zero);
    inf_q <= a_inf | b_inf;
    zero_q <= a_zero | b_zero;
  end

  // Full product, 2^46 <= full < 2^48 for normal operands
  logic [47:0] full;
  logic        carry_out;
  logic [SIG_BITS-1:0] significand;
  logic        round_bit;
  logic        sticky_bit;

  assign full = {16'd0, partial_q[0]} + {8'd0, partial_q[1], 8'd0} + {partial_q[2], 16'd0};
  assign carry_out = full[47];
  assign significand = carry_out ? full[47 -: SIG_BITS] : full[46 -: SIG_BITS];
  assign round_bit = carry_out ? full[47 - SIG_BITS] : full[46 - SIG_BITS];
  assign sticky_bit = carry_out ? |full[46 - SIG_BITS:0] : |full[45 - SIG_BITS:0];

  // Stage 2 registers
  logic [SIG_BITS-1:0] significand_q;
  logic        round_q;
  logic        sticky_q;
  logic        carry_q;
  logic signed [9:0] exp_sum_2q;
  logic        sign_2q;
  logic        nan_2q;
  logic        inf_2q;
  logic        zero_2q;

  always_ff @(posedge clk) begin
    significand_q <= significand;
    round_q <= round_bit;
    sticky_q <= sticky_bit;
    carry_q <= carry_out;
    exp_sum_2q <= exp_sum_q;
    sign_2q <= sign_q;
    nan_2q <= nan_q;
    inf_2q <= inf_q;
    zero_2q <= zero_q;
  end

  // Round once; a carry out of the significand leaves a zero fraction and
  // moves the exponent up
  logic        round_up;
  logic [SIG_BITS:0] rounded;
  logic signed [9:0] exp_final;

  assign round_up = round_q & (sticky_q | significand_q[0]);
  assign rounded = {1'b0, significand_q} + {{SIG_BITS{1'b0}}, round_up};
  assign exp_final = exp_sum_2q + $signed({9'd0, carry_q}) + $signed({9'd0, rounded[SIG_BITS]});

  // Specials, flush and overflow
  logic [WIDTH-1:0] result;
  logic [WIDTH-1:0] nan_code;

  assign nan_code = BF16_RESULT ? WIDTH'(BF16_QNAN) : WIDTH'(FP32_QNAN);

  always_comb begin
    if (nan_2q) begin
      result = nan_code;
    end else if (inf_2q) begin
      result = {sign_2q, 8'hFF, {(SIG_BITS-1){1'b0}}};
    end else if (zero_2q) begin
      result = {sign_2q, {(WIDTH-1){1'b0}}};
    end else if (exp_final <= 10'sd0) begin
      result = {sign_2q, {(WIDTH-1){1'b0}}};
    end else if (exp_final >= 10'sd255) begin
      result = {sign_2q, 8'hFF, {(SIG_BITS-1){1'b0}}};
    end else begin
      result = {sign_2q, exp_final[7:0], rounded[SIG_BITS-2:0]};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    product <= result;
  end

endmodule
