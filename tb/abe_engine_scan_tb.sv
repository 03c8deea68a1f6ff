`timescale 1ns/1ps

// Scan shift through the five chains of the engine netlist, tiles included.
// Both clocks run at the shift period, in phase.
module abe_engine_scan_tb;

  logic       clk = 1'b0;
  logic [4:0] scan_in;
  logic [4:0] scan_out;

  abe_engine dut (
    .clk(clk),
    .rst_n(1'b1),
    .apb_clk(clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .mc_in_valid(1'b0),
    .mc_in_ready(),
    .mc_in_data(1024'd0),
    .mc_in_tag(8'd0),
    .mc_in_head(7'd0),
    .mc_in_last(1'b0),
    .mc_in_sink(1'b0),
    .mc_in_release(1'b0),
    .mc_out_valid(),
    .mc_out_data(),
    .mc_out_last(),
    .mc_out_credit(1'b0),
    .rs_valid(1'b0),
    .rs_ready(),
    .rs_data(64'd0),
    .rs_tag(8'd0),
    .core_ready(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = !clk;

  abe_scan_shifter #(.CHAINS(5)) shifter (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
