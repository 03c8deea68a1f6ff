`timescale 1ns/1ps
// Bit-exact reference of the engine's arithmetic
package abe_ref_pkg;

  localparam logic [31:0] REF_FP32_NAN = 32'h7FC0_0000;
  localparam logic [15:0] REF_BF16_NAN = 16'h7FC0;

  // exp2 segment table, typed from model/exp2_table.py
  localparam int EXP2_TABLE [0:64] = '{
    8388608,  8479954,  8572295,  8665641,  8760003,  8855394,  8951823,  9049301,
    9147842,  9247455,  9348154,  9449948,  9552851,  9656875,  9762032,  9868333,
    9975792,  10084422, 10194234, 10305242, 10417458, 10530897, 10645571, 10761494,
    10878679, 10997140, 11116891, 11237946, 11360319, 11484025, 11609078, 11735492,
    11863283, 11992466, 12123055, 12255067, 12388516, 12523418, 12659789, 12797645,
    12937002, 13077877, 13220286, 13364245, 13509772, 13656884, 13805598, 13955931,
    14107901, 14261526, 14416824, 14573813, 14732511, 14892937, 15055111, 15219050,
    15384775, 15552304, 15721658, 15892855, 16065917, 16240863, 16417715, 16596492,
    16777216
  };

  function automatic bit is_nan(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] != 0;
  endfunction

  function automatic bit is_inf(logic [31:0] a);
    return a[30:23] == 8'hFF && a[22:0] == 0;
  endfunction

  function automatic bit is_zero(logic [31:0] a);
    return a[30:23] == 8'h00;
  endfunction

  // Round a positive magnitude given as value * 2^scale, value nonzero, to
  // precision bits, then flush or overflow. sticky marks nonzero bits
  // already dropped below value. Returns {sign, exponent field, fraction}
  // packed for the width that precision implies.
  function automatic logic [31:0] round_pack(bit sign, logic [127:0] value, int scale,
                                             bit sticky, int precision);
    int msb;
    int drop;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;
    int exponent;
    bit up;
    msb = 95;
    while (msb > 0 && !value[msb]) msb--;
    exponent = msb + scale;
    drop = msb - (precision - 1);
    if (drop > 0) begin
      kept = value >> drop;
      rest = value & ((128'd1 << drop) - 1);
      half = 128'd1 << (drop - 1);
      if (rest > half || (rest == half && sticky)) up = 1;
      else if (rest == half && !sticky) up = kept[0];
      else up = 0;
      kept = kept + up;
      if (kept[precision]) begin
        kept = kept >> 1;
        exponent++;
      end
    end else begin
      kept = value << (-drop);
    end
    if (exponent < -126) begin
      return precision == 24 ? {sign, 31'd0} : {16'd0, sign, 15'd0};
    end
    if (exponent > 127) begin
      return precision == 24 ? {sign, 8'hFF, 23'd0} : {16'd0, sign, 8'hFF, 7'd0};
    end
    if (precision == 24) return {sign, 8'(exponent + 127), kept[22:0]};
    return {16'd0, sign, 8'(exponent + 127), kept[6:0]};
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    bit sign_a, sign_b, sign;
    int exp_a, exp_b, shift;
    logic [127:0] larger, smaller, sum;
    bit sticky;
    sign_a = a[31];
    sign_b = b[31];
    if (is_nan(a) || is_nan(b)) return REF_FP32_NAN;
    if (is_inf(a) && is_inf(b)) return sign_a == sign_b ? a : REF_FP32_NAN;
    if (is_inf(a)) return a;
    if (is_inf(b)) return b;
    if (is_zero(a) && is_zero(b)) return {sign_a & sign_b, 31'd0};
    if (is_zero(a)) return b;
    if (is_zero(b)) return a;

    // order by magnitude, then align with 64 guard bits and a sticky bit
    if (b[30:0] > a[30:0]) begin
      {a, b} = {b, a};
      {sign_a, sign_b} = {sign_b, sign_a};
    end
    exp_a = a[30:23];
    exp_b = b[30:23];
    larger = {104'd1, a[22:0]} << 64;
    smaller = {104'd1, b[22:0]} << 64;
    shift = exp_a - exp_b;
    sticky = 0;
    if (shift > 100) begin
      sticky = 1;
      smaller = 0;
    end else if (shift > 0) begin
      sticky = (smaller & ((128'd1 << shift) - 1)) != 0;
      smaller = smaller >> shift;
    end
    if (sign_a == sign_b) begin
      sum = larger + smaller;
    end else begin
      sum = larger - smaller - sticky;
    end
    sign = sign_a;
    if (sum == 0 && !sticky) return 32'd0;
    return round_pack(sign, sum, exp_a - 150 - 64, sticky, 24);
  endfunction

  function automatic logic [31:0] fp_sub(logic [31:0] a, logic [31:0] b);
    if (is_nan(b)) return REF_FP32_NAN;
    return fp_add(a, b ^ 32'h8000_0000);
  endfunction

  // precision 24 gives FP32, 8 gives BF16 in the low half
  function automatic logic [31:0] fp_mul(logic [31:0] a, logic [31:0] b, int precision);
    bit sign;
    logic [127:0] product;
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b)) return precision == 24 ? REF_FP32_NAN : {16'd0, REF_BF16_NAN};
    if ((is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b)))
      return precision == 24 ? REF_FP32_NAN : {16'd0, REF_BF16_NAN};
    if (is_inf(a) || is_inf(b))
      return precision == 24 ? {sign, 8'hFF, 23'd0} : {16'd0, sign, 8'hFF, 7'd0};
    if (is_zero(a) || is_zero(b))
      return precision == 24 ? {sign, 31'd0} : {16'd0, sign, 15'd0};
    product = 128'({1'b1, a[22:0]}) * 128'({1'b1, b[22:0]});
    return round_pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300, 0, precision);
  endfunction

  function automatic logic [31:0] exp2(logic [31:0] x);
    longint fixed;
    longint whole;
    longint fraction;
    longint index;
    longint rest;
    longint mantissa;
    longint magnitude;
    int shift;
    if (is_nan(x)) return REF_FP32_NAN;
    if (is_inf(x)) return x[31] ? 32'd0 : 32'h7F80_0000;
    if (is_zero(x)) return 32'h3F80_0000;

    // range limits on the exact value
    if (!x[31] && x[30:23] >= 134) return 32'h7F80_0000;
    if (x[31] && (x[30:23] > 133 || (x[30:23] == 133 && x[22:0] > 23'h7C0000)))
      return 32'd0;

    // X = floor(x * 2^23)
    shift = int'(x[30:23]) - 127;
    magnitude = {40'd0, 1'b1, x[22:0]};
    if (shift >= 0) begin
      fixed = magnitude << shift;
      if (x[31]) fixed = -fixed;
    end else if (shift > -40) begin
      fixed = magnitude >> (-shift);
      if (x[31]) begin
        fixed = -fixed;
        if ((magnitude & ((64'd1 << (-shift)) - 1)) != 0) fixed = fixed - 1;
      end
    end else begin
      fixed = x[31] ? -1 : 0;
    end
    whole = fixed >>> 23;
    fraction = fixed - (whole << 23);
    index = fraction >> 17;
    rest = fraction & 64'h1FFFF;
    mantissa = EXP2_TABLE[index] +
               (((EXP2_TABLE[index + 1] - EXP2_TABLE[index]) * rest) >>> 17);
    return {1'b0, 8'(whole + 127), 23'(mantissa - 64'd8388608)};
  endfunction

  // dS of one key column
  function automatic logic [15:0] lane(logic [31:0] s, logic [31:0] l,
                                       logic [31:0] dp, logic [31:0] d);
    logic [31:0] product;
    product = fp_mul(exp2(fp_sub(s, l)), fp_sub(dp, d), 8);
    return product[15:0];
  endfunction

  function automatic logic [31:0] sink_update(logic [31:0] s, logic [31:0] l,
                                              logic [31:0] d, logic [31:0] g);
    logic [31:0] term;
    term = fp_mul(exp2(fp_sub(s, l)), d, 24) ^ 32'h8000_0000;
    return fp_add(g, term);
  endfunction

  function automatic logic [255:0] beat(logic [1023:0] data, logic [31:0] l, logic [31:0] d);
    logic [255:0] result;
    for (int c = 0; c < 16; c++) begin
      result[16*c +: 16] = lane(data[32*c +: 32], l, data[512 + 32*c +: 32], d);
    end
    return result;
  endfunction

endpackage
