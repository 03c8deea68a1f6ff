// FP32 adder and subtracter, two register stages, round to nearest even.
// Stage 1 orders the operands by magnitude, aligns the smaller significand
// to guard, round and sticky bits and adds or subtracts them. Stage 2
// normalizes the sum, rounds it once and applies the flush and special value
// rules, so denormal inputs read as zeros and tiny results flush to zero.
module abe_fp_add
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        subtract,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // Leading zeros of a 32-bit word, from a count per nibble
  function automatic logic [5:0] leading_zeros(input logic [31:0] value);
    logic [7:0] nibble_nonzero;
    logic [1:0] nibble_count [8];
    logic [5:0] count;
    for (int n = 0; n < 8; n++) begin
      logic [3:0] nibble;
      nibble = value[4*n +: 4];
      nibble_nonzero[n] = |nibble;
      nibble_count[n] = nibble[3] ? 2'd0 : nibble[2] ? 2'd1 : nibble[1] ? 2'd2 : 2'd3;
    end
    count = 6'd32;
    for (int n = 0; n < 8; n++) begin
      if (nibble_nonzero[n]) begin
        count = {1'b0, 3'(7 - n), nibble_count[n]};
      end
    end
    return count;
  endfunction

  // Operand fields
  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic [22:0] a_frac;
  logic [22:0] b_frac;
  logic        a_zero;
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;

  assign a_sign = a[31];
  assign b_sign = b[31] ^ subtract;
  assign a_exp = a[30:23];
  assign b_exp = b[30:23];
  assign a_frac = a[22:0];
  assign b_frac = b[22:0];
  assign a_zero = a_exp == 8'd0;
  assign b_zero = b_exp == 8'd0;
  assign a_inf = (a_exp == 8'hFF) && (a_frac == 23'd0);
  assign b_inf = (b_exp == 8'hFF) && (b_frac == 23'd0);
  assign a_nan = (a_exp == 8'hFF) && (a_frac != 23'd0);
  assign b_nan = (b_exp == 8'hFF) && (b_frac != 23'd0);

  // Magnitude order
  logic [30:0] a_key;
  logic [30:0] b_key;
  logic        swap;
  logic [8:0]  a_minus_b;
  logic [8:0]  b_minus_a;
  logic [7:0]  exp_diff;

  assign a_key = a_zero ? 31'd0 : a[30:0];
  assign b_key = b_zero ? 31'd0 : b[30:0];
  assign swap = b_key > a_key;
  assign a_minus_b = {1'b0, a_exp} - {1'b0, b_exp};
  assign b_minus_a = {1'b0, b_exp} - {1'b0, a_exp};
  assign exp_diff = swap ? b_minus_a[7:0] : a_minus_b[7:0];

  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic [23:0] big_sig;
  logic [23:0] small_sig;
  logic [7:0]  big_exp;
  logic        big_sign;

  assign a_sig = a_zero ? 24'd0 : {1'b1, a_frac};
  assign b_sig = b_zero ? 24'd0 : {1'b1, b_frac};
  assign big_sig = swap ? b_sig : a_sig;
  assign small_sig = swap ? a_sig : b_sig;
  assign big_exp = swap ? b_exp : a_exp;
  assign big_sign = swap ? b_sign : a_sign;

  // Alignment with guard, round and sticky
  logic [4:0]  shift;
  logic [25:0] small_wide;
  logic [25:0] small_aligned;
  logic [25:0] lost_mask;
  logic        sticky;

  assign shift = (exp_diff[7:5] != 3'd0) ? 5'd31 : exp_diff[4:0];
  assign small_wide = {small_sig, 2'b00};
  assign small_aligned = small_wide >> shift;
  assign lost_mask = ~({26{1'b1}} << shift);
  assign sticky = |(small_wide & lost_mask);

  // Add or subtract magnitudes
  logic        effective_sub;
  logic [27:0] big_operand;
  logic [27:0] small_operand;
  logic [27:0] raw_sum;

  assign effective_sub = a_sign ^ b_sign;
  assign big_operand = {1'b0, big_sig, 3'b000};
  assign small_operand = {1'b0, small_aligned, sticky} ^ {28{effective_sub}};
  assign raw_sum = big_operand + small_operand + {27'd0, effective_sub};

  // Stage 1 registers
  logic [27:0] sum_q;
  logic [7:0]  big_exp_q;
  logic        big_sign_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;

  always_ff @(posedge clk) begin
    sum_q <= raw_sum;
    big_exp_q <= big_exp;
    big_sign_q <= big_sign;
    zero_sign_q <= a_sign & b_sign;
    nan_q <= a_nan | b_nan | (a_inf & b_inf & effective_sub);
    inf_q <= a_inf | b_inf;
    inf_sign_q <= a_inf ? a_sign : b_sign;
  end

  // Normalize
  logic [5:0]  lead;
  logic [27:0] normalized;
  logic [23:0] mantissa;
  logic        round_bit;
  logic        sticky_bit;
  logic        sum_zero;
  logic signed [9:0] exp_norm;

  assign lead = leading_zeros({sum_q, 4'b1000});
  assign normalized = sum_q << lead[4:0];
  assign mantissa = normalized[27:4];
  assign round_bit = normalized[3];
  assign sticky_bit = |normalized[2:0];
  assign sum_zero = sum_q == 28'd0;
  assign exp_norm = $signed({2'b00, big_exp_q}) + 10'sd1 - $signed({4'b0000, lead});

  // Round once, the carry runs into the exponent
  logic        round_up;
  logic [30:0] rounded;

  assign round_up = round_bit & (sticky_bit | mantissa[0]);
  assign rounded = {exp_norm[7:0], mantissa[22:0]} + {30'd0, round_up};

  // Specials, flush and overflow
  logic [31:0] result;

  always_comb begin
    if (nan_q) begin
      result = FP32_QNAN;
    end else if (inf_q) begin
      result = {inf_sign_q, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {zero_sign_q, 31'd0};
    end else if (exp_norm <= 10'sd0) begin
      result = {big_sign_q, 31'd0};
    end else if (exp_norm >= 10'sd255) begin
      result = {big_sign_q, 8'hFF, 23'd0};
    end else begin
      result = {big_sign_q, rounded};
    end
  end

  // Stage 2 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
