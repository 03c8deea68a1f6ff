// Unit testbench of abe_tile: model beats through random stalls and gaps

module abe_tile_unit_tb;
  import abe_pkg::*;

  localparam int MAX_BEATS = 20000;
  localparam int LATENCY = (LANES == 2) ? LANE_DEPTH : LANE_DEPTH + 1;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // The top's stall and broadcast registers, as the testbench drives them
  logic        rst_n;
  logic        stall = 1'b0;
  logic        bc_valid = 1'b0;
  logic [63:0] bc_s;
  logic [63:0] bc_dp;
  logic [31:0] bc_l;
  logic [31:0] bc_d;
  logic        res_valid;
  logic [31:0] res_ds;
  logic [3:0]  scan_out;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // Beats
  logic [63:0] beat_s [MAX_BEATS];
  logic [63:0] beat_dp [MAX_BEATS];
  logic [31:0] beat_l [MAX_BEATS];
  logic [31:0] beat_d [MAX_BEATS];
  logic [31:0] beat_ds [MAX_BEATS];
  int          count;

  task automatic load_beats();
    string path;
    int    handle;
    int    fields;
    logic [31:0] s0;
    logic [31:0] s1;
    logic [31:0] dp0;
    logic [31:0] dp1;
    logic [31:0] l;
    logic [31:0] d;
    logic [15:0] ds0;
    logic [15:0] ds1;
    if (!$value$plusargs("tile=%s", path)) begin
      $fatal(1, "no +tile=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(handle) && count < MAX_BEATS) begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h\n", s0, s1, dp0, dp1, l, d, ds0, ds1);
      if (fields == 8) begin
        beat_s[count] = {s1, s0};
        beat_dp[count] = {dp1, dp0};
        beat_l[count] = l;
        beat_d[count] = d;
        beat_ds[count] = {ds1, ds0};
        count++;
      end
    end
    $fclose(handle);
    if (count < 200) begin
      $fatal(1, "too few beats in %s", path);
    end
  endtask

  // Traffic pattern: stall request and beat offer chances in percent
  int  stall_percent;
  int  stall_burst;
  int  offer_percent;
  int  next_beat;
  int  send_limit;
  int  burst_left;

  function automatic logic chance(input int percent);
    return ($urandom % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      bc_valid <= 1'b0;
      burst_left <= 0;
    end else begin
      if (burst_left > 0) begin
        stall <= 1'b1;
        burst_left <= burst_left - 1;
      end else if (chance(stall_percent)) begin
        stall <= 1'b1;
        burst_left <= (stall_burst > 1) ? int'($urandom % stall_burst) : 0;
      end else begin
        stall <= 1'b0;
      end
      // The broadcast register holds on the top's stall register
      if (!stall) begin
        if (next_beat < send_limit && chance(offer_percent) && (LANES == 2 || !bc_valid)) begin
          bc_valid <= 1'b1;
          bc_s <= beat_s[next_beat];
          bc_dp <= beat_dp[next_beat];
          bc_l <= beat_l[next_beat];
          bc_d <= beat_d[next_beat];
          next_beat <= next_beat + 1;
        end else begin
          bc_valid <= 1'b0;
          bc_s <= {$urandom, $urandom};
          bc_dp <= {$urandom, $urandom};
          bc_l <= $urandom;
          bc_d <= $urandom;
        end
      end
    end
  end

  // Checker: the tile's stall register is stall one edge late, and an edge
  // without it set moves every lane stage
  logic tile_stall;
  int   active_edges;
  int   stall_cycles;
  int   taken;
  int   results;
  int   passed;
  int   failed;
  int   taken_at [MAX_BEATS];
  int   taken_beat [MAX_BEATS];

  always @(posedge clk) begin
    if (rst_n && $isunknown(res_valid)) begin
      failed++;
      $display("FAIL res_valid unknown at %0t", $time);
    end
    if (rst_n && res_valid === 1'b1) begin
      if (results >= taken) begin
        failed++;
        $display("FAIL result with no beat in flight at %0t", $time);
      end else begin
        if (res_ds !== beat_ds[taken_beat[results]] || active_edges - taken_at[results] != LATENCY) begin
          failed++;
          if (failed <= 20) begin
            $display("FAIL beat %0d expected %08x got %08x after %0d stages", taken_beat[results], beat_ds[taken_beat[results]], res_ds, active_edges - taken_at[results]);
          end
        end else begin
          passed++;
        end
        results++;
      end
    end
    if (rst_n && !tile_stall && bc_valid) begin
      taken_at[taken] = active_edges + 1;
      taken_beat[taken] = next_beat - 1;
      taken++;
    end
    if (!tile_stall) begin
      active_edges++;
    end else begin
      stall_cycles++;
    end
    tile_stall <= rst_n && stall;
  end

  // Run one traffic phase until every beat up to limit has been sent and returned
  task automatic run_phase(input int limit, input int stalls, input int burst, input int offers);
    int timeout;
    stall_percent = stalls;
    stall_burst = burst;
    offer_percent = offers;
    send_limit = limit;
    timeout = 0;
    while (!(next_beat >= limit && !bc_valid && results == taken) && timeout < 40 * limit) begin
      @(posedge clk);
      timeout++;
    end
    if (next_beat < limit || results != taken) begin
      failed++;
      $display("FAIL phase to beat %0d ended with %0d sent, %0d taken, %0d returned", limit, next_beat, taken, results);
    end
  endtask

  initial begin
    int in_flight;
    int start;
    int stalled;
    load_beats();
    rst_n = 1'b0;
    tile_stall = 1'b0;
    active_edges = 0;
    stall_cycles = 0;
    next_beat = 0;
    send_limit = 0;
    taken = 0;
    results = 0;
    passed = 0;
    failed = 0;
    stall_percent = 0;
    stall_burst = 0;
    offer_percent = 100;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Full rate: one beat a cycle, or one every other cycle with one lane
    start = active_edges;
    run_phase(count / 5, 0, 0, 100);
    if (active_edges - start > (count / 5) * (3 - LANES) + LATENCY + 8) begin
      failed++;
      $display("FAIL %0d beats at full rate took %0d cycles", count / 5, active_edges - start);
    end

    // Single stalls, bursts and gaps
    run_phase(2 * count / 5, 30, 0, 100);
    run_phase(3 * count / 5, 10, 12, 100);
    run_phase(4 * count / 5, 40, 3, 60);

    // A reset while stalled with beats in flight returns none of them
    send_limit = 4 * count / 5 + 6;
    stall_percent = 0;
    offer_percent = 100;
    repeat (4) @(posedge clk);
    stall_percent = 100;
    repeat (12) @(posedge clk);
    in_flight = taken - results;
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    results = taken;
    stall_percent = 0;
    rst_n <= 1'b1;
    repeat (3 * LATENCY) @(posedge clk);
    if (in_flight == 0 || results != taken) begin
      failed++;
      $display("FAIL reset test with %0d beats in flight, %0d taken, %0d returned", in_flight, taken, results);
    end

    run_phase(count, 25, 6, 80);

    stalled = stall_cycles;
    $display("%0d cycles with the tile stalled, %0d beats in flight at the reset", stalled, in_flight);
    $display("tile: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < count - 20) begin
      $fatal(1, "tile unit test failed with LANES = %0d", LANES);
    end
    $finish;
  end

endmodule
