// exp2 by a 64-segment table with linear interpolation, three register
// stages. Stage 1 converts x to the fixed-point X = floor(x * 2^23) and splits
// it into the exponent n, the table index (top 6 fraction bits) and the
// 17-bit remainder. Stage 2 reads the table and multiplies the segment step by
// each half of the remainder, and stage 3 adds the truncated product to the
// segment base and assembles the result.
module abe_exp2
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] result
);

  // Segment base T[k] - 2^23 and step T[k+1] - T[k], T[k] = round(2^23 * 2^(k/64))
  function automatic logic [40:0] table_entry(input logic [5:0] index);
    logic [40:0] entry;
    case (index)
      6'd0: entry = {23'd0, 18'd91346};
      6'd1: entry = {23'd91346, 18'd92341};
      6'd2: entry = {23'd183687, 18'd93346};
      6'd3: entry = {23'd277033, 18'd94362};
      6'd4: entry = {23'd371395, 18'd95391};
      6'd5: entry = {23'd466786, 18'd96429};
      6'd6: entry = {23'd563215, 18'd97478};
      6'd7: entry = {23'd660693, 18'd98541};
      6'd8: entry = {23'd759234, 18'd99613};
      6'd9: entry = {23'd858847, 18'd100699};
      6'd10: entry = {23'd959546, 18'd101794};
      6'd11: entry = {23'd1061340, 18'd102903};
      6'd12: entry = {23'd1164243, 18'd104024};
      6'd13: entry = {23'd1268267, 18'd105157};
      6'd14: entry = {23'd1373424, 18'd106301};
      6'd15: entry = {23'd1479725, 18'd107459};
      6'd16: entry = {23'd1587184, 18'd108630};
      6'd17: entry = {23'd1695814, 18'd109812};
      6'd18: entry = {23'd1805626, 18'd111008};
      6'd19: entry = {23'd1916634, 18'd112216};
      6'd20: entry = {23'd2028850, 18'd113439};
      6'd21: entry = {23'd2142289, 18'd114674};
      6'd22: entry = {23'd2256963, 18'd115923};
      6'd23: entry = {23'd2372886, 18'd117185};
      6'd24: entry = {23'd2490071, 18'd118461};
      6'd25: entry = {23'd2608532, 18'd119751};
      6'd26: entry = {23'd2728283, 18'd121055};
      6'd27: entry = {23'd2849338, 18'd122373};
      6'd28: entry = {23'd2971711, 18'd123706};
      6'd29: entry = {23'd3095417, 18'd125053};
      6'd30: entry = {23'd3220470, 18'd126414};
      6'd31: entry = {23'd3346884, 18'd127791};
      6'd32: entry = {23'd3474675, 18'd129183};
      6'd33: entry = {23'd3603858, 18'd130589};
      6'd34: entry = {23'd3734447, 18'd132012};
      6'd35: entry = {23'd3866459, 18'd133449};
      6'd36: entry = {23'd3999908, 18'd134902};
      6'd37: entry = {23'd4134810, 18'd136371};
      6'd38: entry = {23'd4271181, 18'd137856};
      6'd39: entry = {23'd4409037, 18'd139357};
      6'd40: entry = {23'd4548394, 18'd140875};
      6'd41: entry = {23'd4689269, 18'd142409};
      6'd42: entry = {23'd4831678, 18'd143959};
      6'd43: entry = {23'd4975637, 18'd145527};
      6'd44: entry = {23'd5121164, 18'd147112};
      6'd45: entry = {23'd5268276, 18'd148714};
      6'd46: entry = {23'd5416990, 18'd150333};
      6'd47: entry = {23'd5567323, 18'd151970};
      6'd48: entry = {23'd5719293, 18'd153625};
      6'd49: entry = {23'd5872918, 18'd155298};
      6'd50: entry = {23'd6028216, 18'd156989};
      6'd51: entry = {23'd6185205, 18'd158698};
      6'd52: entry = {23'd6343903, 18'd160426};
      6'd53: entry = {23'd6504329, 18'd162174};
      6'd54: entry = {23'd6666503, 18'd163939};
      6'd55: entry = {23'd6830442, 18'd165725};
      6'd56: entry = {23'd6996167, 18'd167529};
      6'd57: entry = {23'd7163696, 18'd169354};
      6'd58: entry = {23'd7333050, 18'd171197};
      6'd59: entry = {23'd7504247, 18'd173062};
      6'd60: entry = {23'd7677309, 18'd174946};
      6'd61: entry = {23'd7852255, 18'd176852};
      6'd62: entry = {23'd8029107, 18'd178777};
      6'd63: entry = {23'd8207884, 18'd180724};
    endcase
    return entry;
  endfunction

  // Input fields and range
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic        is_nan;
  logic        too_large;
  logic        too_small;

  assign sign = x[31];
  assign exponent = x[30:23];
  assign fraction = x[22:0];
  assign is_nan = (exponent == 8'hFF) && (fraction != 23'd0);
  assign too_large = !sign && (exponent >= 8'd134);
  assign too_small = sign && ((exponent > 8'd133) || ((exponent == 8'd133) && (fraction > 23'h7C0000)));

  // |x| * 2^23 = (sig << 6) >> (133 - exponent), in range
  logic [29:0] magnitude_wide;
  logic [7:0]  shift_full;
  logic [4:0]  shift;
  logic [29:0] magnitude;
  logic        inexact;

  assign magnitude_wide = (exponent == 8'd0) ? 30'd0 : {1'b1, fraction, 6'd0};
  assign shift_full = 8'd133 - exponent;
  assign shift = (shift_full[7:5] != 3'd0) ? 5'd31 : shift_full[4:0];
  assign magnitude = magnitude_wide >> shift;
  assign inexact = |(magnitude_wide & ~({30{1'b1}} << shift));

  // Floor of a negative value is -magnitude, one lower when bits were lost
  logic [30:0] fixed;

  assign fixed = (sign ? ~{1'b0, magnitude} : {1'b0, magnitude}) + {30'd0, sign & ~inexact};

  // Stage 1 registers
  logic [5:0]  index_q;
  logic [16:0] remainder_q;
  logic [7:0]  whole_q;
  logic        nan_q;
  logic        inf_q;
  logic        zero_q;

  always_ff @(posedge clk) begin
    index_q <= fixed[22:17];
    remainder_q <= fixed[16:0];
    whole_q <= fixed[30:23];
    nan_q <= is_nan;
    inf_q <= too_large;
    zero_q <= too_small;
  end

  // Table read and the interpolation product in two parts
  logic [40:0] entry;
  logic [22:0] base;
  logic [17:0] step;

  assign entry = table_entry(index_q);
  assign base = entry[40:18];
  assign step = entry[17:0];

  // Stage 2 registers
  logic [22:0] base_q;
  logic [26:0] low_product_q;
  logic [25:0] high_product_q;
  logic [7:0]  exponent_q;
  logic        nan_2q;
  logic        inf_2q;
  logic        zero_2q;

  always_ff @(posedge clk) begin
    base_q <= base;
    low_product_q <= step * remainder_q[8:0];
    high_product_q <= step * remainder_q[16:9];
    exponent_q <= whole_q + 8'd127;
    nan_2q <= nan_q;
    inf_2q <= inf_q;
    zero_2q <= zero_q;
  end

  // m = T[i] + floor(step * r / 2^17) stays below 2^24, so the fraction is
  // the base plus the top bits of the product, in one sum
  logic [39:0] interpolated;
  logic [31:0] assembled;

  assign interpolated = {base_q, 17'd0} + {13'd0, low_product_q} + {5'd0, high_product_q, 9'd0};

  always_comb begin
    if (nan_2q) begin
      assembled = FP32_QNAN;
    end else if (inf_2q) begin
      assembled = 32'h7F80_0000;
    end else if (zero_2q) begin
      assembled = 32'd0;
    end else begin
      assembled = {1'b0, exponent_q, interpolated[39:17]};
    end
  end

  // Stage 3 register
  always_ff @(posedge clk) begin
    result <= assembled;
  end

endmodule
