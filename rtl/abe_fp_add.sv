// FP32 adder and subtracter, two register stages, round to nearest even.
// Stage 1 orders the operands by magnitude, aligns the smaller significand
// to guard, round and sticky bits and adds or subtracts them. Stage 2
// normalizes the sum on two paths: a far path that shifts by at most two
// places and rounds, and a near path for cancellation, which is always exact.
// Denormal inputs read as zeros and results below 2^-126 flush to zero.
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

  assign a_key = a_zero ? 31'd0 : a[30:0];
  assign b_key = b_zero ? 31'd0 : b[30:0];
  assign swap = b_key > a_key;

  logic [23:0] a_sig;
  logic [23:0] b_sig;
  logic [23:0] big_sig;
  logic [7:0]  big_exp;
  logic        big_sign;

  assign a_sig = a_zero ? 24'd0 : {1'b1, a_frac};
  assign b_sig = b_zero ? 24'd0 : {1'b1, b_frac};
  assign big_sig = swap ? b_sig : a_sig;
  assign big_exp = swap ? b_exp : a_exp;
  assign big_sign = swap ? b_sign : a_sign;

  // Both operands are aligned while the order is found, and the order then
  // picks one, to keep the comparator out of the shifter's path
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic [25:0] a_wide;
  logic [25:0] b_wide;
  logic [25:0] a_aligned;
  logic [25:0] b_aligned;
  logic        a_sticky;
  logic        b_sticky;
  logic [25:0] small_aligned;
  logic        sticky;

  assign a_minus_b = a_exp - b_exp;
  assign b_minus_a = b_exp - a_exp;
  assign a_shift = (b_minus_a[7:5] != 3'd0) ? 5'd31 : b_minus_a[4:0];
  assign b_shift = (a_minus_b[7:5] != 3'd0) ? 5'd31 : a_minus_b[4:0];
  assign a_wide = {a_sig, 2'b00};
  assign b_wide = {b_sig, 2'b00};
  assign a_aligned = a_wide >> a_shift;
  assign b_aligned = b_wide >> b_shift;
  assign a_sticky = |(a_wide & ~({26{1'b1}} << a_shift));
  assign b_sticky = |(b_wide & ~({26{1'b1}} << b_shift));
  assign small_aligned = swap ? a_aligned : b_aligned;
  assign sticky = swap ? a_sticky : b_sticky;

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

  // Far path: the sum leads at bit 27, 26 or 25 and is rounded
  logic [1:0]  far_shift;
  logic [23:0] far_mantissa;
  logic        round_bit;
  logic        sticky_bit;
  logic        round_up;
  logic [7:0]  far_exp;
  logic [30:0] far_rounded;
  logic        far_overflow;
  logic        far_flush;

  always_comb begin
    if (sum_q[27]) begin
      far_shift = 2'd0;
      far_mantissa = sum_q[27:4];
      round_bit = sum_q[3];
      sticky_bit = |sum_q[2:0];
    end else if (sum_q[26]) begin
      far_shift = 2'd1;
      far_mantissa = sum_q[26:3];
      round_bit = sum_q[2];
      sticky_bit = |sum_q[1:0];
    end else begin
      far_shift = 2'd2;
      far_mantissa = sum_q[25:2];
      round_bit = sum_q[1];
      sticky_bit = sum_q[0];
    end
  end

  // The rounding carry runs into the exponent, and 254 with a carry gives
  // infinity. A far result below 2^-126 is exact, so it flushes before rounding.
  assign round_up = round_bit & (sticky_bit | far_mantissa[0]);
  assign far_exp = big_exp_q + 8'd1 - {6'd0, far_shift};
  assign far_rounded = {far_exp, far_mantissa[22:0]} + {30'd0, round_up};
  assign far_overflow = (big_exp_q == 8'd254) && (far_shift == 2'd0);
  assign far_flush = (big_exp_q == 8'd1) && (far_shift == 2'd2);

  // Near path: cancellation of three or more bits, exact
  logic        near;
  logic [5:0]  lead;
  logic [27:0] normalized;
  logic signed [9:0] near_exp;

  assign near = sum_q[27:25] == 3'd0;
  assign lead = leading_zeros({sum_q, 4'b1000});
  assign normalized = sum_q << lead[4:0];
  assign near_exp = $signed({2'b00, big_exp_q}) + 10'sd1 - $signed({4'b0000, lead});

  // Specials, flush and overflow
  logic        sum_zero;
  logic [31:0] result;

  assign sum_zero = sum_q == 28'd0;

  always_comb begin
    if (nan_q) begin
      result = FP32_QNAN;
    end else if (inf_q) begin
      result = {inf_sign_q, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {zero_sign_q, 31'd0};
    end else if (near) begin
      if (near_exp <= 10'sd0) begin
        result = {big_sign_q, 31'd0};
      end else begin
        result = {big_sign_q, near_exp[7:0], normalized[26:4]};
      end
    end else if (far_overflow) begin
      result = {big_sign_q, 8'hFF, 23'd0};
    end else if (far_flush) begin
      result = {big_sign_q, 31'd0};
    end else begin
      result = {big_sign_q, far_rounded};
    end
  end

  // Stage 2 register
  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
