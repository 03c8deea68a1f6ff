`timescale 1ns/1ps

// Tile result port across resets, at either lane count
module abe_tile_reset_output_tb;

  import abe_tb_pkg::*;
  import abe_ref_pkg::*;

  localparam int LANES = abe_pkg::LANES;
  localparam int N = abe_pkg::LANE_DEPTH;

  // Edges from the take to the result, one fewer than from the offer
  localparam int LATENCY = LANES == 2 ? N : N + 1;

  typedef struct {
    int          number;
    logic [31:0] ds;
    longint      taken_active;
    longint      taken_edge;
  } flight_t;

  // Run settings
  int  seed = 1;
  real period_ns = 1.000;
  random_stream stimulus;

  // Tile ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        stall = 1'b0;
  logic        bc_valid = 1'b0;
  logic [63:0] bc_s = '0;
  logic [63:0] bc_dp = '0;
  logic [31:0] bc_l = '0;
  logic [31:0] bc_d = '0;
  wire         res_valid;
  wire  [31:0] res_ds;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  abe_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .stall(stall),
    .bc_valid(bc_valid),
    .bc_s(bc_s),
    .bc_dp(bc_dp),
    .bc_l(bc_l),
    .bc_d(bc_d),
    .res_valid(res_valid),
    .res_ds(res_ds),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.000;
    stimulus = new(seed, 31 + LANES);
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Violations
  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= 20) $error("tile reset-output: %s", message);
    if (violations == 20) $display("tile reset-output: further violations are counted only");
  endfunction

  // Operands in ordinary ranges
  function automatic logic [31:0] operand(int low_exponent, int high_exponent);
    return {stimulus.chance(50), 8'(stimulus.range(low_exponent, high_exponent)), 23'(stimulus.next())};
  endfunction

  // Model of the tile at its ports. The reset register takes !rst_n at
  // every edge and the reset acts at the edge after, which drops every beat
  // in flight and clears the stall register. Edge n is the nth rising edge
  // of clk, and the first step models edge 2.
  bit     known = 1'b0;
  bit     reset_reg = 1'b0;
  bit     stall_reg = 1'b0;
  bit     reset_acted = 1'b0;
  longint edge_count = 1;
  longint active_count = 0;
  longint last_reset_edge = -1;
  flight_t in_flight[$];

  // Figures
  int beats_taken = 0;
  int results_checked = 0;
  int beats_dropped = 0;
  int reset_edges = 0;
  int single_resets = 0;
  int single_resets_with_result_due = 0;
  int resets_without_resume = 0;
  int results_since_reset = 0;
  int res_ds_holds_at_reset = 0;

  // Driver state
  bit          stall_driven = 1'b0;
  bit          previous_bc_valid = 1'b0;
  logic [31:0] row_l = 32'h4000_0000;
  logic [31:0] row_d = 32'h3F00_0000;
  logic [31:0] previous_res_ds;
  bit          checking = 1'b0;
  bit          single_phase = 1'b0;

  task automatic put_beat();
    if (stimulus.chance(30)) begin
      row_l = operand(125, 131);
      row_d = operand(120, 128);
    end
    bc_valid = 1'b1;
    for (int c = 0; c < 2; c++) begin
      bc_s[32*c +: 32] = stimulus.chance(5) ? 32'hFF80_0000 : operand(118, 131);
      bc_dp[32*c +: 32] = operand(118, 129);
    end
    bc_l = row_l;
    bc_d = row_d;
  endtask

  task automatic put_idle();
    bc_valid = 1'b0;
    bc_s = {stimulus.next(), stimulus.next()};
    bc_dp = {stimulus.next(), stimulus.next()};
    bc_l = stimulus.next();
    bc_d = stimulus.next();
  endtask

  // Outputs after edge edge_count against the model
  task automatic check_outputs();
    flight_t head;
    if (!known) return;
    if ($isunknown(res_valid)) begin
      violation($sformatf("edge %0d: res_valid is unknown after reset", edge_count));
    end else if (reset_acted && res_valid !== 1'b0) begin
      violation($sformatf("edge %0d: res_valid high at the edge at which the reset acts", edge_count));
    end else if (res_valid === 1'b1) begin
      if (in_flight.size() == 0) begin
        violation($sformatf("edge %0d: res_valid with no beat in flight (res_ds %08h)", edge_count, res_ds));
      end else begin
        head = in_flight.pop_front();
        results_checked++;
        results_since_reset++;
        if (active_count - head.taken_active != LATENCY) begin
          violation($sformatf("edge %0d: beat %0d returned %0d unstalled edges after its take, expected %0d",
                              edge_count, head.number, active_count - head.taken_active, LATENCY));
        end
        if (res_ds !== head.ds) begin
          violation($sformatf("edge %0d: beat %0d taken at edge %0d gave res_ds %08h, expected %08h",
                              edge_count, head.number, head.taken_edge, res_ds, head.ds));
        end
      end
    end

    // A result that is due and did not come
    if (res_valid !== 1'b1 && in_flight.size() != 0 && active_count - in_flight[0].taken_active >= LATENCY) begin
      head = in_flight.pop_front();
      violation($sformatf("edge %0d: no result for beat %0d taken at edge %0d", edge_count, head.number,
                          head.taken_edge));
    end

    // res_ds moves only with a new result
    if (checking && res_valid !== 1'b1 && res_ds !== previous_res_ds) begin
      violation($sformatf("edge %0d: res_ds changed from %08h to %08h with res_valid low%s", edge_count,
                          previous_res_ds, res_ds,
                          reset_acted ? ", at the edge at which the reset acts" :
                          last_reset_edge >= 0 ? $sformatf(", %0d edges after the reset acted",
                                                           edge_count - last_reset_edge) : ""));
    end
    if (checking && reset_acted && res_ds === previous_res_ds) res_ds_holds_at_reset++;
    checking = 1'b1;
    previous_res_ds = res_ds;
  endtask

  // Inputs for the coming edge. The bus holds while the stall input is
  // high, as the top's broadcast register does, and with one lane a new
  // beat follows a cycle without one.
  task automatic drive_inputs(bit reset_value, bit stall_value, bit want_beat);
    if (!stall_driven) begin
      if (want_beat && (LANES == 2 || !previous_bc_valid)) put_beat();
      else put_idle();
    end
    previous_bc_valid = bc_valid;
    rst_n = !reset_value;
    stall = stall_value;
    stall_driven = stall_value;
  endtask

  // Model of the coming edge, from the inputs just driven
  task automatic advance_model();
    reset_acted = 1'b0;
    edge_count++;
    if (reset_reg) begin
      if (known && single_phase && edge_count - last_reset_edge > 1) begin
        single_resets++;
        if (results_since_reset == 0) resets_without_resume++;
        if (!stall_reg && in_flight.size() != 0 && active_count + 1 - in_flight[0].taken_active >= LATENCY) begin
          single_resets_with_result_due++;
        end
      end
      if (known) reset_edges++;
      beats_dropped += in_flight.size();
      in_flight.delete();
      stall_reg = 1'b0;
      known = 1'b1;
      reset_acted = 1'b1;
      last_reset_edge = edge_count;
      results_since_reset = 0;
    end else if (known) begin
      if (!stall_reg) begin
        active_count++;
        if (bc_valid) begin
          in_flight.push_back('{number: beats_taken, ds: {lane(bc_s[63:32], bc_l, bc_dp[63:32], bc_d),
                                                          lane(bc_s[31:0], bc_l, bc_dp[31:0], bc_d)},
                                 taken_active: active_count, taken_edge: edge_count});
          beats_taken++;
        end
      end
      stall_reg = stall;
    end
    reset_reg = !rst_n;
  endtask

  // Every cycle is checked, driven and modelled at the falling edge
  task automatic step(bit reset_value, bit stall_value, bit want_beat);
    @(negedge clk);
    check_outputs();
    drive_inputs(reset_value, stall_value, want_beat);
    advance_model();
  endtask

  // Beats at full rate with no stall, then one cycle of rst_n low
  task automatic single_cycle_resets(int count);
    single_phase = 1'b1;
    for (int run = 0; run < count; run++) begin
      repeat (stimulus.range(N + 8, 3 * N + 8)) step(1'b0, 1'b0, 1'b1);
      step(1'b1, 1'b0, 1'b1);
    end
    repeat (N + 8) step(1'b0, 1'b0, 1'b1);
    if (results_since_reset == 0) resets_without_resume++;
    single_phase = 1'b0;
  endtask

  // Stalls, gaps and resets of one to four cycles, some while stalled
  task automatic mixed_resets(int count);
    int stall_left;
    int stall_percent;
    int beat_percent;
    stall_left = 0;
    for (int run = 0; run < count; run++) begin
      stall_percent = stimulus.chance(50) ? 0 : 25;
      beat_percent = stimulus.chance(50) ? 100 : 70;
      repeat (stimulus.range(2, 3 * N)) begin
        if (stall_left == 0 && stimulus.chance(stall_percent)) stall_left = stimulus.range(1, 6);
        step(1'b0, stall_left > 0, stimulus.chance(beat_percent));
        if (stall_left > 0) stall_left--;
      end
      repeat (stimulus.range(1, 4)) step(1'b1, stall_left > 0 || stimulus.chance(20), 1'b1);
      stall_left = 0;
    end
    repeat (2 * N + 8) step(1'b0, 1'b0, 1'b0);
  endtask

  initial begin
    realtime limit;
    #0;
    limit = 20000 * period_ns;
    #(limit);
    $fatal(1, "tile reset-output: run not finished after %0t", $time);
  end

  initial begin
    #0;
    $display("tile reset-output: seed %0d, clk %0.3f ns, LANES %0d, LANE_DEPTH %0d, %0d edges from a take to its result",
             seed, period_ns, LANES, N, LATENCY);
    repeat (3) step(1'b1, 1'b0, 1'b0);
    single_cycle_resets(48);
    mixed_resets(40);

    if (in_flight.size() != 0) violation($sformatf("%0d beats taken and never returned", in_flight.size()));
    if (resets_without_resume != 0)
      violation($sformatf("%0d single-cycle resets were not followed by a result", resets_without_resume));
    if (single_resets != 48 || single_resets_with_result_due < single_resets / 3)
      violation($sformatf("only %0d of %0d single-cycle resets met a result that was due",
                          single_resets_with_result_due, single_resets));
    if (results_checked < 400 * LANES) violation($sformatf("only %0d results checked", results_checked));
    $display("tile reset-output: %0d edges, %0d beats taken, %0d results checked, %0d dropped by reset",
             edge_count, beats_taken, results_checked, beats_dropped);
    $display("tile reset-output: %0d single-cycle resets in full-rate traffic, %0d with a result due",
             single_resets, single_resets_with_result_due);
    $display("tile reset-output: %0d reset edges, res_ds held at %0d of them", reset_edges, res_ds_holds_at_reset);
    if (violations != 0) $fatal(1, "tile reset-output: %0d violations", violations);
    $display("BENCH PASS");
    $finish;
  end

endmodule
