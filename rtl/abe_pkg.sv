// Pediment-ABE shared constants
package abe_pkg;

  // Lanes per tile, 1 or 2
  localparam int LANES = 2;

  // Register stages of the arithmetic units
  localparam int FP_ADD_DEPTH = 2;
  localparam int FP_MUL_DEPTH = 3;
  localparam int EXP2_DEPTH = 3;

  // Lane stages from the tile port registers to the tile output register
  localparam int LANE_DEPTH = FP_ADD_DEPTH + EXP2_DEPTH + FP_MUL_DEPTH + 1;

  // Canonical NaN encodings
  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QNAN = 16'h7FC0;

endpackage
