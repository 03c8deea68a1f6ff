`timescale 1ns/1ps

// Tile testbench at its own ports, against the reference lane function
module abe_tile_tb;

  import abe_tb_pkg::*;
  import abe_ref_pkg::*;

  localparam int LANES = abe_pkg::LANES;
  localparam int N = abe_pkg::LANE_DEPTH;

  typedef enum int {
    DRIVE_TOP,
    DRIVE_RETRY,
    DRIVE_NOISE
  } drive_t;

  typedef struct {
    logic [63:0] s;
    logic [63:0] dp;
    logic [31:0] l;
    logic [31:0] d;
  } beat_t;

  // Run settings
  string test_name = "random";
  int seed = 1;
  real period_ns = 1.111;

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
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    seed_random(seed * 7919 + test_name.len());
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  // Operands

  localparam logic [31:0] SPECIALS [20] = '{
    32'h0000_0000, 32'h8000_0000, 32'h0000_0001, 32'h807F_FFFF,
    32'h0080_0000, 32'h8080_0000, 32'h0080_0001, 32'h8080_0003,
    32'h7F7F_FFFF, 32'hFF7F_FFFF, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'hFF80_0001, 32'h3F80_0000, 32'hBF80_0000,
    32'h4300_0000, 32'hC2FC_0000, 32'hC2FD_0000, 32'h42FE_0000
  };

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  // Truncating conversion, with a flush below the normal range and the
  // largest finite value above it
  function automatic logic [31:0] to_fp32(real value);
    logic [63:0] bits;
    int exponent;
    bits = $realtobits(value);
    exponent = int'(bits[62:52]) - 1023 + 127;
    if (bits[62:52] == 0 || exponent <= 0) return {bits[63], 31'd0};
    if (exponent >= 255) return {bits[63], 8'hFE, 23'h7F_FFFF};
    return {bits[63], 8'(exponent), bits[51:29]};
  endfunction

  function automatic real to_real(logic [31:0] value);
    if (value[30:23] == 8'h00) return 0.0;
    if (value[30:23] == 8'hFF) return value[31] ? -1.0e39 : 1.0e39;
    return $bitstoreal({value[31], 11'(int'(value[30:23]) - 127 + 1023), value[22:0], 29'd0});
  endfunction

  // Low 16 bits of y with P a power of two: the BF16 round bit and each
  // sticky bit alone, above and below the tie
  function automatic logic [15:0] rounding_bits();
    case (random_range(0, 3))
      0: return 16'h8000;
      1: return 16'h8000 | (16'd1 << random_range(0, 14));
      2: return 16'h8000 - (16'd1 << random_range(0, 14));
      default: return 16'(random32());
    endcase
  endfunction

  function automatic logic [31:0] special();
    return SPECIALS[random_range(0, 19)];
  endfunction

  function automatic logic [31:0] wide();
    return {random32() % 2 == 1, 8'(random_range(1, 254)), 23'(random32())};
  endfunction

  // A value near the given one: equal, a few units in the last place off, or
  // with the low bits replaced, for cancellation and rounding cases
  function automatic logic [31:0] near(logic [31:0] value);
    case (random_range(0, 3))
      0: return value;
      1: return value + 32'(random_range(1, 3));
      2: return value - 32'(random_range(1, 3));
      default: return {value[31:16], 16'(random32())};
    endcase
  endfunction

  // Each column draws x = S - L and y = dP - D from a mix of ordinary
  // ranges, the edges of exp2, ties of the BF16 rounding and special values
  function automatic logic [31:0] draw_s(logic [31:0] l);
    int kind;
    kind = random_range(0, 99);
    if (kind < 50) return to_fp32(uniform(-24.0, 4.0) + to_real(l));
    if (kind < 60) return to_fp32(uniform(-140.0, 135.0) + to_real(l));
    if (kind < 68) return to_fp32(real'(random_range(-130, 130)) + to_real(l));
    if (kind < 78) return near(l);
    if (kind < 86) return random32();
    if (kind < 91) return wide();
    if (kind < 95) return 32'hFF80_0000;
    return special();
  endfunction

  function automatic logic [31:0] draw_dp(logic [31:0] d);
    int kind;
    kind = random_range(0, 99);
    if (kind < 45) return to_fp32(uniform(-4.0, 4.0));
    if (kind < 57) return near(d);
    if (kind < 67) return {random32() % 2 == 1, 8'(random_range(100, 150)), 7'(random32()), rounding_bits()};
    if (kind < 77) return random32();
    if (kind < 87) return wide();
    return special();
  endfunction

  // dP for y = dP (D zero) that puts the exact product P * y within half a
  // unit of y from a BF16 rounding midpoint. A P that is one unit in the
  // last place off then often rounds the other way, so dS shows small
  // errors in x and exp2 that the BF16 rounding would otherwise hide.
  function automatic logic [31:0] sensitive_dp(logic [31:0] s, logic [31:0] l);
    logic [31:0] p;
    logic [63:0] p_significand;
    logic [63:0] y_significand;
    logic [63:0] product;
    logic [63:0] unit;
    logic [63:0] midpoint;
    p = exp2(fp_sub(s, l));
    if (p[30:23] == 8'h00 || p[30:23] == 8'hFF) return draw_dp(32'd0);
    p_significand = {41'd1, p[22:0]};
    y_significand = {41'd1, 23'(random32())};
    product = p_significand * y_significand;
    unit = product >= (64'd1 << 47) ? 64'd1 << 40 : 64'd1 << 39;
    midpoint = (product / unit) * unit + unit / 2;
    y_significand = (midpoint + p_significand / 2) / p_significand;
    if (y_significand < (64'd1 << 23) || y_significand >= (64'd1 << 24)) return draw_dp(32'd0);
    return {random32() % 2 == 1, 8'(random_range(112, 142)), y_significand[22:0]};
  endfunction

  // A score 2^-k of L's size whose set bits sit where the alignment of
  // x = S - L takes its guard bits and the edges of its sticky bit
  function automatic logic [31:0] aligned_s(logic [31:0] l);
    int shift;
    int exponent;
    int places [7];
    logic [22:0] fraction;
    shift = random_range(0, 27);
    exponent = int'(l[30:23]) - shift;
    if (exponent < 1) exponent = 1;
    places = '{shift - 1, shift - 2, shift - 3, 0, 1, 2, random_range(0, 22)};
    fraction = '0;
    foreach (places[i]) begin
      if (places[i] >= 0 && places[i] <= 22 && random_range(0, 1) == 1) fraction[places[i]] = 1'b1;
    end
    return {random32() % 2 == 1, 8'(exponent), fraction};
  endfunction

  typedef enum int {
    ROW_PLAIN,
    ROW_TIE,
    ROW_SENSITIVE
  } row_kind_t;

  logic [31:0] row_l = 32'h4000_0000;
  logic [31:0] row_d = 32'h3F00_0000;
  row_kind_t   row_kind = ROW_PLAIN;

  function automatic beat_t draw_beat();
    beat_t beat;
    int kind;

    // L and D stay for a few beats, as along a row
    if (random_range(0, 99) < 35) begin
      kind = random_range(0, 99);
      row_kind = ROW_PLAIN;
      if (kind < 35) begin
        row_l = to_fp32(uniform(-20.0, 40.0));
        row_d = to_fp32(uniform(-4.0, 4.0));
      end else if (kind < 45) begin
        // P a power of two and y = dP, so the low dP bits set up BF16 ties
        row_l = {1'b0, 8'(random_range(120, 134)), 23'd0};
        row_d = random_range(0, 1) == 1 ? 32'h8000_0000 : 32'h0000_0000;
        row_kind = ROW_TIE;
      end else if (kind < 75) begin
        case (random_range(0, 4))
          0: row_l = wide();
          1: row_l = {random_range(0, 9) < 3, random_range(0, 9) < 7 ? 8'd1 : 8'(random_range(2, 3)), 23'(random32())};
          default: row_l = {random32() % 2 == 1, 8'(random_range(128, 133)), 23'(random32())};
        endcase
        row_d = random_range(0, 1) == 1 ? 32'h8000_0000 : 32'h0000_0000;
        row_kind = ROW_SENSITIVE;
      end else if (kind < 85) begin
        row_l = wide();
        row_d = wide();
      end else if (kind < 92) begin
        row_l = random32();
        row_d = random32();
      end else begin
        row_l = special();
        row_d = special();
      end
    end
    beat.l = row_l;
    beat.d = row_d;
    for (int c = 0; c < 2; c++) begin
      beat.s[32*c +: 32] = draw_s(row_l);
      beat.dp[32*c +: 32] = draw_dp(row_d);
      if (row_kind == ROW_TIE && random_range(0, 1) == 1) begin
        beat.s[32*c +: 32] = random_range(0, 1) == 1 ? row_l : to_fp32(real'(random_range(-3, 3)) + to_real(row_l));
        beat.dp[32*c +: 32] = {random32() % 2 == 1, 8'(random_range(100, 150)), 7'(random32()),
                               rounding_bits()};
      end
      if (row_kind == ROW_SENSITIVE && random_range(0, 9) < 8) begin
        // Zero and denormal scores against a tiny L give x at the flush limit
        kind = random_range(0, 99);
        if (kind < 25) beat.s[32*c +: 32] = {random_range(0, 9) < 3, 8'd0, 23'(random32() % 3)};
        else if (kind < 70) beat.s[32*c +: 32] = aligned_s(row_l);
        beat.dp[32*c +: 32] = sensitive_dp(beat.s[32*c +: 32], row_l);
      end
    end
    return beat;
  endfunction

  function automatic logic [31:0] expected_result(beat_t beat);
    return {lane(beat.s[63:32], beat.l, beat.dp[63:32], beat.d),
            lane(beat.s[31:0], beat.l, beat.dp[31:0], beat.d)};
  endfunction

  // Reference model of the tile at its ports. reset_reg and stall_reg are
  // the values that the next edge sees, and stage_beat holds the beat
  // numbers in the port register and the lane stages, -1 where empty.
  bit      model_known = 1'b0;
  bit      reset_reg_known = 1'b0;
  bit      reset_reg;
  bit      stall_reg;
  int      stage_beat [N];
  bit      model_res_valid;
  bit      output_may_change = 1'b1;
  bit      last_taken = 1'b0;
  longint  model_edge = 0;
  longint  stalled_edges = 0;

  beat_t   beats [$];
  logic [31:0] beat_ds [$];
  longint  beat_offer_edge [$];
  longint  beat_offer_stalls [$];
  int      in_flight [$];

  // Counts for the summary
  int      beats_taken = 0;
  int      beats_dropped = 0;
  int      results_checked = 0;
  int      ignored_stalled = 0;
  int      ignored_reset = 0;
  int      reset_cycles = 0;
  int      stall_cycles = 0;
  longint  latency_min = -1;
  longint  latency_max = 0;
  logic [31:0] last_res_ds;

  task automatic drop_beat(int beat);
    for (int k = 0; k < in_flight.size(); k++) begin
      if (in_flight[k] == beat) begin
        in_flight.delete(k);
        beats_dropped++;
        return;
      end
    end
  endtask

  // Model of the coming edge, from the inputs just driven
  task automatic advance_model();
    bit next_stall;
    output_may_change = !model_known;
    last_taken = 1'b0;
    if (reset_reg_known && reset_reg) begin
      if (model_known) begin
        for (int k = 0; k < N; k++) begin
          if (stage_beat[k] >= 0) drop_beat(stage_beat[k]);
        end
      end
      for (int k = 0; k < N; k++) stage_beat[k] = -1;
      model_res_valid = 1'b0;
      model_known = 1'b1;
      output_may_change = 1'b1;
      if (bc_valid) ignored_reset++;
      next_stall = 1'b0;
    end else if (model_known) begin
      if (stall_reg) begin
        model_res_valid = 1'b0;
        stalled_edges++;
        if (bc_valid) ignored_stalled++;
      end else begin
        model_res_valid = stage_beat[N-1] >= 0;
        for (int k = N - 1; k > 0; k--) stage_beat[k] = stage_beat[k-1];
        stage_beat[0] = -1;
        if (bc_valid) begin
          stage_beat[0] = beats.size();
          in_flight.push_back(beats.size());
          beats.push_back('{s: bc_s, dp: bc_dp, l: bc_l, d: bc_d});
          beat_ds.push_back(expected_result('{s: bc_s, dp: bc_dp, l: bc_l, d: bc_d}));
          beat_offer_edge.push_back(model_edge);
          beat_offer_stalls.push_back(stalled_edges);
          beats_taken++;
          last_taken = 1'b1;
        end
      end
      next_stall = stall;
    end else begin
      next_stall = stall;
    end
    stall_reg = next_stall;
    reset_reg = !rst_n;
    reset_reg_known = 1'b1;
    model_edge++;
  endtask

  // Outputs after the last edge against the model
  task automatic check_outputs();
    int beat;
    longint latency;
    longint expected_latency;
    if (model_known) begin
      if ($isunknown(res_valid)) begin
        fail("res_valid is unknown after reset");
      end else if (res_valid != model_res_valid) begin
        fail($sformatf("res_valid is %0b, expected %0b", res_valid, model_res_valid));
      end
      if (res_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          fail("result with no beat in flight");
        end else begin
          beat = in_flight.pop_front();
          results_checked++;
          if (res_ds !== beat_ds[beat]) begin
            fail($sformatf("beat %0d: res_ds %08h, expected %08h (S %016h dP %016h L %08h D %08h)",
                           beat, res_ds, beat_ds[beat], beats[beat].s, beats[beat].dp,
                           beats[beat].l, beats[beat].d));
          end
          // Counted from the edge before the port register took the beat,
          // which in the top is the broadcast register's edge
          latency = model_edge - beat_offer_edge[beat];
          expected_latency = N + 1 + stalled_edges - beat_offer_stalls[beat];
          if (latency != expected_latency) begin
            fail($sformatf("beat %0d: result %0d edges after the beat was offered, expected %0d",
                           beat, latency, expected_latency));
          end
          if (latency > latency_max) latency_max = latency;
          if (latency_min < 0 || latency < latency_min) latency_min = latency;
        end
      end else if (!output_may_change && res_ds !== last_res_ds) begin
        fail($sformatf("res_ds changed from %08h to %08h without res_valid", last_res_ds, res_ds));
      end
    end
    last_res_ds = res_ds;
  endtask

  // Driver. With DRIVE_TOP the broadcast register holds while the stall
  // register that drives the tile is set, as in the top. With DRIVE_RETRY a
  // beat that was not taken is offered again. With DRIVE_NOISE the bus
  // carries random beats in every cycle in which the tile must not take one,
  // and a waiting beat is offered only in a cycle in which it is taken.
  drive_t drive_style = DRIVE_TOP;
  drive_t drive_style_order [3] = '{DRIVE_TOP, DRIVE_RETRY, DRIVE_NOISE};
  bit     stall_driven = 1'b0;
  bit     pending_valid = 1'b0;
  beat_t  pending;

  task automatic put_beat(beat_t beat);
    bc_valid = 1'b1;
    bc_s = beat.s;
    bc_dp = beat.dp;
    bc_l = beat.l;
    bc_d = beat.d;
  endtask

  task automatic put_idle();
    bc_valid = 1'b0;
    if (random_range(0, 1) == 1) begin
      bc_s = {random32(), random32()};
      bc_dp = {random32(), random32()};
      bc_l = random32();
      bc_d = random32();
    end
  endtask

  task automatic put_new(bit want_beat);
    if (want_beat) put_beat(draw_beat());
    else put_idle();
  endtask

  task automatic drive_inputs(bit reset_value, bit stall_value, bit want_beat);
    bit refused;
    if (drive_style != DRIVE_NOISE) pending_valid = 1'b0;
    case (drive_style)
      DRIVE_TOP: begin
        if (!stall_driven) put_new(want_beat);
      end
      DRIVE_RETRY: begin
        if (!(bc_valid && !last_taken)) put_new(want_beat);
      end
      default: begin
        refused = !model_known || reset_reg || stall_reg;
        if (!pending_valid && want_beat) begin
          pending = draw_beat();
          pending_valid = 1'b1;
        end
        if (refused) begin
          bc_valid = random_range(0, 3) != 0;
          bc_s = {random32(), random32()};
          bc_dp = {random32(), random32()};
          bc_l = random32();
          bc_d = random32();
        end else if (pending_valid) begin
          put_beat(pending);
          pending_valid = 1'b0;
        end else begin
          put_idle();
        end
      end
    endcase
    rst_n = !reset_value;
    stall = stall_value;
    stall_driven = stall_value;
    scan_in = 4'(random32());
    if (reset_value) reset_cycles++;
    if (stall_value) stall_cycles++;
  endtask

  // Every cycle is checked, driven and modelled at the falling edge, from
  // the plan that the test sets at the rising edge before it. One caller
  // keeps the reference functions from being inlined at each test step.
  longint cycle = 0;
  bit     plan_reset = 1'b1;
  bit     plan_stall = 1'b0;
  bit     plan_beat = 1'b0;

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    drive_inputs(plan_reset, plan_stall, plan_beat);
    advance_model();
  end

  task automatic step(bit reset_value, bit stall_value, bit want_beat);
    @(posedge clk);
    plan_reset = reset_value;
    plan_stall = stall_value;
    plan_beat = want_beat;
  endtask

  function automatic drive_t any_style();
    return drive_t'(random_range(0, 2));
  endfunction

  // Traffic helpers
  int stall_left = 0;

  task automatic traffic(int cycles, int stall_percent, int burst_max, int beat_percent);
    for (int k = 0; k < cycles; k++) begin
      if (stall_left == 0 && random_range(0, 99) < stall_percent) stall_left = random_range(1, burst_max);
      step(1'b0, stall_left > 0, random_range(0, 99) < beat_percent);
      if (stall_left > 0) stall_left--;
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step(1'b0, 1'b0, 1'b0);
  endtask

  task automatic reset_tile(int cycles, int stall_percent, int beat_percent);
    repeat (cycles) step(1'b1, random_range(0, 99) < stall_percent, random_range(0, 99) < beat_percent);
  endtask

  // Run the pipeline empty
  task automatic drain();
    stall_left = 0;
    idle(N + 8);
  endtask

  // Tests

  // Full-rate data with few stalls, for the arithmetic corners
  task automatic stream(int beats);
    drive_style = any_style();
    traffic(beats, 2, 3, 100);
  endtask

  task automatic test_random();
    int stall_choices [5] = '{0, 3, 20, 50, 90};
    int burst_choices [3] = '{1, 4, 40};
    int beat_choices [5] = '{100, 100, 80, 40, 5};
    reset_tile(random_range(3, 8), 50, 50);
    for (int segment = 0; segment < 100; segment++) begin
      drive_style = any_style();
      traffic(random_range(40, 200), stall_choices[random_range(0, 4)],
              burst_choices[random_range(0, 2)], beat_choices[random_range(0, 4)]);
      if (random_range(0, 99) < 12) reset_tile(random_range(1, 10), 30, 80);
    end
    stream(8000);
    drain();
  endtask

  task automatic test_stalls();
    reset_tile(6, 50, 50);

    // One beat, and one stall of 1, 2 or N+5 cycles at each point of its flight
    foreach (drive_style_order[i]) begin
      drive_style = drive_style_order[i];
      for (int length = 1; length <= 3; length++) begin
        for (int offset = -2; offset <= N + 2; offset++) begin
          idle(N + 2);
          for (int k = -3; k < N + 4 + 2 * N; k++) begin
            step(1'b0, k >= offset && k < offset + (length == 3 ? N + 5 : length), k == 0);
          end
        end
      end
    end

    // Full rate with a one-cycle or two-cycle stall every few cycles
    for (int spacing = 2; spacing <= N + 3; spacing++) begin
      drive_style = drive_style_order[spacing % 3];
      for (int k = 0; k < 6 * spacing; k++) step(1'b0, k % spacing < 1 + spacing / 7, 1'b1);
    end

    // Stall toggling every cycle, then two cycles on and two off
    foreach (drive_style_order[i]) begin
      drive_style = drive_style_order[i];
      for (int k = 0; k < 120; k++) step(1'b0, k % 2 == 1, 1'b1);
      for (int k = 0; k < 60; k++) step(1'b0, k % 4 >= 2, random_range(0, 99) < 70);
    end

    // Long stalls with a full pipeline
    foreach (drive_style_order[i]) begin
      drive_style = drive_style_order[i];
      traffic(N + 3, 0, 1, 100);
      for (int k = 0; k < 150; k++) step(1'b0, 1'b1, 1'b1);
      traffic(N + 3, 0, 1, 100);
      for (int k = 0; k < 60; k++) step(1'b0, k < 50, k > 40);
    end

    // Stall over the first beats after a reset
    for (int offset = -3; offset <= 2; offset++) begin
      drive_style = drive_style_order[(offset + 3) % 3];
      traffic(N, 0, 1, 100);
      for (int k = -4; k < 2 * N; k++) begin
        step(k < 0, k >= offset && k < offset + 2, k >= 0);
      end
      drain();
    end

    // Random tail
    for (int segment = 0; segment < 8; segment++) begin
      drive_style = any_style();
      traffic(random_range(50, 150), 40, 6, 90);
    end
    stream(8000);
    drain();
  endtask

  task automatic test_reset();
    drive_style = DRIVE_TOP;
    reset_tile(8, 0, 0);

    // A reset at each point of one beat's flight, of one cycle or three
    foreach (drive_style_order[i]) begin
      drive_style = drive_style_order[i];
      for (int length = 1; length <= 3; length += 2) begin
        for (int offset = 0; offset <= N + 2; offset++) begin
          idle(N + 2);
          for (int k = 0; k < 2 * N + 6; k++) begin
            step(k >= offset && k < offset + length, 1'b0, k <= 1);
          end
        end
      end
    end

    // Reset in full-rate traffic, with stalls around it
    for (int run = 0; run < 24; run++) begin
      drive_style = any_style();
      traffic(random_range(N, 3 * N), run % 3 == 0 ? 0 : 30, 5, 100);
      reset_tile(random_range(1, 12), run % 2 == 0 ? 0 : 60, 80);
      traffic(random_range(1, 2 * N), 20, 3, 100);
    end

    // Reset while stalled: frozen beats and a frozen result are dropped,
    // and the stall input still high at the release is not yet registered
    for (int run = 0; run < 12; run++) begin
      int stalled;
      int held;
      int after;
      stalled = random_range(2, 8);
      held = random_range(1, 6);
      after = random_range(0, 3);
      drive_style = drive_style_order[run % 3];
      traffic(random_range(1, N + 2), 0, 1, 100);
      repeat (stalled) step(1'b0, 1'b1, 1'b1);
      repeat (held) step(1'b1, 1'b1, 1'b1);
      repeat (after) step(1'b0, 1'b1, 1'b1);
      traffic(2 * N, 10, 3, 100);
    end

    // Offers in each cycle around the release of the reset
    for (int offset = -3; offset <= 2; offset++) begin
      drive_style = drive_style_order[(offset + 3) % 3];
      idle(N + 2);
      for (int k = -5; k < 2 * N; k++) begin
        step(k < 0, 1'b0, k == offset);
      end
    end

    // Random mix
    for (int run = 0; run < 20; run++) begin
      drive_style = any_style();
      traffic(random_range(5, 60), 25, 8, 85);
      reset_tile(random_range(1, 9), 40, 60);
    end
    traffic(100, 20, 4, 90);
    stream(8000);
    drain();
  endtask

  // Worked examples of the specification against the reference
  task automatic check_reference();
    if (exp2(32'h3F00_0000) !== 32'h3FB5_04F3) fail("reference: exp2(0.5)");
    if (exp2(32'hC2FC_0000) !== 32'h0080_0000) fail("reference: exp2(-126)");
    if (exp2(32'hC2FD_0000) !== 32'h0000_0000) fail("reference: exp2(-126.5)");
    if (lane(32'hFF80_0000, 32'h0, 32'hC040_0000, 32'h0) !== 16'h8000) fail("reference: masked key");
    if (lane(32'h3F80_0000, 32'h3F80_0000, 32'h3F80_8000, 32'h0) !== 16'h3F80) fail("reference: tie to even");
    if (lane(32'h3F80_0000, 32'h3F80_0000, 32'h3F81_8000, 32'h0) !== 16'h3F82) fail("reference: tie upward");
  endtask

  task automatic finish_run();
    if (in_flight.size() != 0) fail($sformatf("%0d beats taken and never returned", in_flight.size()));
    $display("%s: %0d cycles, %0d beats taken, %0d results checked, %0d dropped by reset",
             test_name, cycle, beats_taken, results_checked, beats_dropped);
    $display("%s: %0d stalled edges, %0d stall cycles driven, %0d reset cycles",
             test_name, stalled_edges, stall_cycles, reset_cycles);
    $display("%s: latency from the offer to res_valid %0d to %0d edges", test_name, latency_min, latency_max);
    $display("%s: bc_valid ignored at %0d stalled edges and %0d reset edges", test_name,
             ignored_stalled, ignored_reset);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
      $error("bench found %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    realtime limit;
    #0;
    limit = 40000 * period_ns;
    if ($value$plusargs("limit_ns=%f", limit)) ;
    #(limit);
    fail($sformatf("watchdog: run not finished after %0t", $time));
    finish_run();
  end

  initial begin
    #0;
    $display("abe_tile_tb: test %s, seed %0d, clk %0.3f ns, LANES %0d, LANE_DEPTH %0d",
             test_name, seed, period_ns, LANES, N);
    if (LANES != 2) begin
      fail("the bench models the two-lane tile only");
      finish_run();
    end
    check_reference();
    case (test_name)
      "random": test_random();
      "stalls": test_stalls();
      "reset": test_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (beats_taken < 100 || results_checked < 100) fail("too little traffic for a run");
    finish_run();
  end

endmodule
