`timescale 1ns/1ps

// Four-state run of the engine: no control output may be unknown once the
// resets have acted, while every data input is unknown except in the
// fields that the handshakes define
module abe_four_state_tb;

  localparam real PERIOD = 1.111;
  localparam real APB_PERIOD = 10.0;
  localparam real RESET_LENGTH = 4 * APB_PERIOD;
  localparam logic [7:0] TAG = 8'd5;
  localparam logic [6:0] HEAD = 7'd3;
  localparam int BEATS = 4;

  logic          clk = 1'b0;
  logic          rst_n = 1'bx;
  logic          apb_clk = 1'b0;
  logic          apb_rst_n = 1'bx;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = 'x;
  logic [31:0]   apb_pwdata = 'x;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          mc_in_valid = 1'b0;
  logic          mc_in_ready;
  logic [1023:0] mc_in_data = 'x;
  logic [7:0]    mc_in_tag = 'x;
  logic [6:0]    mc_in_head = 'x;
  logic          mc_in_last = 1'bx;
  logic          mc_in_sink = 1'bx;
  logic          mc_in_release = 1'bx;
  logic          mc_out_valid;
  logic [255:0]  mc_out_data;
  logic          mc_out_last;
  logic          mc_out_credit = 1'b0;
  logic          rs_valid = 1'b0;
  logic          rs_ready;
  logic [63:0]   rs_data = 'x;
  logic [7:0]    rs_tag = 'x;
  logic          core_ready;
  logic [4:0]    scan_out;

  abe_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mc_in_valid(mc_in_valid),
    .mc_in_ready(mc_in_ready),
    .mc_in_data(mc_in_data),
    .mc_in_tag(mc_in_tag),
    .mc_in_head(mc_in_head),
    .mc_in_last(mc_in_last),
    .mc_in_sink(mc_in_sink),
    .mc_in_release(mc_in_release),
    .mc_out_valid(mc_out_valid),
    .mc_out_data(mc_out_data),
    .mc_out_last(mc_out_last),
    .mc_out_credit(mc_out_credit),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_tag(rs_tag),
    .core_ready(core_ready),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clk = !clk;
  always #(APB_PERIOD / 2) apb_clk = !apb_clk;

  // Checks start once each reset has reached its outputs: the synchronizer
  // and the stage behind it take two edges, the output registers a third
  int core_edges = 0;
  int apb_edges = 0;
  int samples = 0;
  int errors = 0;

  always @(posedge clk) if (rst_n === 1'b0 || core_edges) core_edges <= core_edges + 1;
  always @(posedge apb_clk) if (apb_rst_n === 1'b0 || apb_edges) apb_edges <= apb_edges + 1;

  always @(negedge clk) begin
    if (core_edges >= 3) begin
      samples++;
      if ($isunknown({mc_in_ready, rs_ready, mc_out_valid, mc_out_last, core_ready})) begin
        errors++;
        $error("unknown core output at %0t: mc_in_ready %b rs_ready %b mc_out_valid %b mc_out_last %b core_ready %b",
               $time, mc_in_ready, rs_ready, mc_out_valid, mc_out_last, core_ready);
      end
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= 3) begin
      samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        errors++;
        $error("unknown APB output at %0t: apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
      end
    end
  end

  // dS beats sent
  int sent = 0;

  always @(posedge clk) begin
    if (mc_out_valid === 1'b1) sent++;
  end

  task automatic apb_access(input logic write, input logic [11:0] address);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = 'x;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
  endtask

  initial begin
    // Resets at their least length from an unknown start. They fall after
    // time 0, so that the synchronizers see an edge.
    #(0.1);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait (core_ready === 1'b1);

    // Credits for the row
    repeat (BEATS) begin
      @(negedge clk);
      mc_out_credit = 1'b1;
    end
    @(negedge clk);
    mc_out_credit = 1'b0;

    // Statistics of the row, with unknown L and D
    @(negedge clk);
    rs_valid = 1'b1;
    rs_tag = TAG;
    do @(posedge clk); while (rs_ready !== 1'b1);
    @(negedge clk);
    rs_valid = 1'b0;
    rs_tag = 'x;

    // One flagged row of unknown scores
    for (int beat = 0; beat < BEATS; beat++) begin
      mc_in_valid = 1'b1;
      mc_in_tag = TAG;
      mc_in_head = HEAD;
      mc_in_last = (beat == BEATS - 1);
      mc_in_sink = 1'b1;
      mc_in_release = 1'b1;
      do @(posedge clk); while (mc_in_ready !== 1'b1);
      @(negedge clk);
    end
    mc_in_valid = 1'b0;
    mc_in_tag = 'x;
    mc_in_head = 'x;
    mc_in_last = 1'bx;
    mc_in_sink = 1'bx;
    mc_in_release = 1'bx;

    // Register accesses while the row is in flight
    apb_access(1'b0, 12'h000);
    apb_access(1'b1, 12'h400 + 12'(8 * HEAD));
    apb_access(1'b0, 12'h404 + 12'(8 * HEAD));

    fork
      wait (sent == BEATS);
      #(200 * PERIOD);
    join_any
    disable fork;
    repeat (20) @(posedge clk);

    if (sent != BEATS) begin
      $error("%0d of %0d dS beats were sent", sent, BEATS);
      errors++;
    end
    if (errors || !samples) begin
      $fatal(1, "FOUR-STATE FAIL: %0d unknown outputs in %0d samples", errors, samples);
    end
    $display("FOUR-STATE PASS: %0d samples, %0d dS beats", samples, sent);
    $finish;
  end

  initial begin
    #(5000 * PERIOD);
    $fatal(1, "FOUR-STATE FAIL: time-out");
  end

endmodule
