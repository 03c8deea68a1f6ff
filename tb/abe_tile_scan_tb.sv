`timescale 1ns/1ps

// Scan shift through the four chains of the tile netlist
module abe_tile_scan_tb;

  logic       clk = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  abe_tile dut (
    .clk(clk),
    .rst_n(1'b1),
    .stall(1'b0),
    .bc_valid(1'b0),
    .bc_s(64'd0),
    .bc_dp(64'd0),
    .bc_l(32'd0),
    .bc_d(32'd0),
    .res_valid(),
    .res_ds(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  abe_scan_shifter #(.CHAINS(4)) shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
