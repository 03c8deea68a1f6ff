`timescale 1ns/1ps

module abe_engine_tb;

  import abe_tb_pkg::*;
  import abe_ref_pkg::*;
  import abe_sink_model_pkg::*;

  localparam int LANES = abe_pkg::LANES;
  localparam int LATENCY_LIMIT = 24;
  localparam realtime APB_PERIOD = 10.0;
  localparam int SINK_MARGIN_CYCLES = 40;

  // Run settings
  longint trace_from = -1;
  longint trace_count = 0;
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.111;
  realtime mc_drive_delay;
  realtime rs_drive_delay;
  realtime apb_drive_delay = 4.0;
  realtime reset_length;

  // One generator for each thread: the test sequence, the core-side drivers
  // and receiver, the background APB accesses and the STATUS polls
  random_stream test_random;
  random_stream core_random;
  random_stream apb_random;
  random_stream status_random;

  // Engine ports
  logic clk = 0;
  logic rst_n = 1;
  logic apb_clk = 0;
  logic apb_rst_n = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic mc_in_valid = 0;
  wire mc_in_ready;
  logic [1023:0] mc_in_data = '0;
  logic [7:0] mc_in_tag = '0;
  logic [6:0] mc_in_head = '0;
  logic mc_in_last = 0;
  logic mc_in_sink = 0;
  logic mc_in_release = 0;
  wire mc_out_valid;
  wire [255:0] mc_out_data;
  wire mc_out_last;
  logic mc_out_credit = 0;
  logic rs_valid = 0;
  wire rs_ready;
  logic [63:0] rs_data = '0;
  logic [7:0] rs_tag = '0;
  wire core_ready;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  abe_port_monitor monitor (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .mc_in_valid(mc_in_valid),
    .mc_in_ready(mc_in_ready),
    .mc_out_valid(mc_out_valid),
    .mc_out_data(mc_out_data),
    .mc_out_last(mc_out_last),
    .mc_out_credit(mc_out_credit),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .core_ready(core_ready)
  );

  // Schedule of rows and their row statistics

  row_t rows[$];
  stats_t generations[$];
  int open_generation[256];
  int last_release_row[256];

  realtime row_accept_time[$];
  longint row_first_out_cycle[$];
  bit row_accepted[$];
  int row_update[$];

  longint generation_accept_cycle[$];
  longint generation_present_cycle[$];
  int generation_position[$];

  int rs_order[$];
  int rs_position = 0;
  int present_position = 0;
  longint present_last = 0;
  int epoch_restart_row = 0;

  // Data profile
  int special_percent = 0;
  int masked_percent = 2;
  int tie_percent = 0;
  int edge_percent = 0;
  int edge_step = 0;

  // Scoreboard and bench state

  typedef struct {
    logic [255:0] data;
    bit last;
    int row;
    bit first;
    longint accept_cycle;
    bit clean;
    int epoch;
  } expected_t;

  expected_t expected[$];

  longint cycle = 0;
  longint beats_in = 0;
  longint beats_out = 0;
  int in_flight = 0;
  int rows_in_flight = 0;
  int one_beat_rows_in_flight = 0;
  longint last_one_beat_out_cycle = -1000;
  int first_incomplete_row = 0;
  longint beat_out_cycle[$];
  longint last_out_cycle = 0;

  // digest of every dS beat returned, to compare runs of one seed
  longint unsigned ds_digest = 0;

  // dS beats returned, to tell a repeated beat from a wrong one
  bit returned_beats[logic [256:0]];
  longint rows_out = 0;

  // Credit withheld while the receiver had room, and beats held without it
  longint withdrawals = 0;
  longint withheld_cycles = 0;
  longint withheld_run = 0;
  longint longest_withdrawal = 0;
  longint starved_cycles = 0;
  int deepest_backlog = 0;

  bit dirty = 1;
  int dirty_epoch = 0;
  longint latency_checked = 0;
  int latency_max = 0;
  longint last_flag_cycle = -1000;

  bit previous_ready = 0;
  bit previous_transfer = 0;
  bit reset_flushed = 0;
  bit bench_armed = 0;
  int core_resets = 0;
  longint stats_taken = 0;
  longint last_rs_take_cycle = -1000;

  // score-beat driver
  int mc_row = 0;
  int mc_beat = 0;
  bit mc_pause = 0;
  int mc_gap_mode = 0;
  int mc_gap_percent = 0;
  bit mc_idle_next = 0;
  bit sink_restored = 0;
  bit offer_valid = 0;
  logic [1023:0] offer_data = '0;
  logic [255:0] offer_expected;
  logic [31:0] offer_l;
  logic [31:0] offer_d;
  longint first_cycle_transfers = 0;
  longint first_cycle_credits = 0;

  // row-statistics driver
  bit rs_pause = 0;
  int rs_gap_percent = 0;
  bit rs_offer_valid = 0;
  logic [63:0] rs_offer_data = '0;
  logic [7:0] rs_offer_tag = '0;

  // receiver and credit driver
  int rx_depth = 1023;
  int rx_owed = 0;
  int rx_held = 0;
  int dut_credit_balance = 0;
  bit credit_enable = 1;
  int credit_mode = 0;
  int credit_percent = 100;
  bit next_credit = 0;
  int consume_mode = 0;
  int consume_percent = 100;

  // Credit count and STATUS bit 1. Pulses forced over a range of edges lie
  // outside the receiver's own grant, and a forced credit that the engine
  // counts is kept back from the next beat consumed.
  localparam int CREDIT_MAX = 1023;
  longint forced_pulse_edge = -1;
  longint forced_pulse_last = -1;
  realtime forced_pulse_time = -1;
  bit meeting_planned = 0;
  int extra_credits = 0;
  bit drop_pending = 0;
  longint credit_drops = 0;
  bit previous_out_valid = 0;
  longint last_accept_cycle = -1;
  longint last_out_valid_cycle = -1;
  realtime drop_times[$];
  int last_out_latency = -1;
  bit last_out_after_idle = 0;

  // bit 1 in the core domain at each change, -1 before the first reset
  realtime overflow_change_time[$];
  int overflow_change_value[$];
  int overflow_level = -1;

  // every STATUS read, by the apb_clk edge that ended its setup phase
  realtime status_setup[$];
  logic [31:0] status_value[$];
  longint status_overflow_judged = 0;

  // sink store model
  sink_head_model head_model[128];
  int heads_used[$];
  longint sink_updates = 0;

  // core_ready history for the APB side
  realtime ready_change_time[$];
  bit ready_change_value[$];
  realtime last_ready_fall_time = -1;

  // Run settings and clocks

  initial begin
    realtime apb_phase;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if ($value$plusargs("trace_from=%d", trace_from)) trace_count = 200;
    if ($value$plusargs("trace_count=%d", trace_count)) ;
    test_random = new(seed, 1);
    core_random = new(seed, 2);
    apb_random = new(seed, 3);
    status_random = new(seed, 4);
    mc_drive_delay = 0.40 * period_ns;
    rs_drive_delay = 0.45 * period_ns;
    reset_length = (8 * period_ns > 4 * APB_PERIOD) ? 8 * period_ns : 4 * APB_PERIOD;

    // APB events fall on whole nanoseconds from this phase, and core clock
    // edges on multiples of 4 ps at the nominal period. A phase of 2 ps past
    // that grid keeps the two apart, so that no simulator has to order an
    // APB event against a core edge.
    apb_phase = 0.102 + 0.004 * test_random.range(0, 2400);
    scan_in = 5'(test_random.next());
    fork
      forever begin
        #(period_ns / 2.0) clk = 1;
        #(period_ns - period_ns / 2.0) clk = 0;
      end
      begin
        #(apb_phase);
        forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
      end
    join_none
  end

  always @(posedge core_ready or negedge core_ready) begin
    ready_change_time.push_back($realtime);
    ready_change_value.push_back(core_ready === 1'b1);
    if (core_ready !== 1'b1) last_ready_fall_time = $realtime;
  end

  // 1 if core_ready was high over the whole interval, 0 if low, -1 if it changed
  function automatic int ready_over(realtime from, realtime to);
    int value;
    value = 0;
    foreach (ready_change_time[k]) begin
      if (ready_change_time[k] <= from) value = ready_change_value[k];
      else if (ready_change_time[k] <= to) return -1;
    end
    return value;
  endfunction

  function automatic void note_overflow(int value);
    if (value == overflow_level) return;
    overflow_level = value;
    overflow_change_time.push_back($realtime);
    overflow_change_value.push_back(value);
  endfunction

  // Bit 1 as a STATUS read returns it, from the edge that ended the read's
  // setup phase: a change at a clk edge shows from the fourth apb_clk edge
  // after it and is hidden up to the second, -1 where either value is allowed
  function automatic int overflow_seen(realtime setup);
    int value;
    value = -1;
    foreach (overflow_change_time[k]) begin
      if (overflow_change_time[k] < setup - 3 * APB_PERIOD) value = overflow_change_value[k];
      else if (overflow_change_time[k] < setup - 2 * APB_PERIOD) return -1;
    end
    return value;
  endfunction

  // Stimulus values. A statement draws once at most, because the order in
  // which a simulator evaluates the operands of one expression is not
  // defined.

  function automatic logic [31:0] random_fp32(random_stream source, int exponent_low, int exponent_high,
                                              int negative_percent);
    logic sign;
    logic [7:0] exponent;
    sign = source.chance(negative_percent);
    exponent = 8'(source.range(exponent_low, exponent_high));
    return {sign, exponent, 23'(source.next())};
  endfunction

  function automatic logic [31:0] special_value(random_stream source);
    case (source.range(0, 12))
      0: return 32'h7FC0_0000;
      1: return 32'hFFC1_2345;
      2: return 32'h7F80_0000;
      3: return 32'hFF80_0000;
      4: return 32'h0000_0000;
      5: return 32'h8000_0000;
      6: return {1'b0, 8'd0, 23'(source.next())};
      7: return {1'b1, 8'd0, 23'(source.next())};
      8: return 32'h7F7F_FFFF;
      9: return 32'h0080_0000;
      10: return random_fp32(source, 131, 135, 10);
      11: return random_fp32(source, 248, 254, 50);
      default: return random_fp32(source, 1, 20, 50);
    endcase
  endfunction

  // an integer as FP32, exactly
  function automatic logic [31:0] small_integer(random_stream source, int low, int high);
    int value;
    int magnitude;
    int exponent;
    value = source.range(low, high);
    if (value == 0) return 32'd0;
    magnitude = value < 0 ? -value : value;
    exponent = 0;
    while ((magnitude >> (exponent + 1)) != 0) exponent++;
    return {value < 0, 8'(exponent + 127), 23'((magnitude << (23 - exponent)) & 32'h7F_FFFF)};
  endfunction

  function automatic logic [63:0] new_stats(random_stream source);
    logic [31:0] l;
    logic [31:0] d;
    l = random_fp32(source, 126, 131, 25);
    d = random_fp32(source, 112, 128, 50);

    // integer L and a zero or integer D make x exact and y short, so that
    // the product lands on rounding ties
    if (tie_percent > 0 && source.chance(tie_percent)) begin
      l = small_integer(source, -8, 8);
      d = source.chance(50) ? 32'd0 : small_integer(source, -4, 4);
    end
    if (special_percent > 0 && source.chance(special_percent)) l = special_value(source);
    if (special_percent > 0 && source.chance(special_percent)) d = special_value(source);

    // zero, huge and tiny D for the edge kinds
    if (edge_percent > 0) begin
      case (source.range(0, 9))
        0, 1, 2: d = zero_or_denormal(source);
        3, 4: d = random_fp32(source, 253, 254, 50);
        5: d = random_fp32(source, 1, 2, 50);
        default: ;
      endcase
    end
    return {d, l};
  endfunction

  function automatic logic [31:0] zero_or_denormal(random_stream source);
    logic sign;
    logic zero;
    sign = source.chance(50);
    zero = source.chance(50);
    return {sign, 8'd0, zero ? 23'd0 : 23'(source.next())};
  endfunction

  // An FP32 value a few units in the last place from a given one
  function automatic logic [31:0] near(random_stream source, logic [31:0] value, int units);
    return value + 32'(source.range(-units, units));
  endfunction

  // Operands of one column at the edges of dS = P * y, y = dP - D
  localparam int EDGE_KINDS = 14;

  function automatic void edge_operands(random_stream source, logic [31:0] l, logic [31:0] d, int kind,
                                        output logic [31:0] s, output logic [31:0] dp);
    logic [7:0] exponent;
    logic sign;
    logic [6:0] high_fraction;
    logic tie;
    int low_bits;
    case (kind)
      // y = +0 against a large, a small and an infinite P
      0: begin
        s = fp_add(l, small_integer(source, 1, 120));
        dp = d;
      end
      1: begin
        s = fp_sub(l, random_fp32(source, 112, 133, 0));
        dp = d;
      end
      2: begin
        s = source.chance(30) ? 32'h7F80_0000 : fp_add(l, small_integer(source, 130, 250));
        dp = d;
      end

      // a zero dP, so y = -D or a signed zero
      3: begin
        s = fp_add(l, small_integer(source, 1, 120));
        dp = zero_or_denormal(source);
      end

      // P = 0 against a large or infinite y, and against y = 0
      4: begin
        s = source.chance(30) ? 32'hFF80_0000 : fp_sub(l, small_integer(source, 130, 250));
        dp = source.chance(20) ? {source.chance(50), 8'hFF, 23'd0} : random_fp32(source, 128, 254, 50);
      end
      5: begin
        s = source.chance(50) ? 32'hFF80_0000 : fp_sub(l, small_integer(source, 130, 250));
        dp = source.chance(50) ? d : zero_or_denormal(source);
      end

      // x rounded next to 128, where P overflows, and next to -126, where
      // it flushes (0x42FFFFFF and 0xC2FBFFFF are one unit inside)
      6: begin
        s = fp_add(l, near(source, 32'h42FF_FFFF, 1));
        dp = random_fp32(source, 100, 126, 50);
      end
      7: begin
        s = fp_add(l, near(source, 32'hC2FB_FFFF, 1));
        dp = random_fp32(source, 128, 140, 50);
      end

      // y next to the flush limit against a large P, and y overflowing
      // against P near 1
      8: begin
        s = fp_add(l, small_integer(source, 1, 120));
        dp = random_fp32(source, 1, 2, 50);
      end
      9: begin
        s = fp_sub(l, random_fp32(source, 100, 127, 50));
        exponent = 8'(source.range(253, 254));
        dp = {~d[31], exponent, 23'(source.next())};
      end

      // y and x from cancellation: dP next to D and S next to L, from one
      // unit to 23 low bits apart
      10: begin
        s = fp_sub(l, random_fp32(source, 110, 127, 0));
        low_bits = source.range(1, 23);
        dp = d ^ 32'(source.next() & ((32'd1 << low_bits) - 1));
        if (source.chance(40)) dp = near(source, d, 2);
        if (source.chance(20)) dp[30:23] = dp[30:23] + 8'd1;
      end
      11: begin
        low_bits = source.range(1, 23);
        s = l ^ 32'(source.next() & ((32'd1 << low_bits) - 1));
        if (source.chance(40)) s = near(source, l, 2);
        dp = random_fp32(source, 112, 129, 50);
      end

      // P = 1 and dP about 2^24 above D, so that D supplies the round and
      // sticky bits of y and y lands on or next to a BF16 tie. Two of the
      // kinds are these.
      default: begin
        s = l;
        exponent = d[30:23] == 0 ? 8'(source.range(100, 140)) : 8'(int'(d[30:23]) + source.range(23, 25));
        if (d[30:23] != 0 && source.chance(30)) exponent = d[30:23] + 8'd24;
        if (exponent == 8'hFF || exponent < d[30:23]) exponent = 8'hFE;
        sign = source.chance(50);
        high_fraction = 7'(source.next());
        tie = source.chance(50);
        dp = {sign, exponent, high_fraction, tie ? 16'h8000 : 16'(source.range(0, 2) - 1) ^ 16'h8000};
      end
    endcase
  endfunction

  function automatic logic [1023:0] new_beat_data(random_stream source, logic [31:0] l, logic [31:0] d);
    logic [1023:0] data;
    for (int c = 0; c < 16; c++) begin
      logic [31:0] s;
      logic [31:0] dp;
      s = fp_sub(l, random_fp32(source, 118, 132, 8));
      if (source.chance(masked_percent)) s = 32'hFF80_0000;
      dp = random_fp32(source, 112, 129, 50);
      if (tie_percent > 0 && source.chance(tie_percent)) begin
        s = fp_add(l, small_integer(source, -20, 4));
        dp = random_fp32(source, 120, 130, 50) & 32'hFFFF_8000;
      end
      if (special_percent > 0 && source.chance(special_percent)) s = special_value(source);
      if (special_percent > 0 && source.chance(special_percent)) dp = special_value(source);

      // the kinds rotate over the columns, so every lane meets each of them
      if (edge_percent > 0 && source.chance(edge_percent))
        edge_operands(source, l, d, (edge_step + c) % EDGE_KINDS, s, dp);
      data[32*c +: 32] = s;
      data[512 + 32*c +: 32] = dp;
    end
    edge_step++;
    return data;
  endfunction

  // Schedule building

  function automatic void add_row(int tag, int head, bit sink, bit last_use, int beats, int pass);
    row_t row;
    if (open_generation[tag] < 0) begin
      stats_t stats;
      stats.tag = tag;
      {stats.d, stats.l} = new_stats(test_random);
      stats.previous_release = last_release_row[tag];
      generations.push_back(stats);
      generation_accept_cycle.push_back(-1);
      generation_present_cycle.push_back(-1);
      rs_order.push_back(generations.size() - 1);
      generation_position.push_back(rs_order.size() - 1);
      open_generation[tag] = generations.size() - 1;
    end
    row.tag = tag;
    row.head = head;
    row.sink = sink;
    row.last_use = last_use;
    row.beats = beats;
    row.generation = open_generation[tag];
    row.pass = pass;
    rows.push_back(row);
    row_accept_time.push_back(0);
    row_first_out_cycle.push_back(-1);
    row_accepted.push_back(0);
    row_update.push_back(-1);
    if (last_use) begin
      last_release_row[tag] = rows.size() - 1;
      open_generation[tag] = -1;
    end
  endfunction

  // An unflagged row of a random head and of one to a given number of beats
  function automatic void add_short_row(int tag, int longest, int pass);
    int head;
    head = test_random.range(0, 127);
    add_row(tag, head, 0, 1, test_random.range(1, longest), pass);
  endfunction

  // Rows of one query block, each pass through all rows in order
  function automatic void add_block(int half, int row_count, int passes, int head, bit flag, int beats,
                                    int pass_base);
    for (int p = 0; p < passes; p++)
      for (int r = 0; r < row_count; r++)
        add_row(half * 128 + r, head, flag && p == 0, p == passes - 1, beats, pass_base + p);
  endfunction

  // Random rows over a pool of open tags, each tag used one to three times
  int pool_tag[$];
  int pool_uses[$];
  int recent_release[$];
  int pass_counter = 0;

  function automatic void add_random_rows(int count, int pass_length, int flag_percent, int short_percent,
                                          int one_beat_percent, int flag_heads[$]);
    for (int i = 0; i < count; i++) begin
      int pick;
      int tag;
      int beats;
      bit first_use;
      bit flag;
      bit last_use;
      if (pool_tag.size() < 3 || (pool_tag.size() < 12 && test_random.chance(40))) begin
        // reuse a tag just released, so that its new statistics wait for the release
        tag = -1;
        if (recent_release.size() > 0 && test_random.chance(50)) tag = recent_release.pop_back();
        if (tag < 0 || open_generation[tag] >= 0 || tag inside {pool_tag})
          do tag = test_random.range(0, 255); while (open_generation[tag] >= 0 || tag inside {pool_tag});
        pool_tag.push_back(tag);
        pool_uses.push_back(test_random.range(1, 3));
        pick = pool_tag.size() - 1;
        first_use = 1;
      end else begin
        pick = test_random.range(0, pool_tag.size() - 1);
        tag = pool_tag[pick];
        first_use = 0;
      end
      pool_uses[pick]--;
      last_use = pool_uses[pick] == 0;
      if (last_use) begin
        pool_tag.delete(pick);
        pool_uses.delete(pick);
        recent_release.push_back(tag);
        if (recent_release.size() > 4) recent_release.delete(0);
      end
      if (test_random.chance(one_beat_percent)) beats = 1;
      else if (test_random.chance(short_percent)) beats = test_random.range(1, 7);
      else beats = 4;
      flag = first_use && flag_heads.size() > 0 && test_random.chance(flag_percent);
      if (pass_length > 1 && (i % pass_length) < pass_length / 2) flag = 0;
      add_row(tag, flag ? flag_heads[test_random.range(0, flag_heads.size() - 1)] : test_random.range(0, 127),
              flag, last_use, beats, pass_counter + i / pass_length);
    end
    pass_counter += count / pass_length + 1;
  endfunction

  // Core-side step, once per clk edge

  function automatic void mark_dirty();
    dirty = 1;
    dirty_epoch++;
  endfunction

  // L and D are surely in the store by this cycle
  function automatic bit stats_present(int generation);
    int position;
    position = generation_position[generation];
    if (position < 0) return 0;
    while (present_position <= position && present_position < rs_order.size()) begin
      int g;
      longint ready_cycle;
      int release_row;
      g = rs_order[present_position];
      if (generation_accept_cycle[g] < 0) break;
      ready_cycle = generation_accept_cycle[g] + 24;
      release_row = generations[g].previous_release;
      if (release_row >= epoch_restart_row) begin
        if (row_first_out_cycle[release_row] < 0) break;
        if (row_first_out_cycle[release_row] + 24 > ready_cycle) ready_cycle = row_first_out_cycle[release_row] + 24;
      end
      if (present_last + 1 > ready_cycle) ready_cycle = present_last + 1;
      generation_present_cycle[g] = ready_cycle;
      present_last = ready_cycle;
      present_position++;
    end
    if (present_position <= position) return 0;
    return generation_present_cycle[generation] <= cycle && one_beat_rows_in_flight == 0;
  endfunction

  function automatic bit all_stats_present();
    for (int p = 0; p < rs_position; p++)
      if (!stats_present(rs_order[p])) return 0;
    return 1;
  endfunction

  function automatic void receive_beat();
    expected_t item;
    if (expected.size() == 0) begin
      fail("dS beat with no score beat in flight");
      return;
    end
    item = expected.pop_front();
    if (mc_out_data !== item.data || mc_out_last !== item.last) begin
      string detail;
      int later;
      later = -1;
      for (int k = 0; k < expected.size() && later < 0; k++)
        if (mc_out_data === expected[k].data && mc_out_last === expected[k].last) later = k + 1;
      if (returned_beats.exists({mc_out_last, mc_out_data}))
        detail = " it repeats a beat already returned;";
      else if (later > 0)
        detail = $sformatf(" it is the beat due %0d later, so the beat due now was lost or overwritten;", later);
      else
        detail = "";
      for (int c = 0; c < 16; c++)
        if (mc_out_data[16*c +: 16] !== item.data[16*c +: 16] && detail.len() < 200)
          detail = {detail, $sformatf(" column %0d got %h expected %h;", c, mc_out_data[16*c +: 16],
                                      item.data[16*c +: 16])};
      fail($sformatf("dS beat %0d of row %0d (tag %0d) wrong: last %b expected %b;%s", beats_out,
                     item.row, rows[item.row].tag, mc_out_last, item.last, detail));
    end
    returned_beats[{mc_out_last, mc_out_data}] = 1;
    last_out_valid_cycle = cycle - 1;
    last_out_latency = int'(cycle - 1 - item.accept_cycle);
    last_out_after_idle = !previous_out_valid;
    ds_digest = (ds_digest ^ mc_out_data[63:0] ^ mc_out_data[127:64] ^ mc_out_data[191:128] ^ mc_out_data[255:192] ^
                 64'(mc_out_last)) * 64'h0000_0100_0000_01B3;
    in_flight--;
    beats_out++;
    rx_held++;
    dut_credit_balance--;
    beat_out_cycle.push_back(cycle);
    last_out_cycle = cycle;
    if (item.first) begin
      row_first_out_cycle[item.row] = cycle;
      if (row_update[item.row] >= 0)
        head_model[rows[item.row].head].set_output(row_update[item.row], $realtime);
    end
    if (item.last) begin
      rows_out++;
      rows_in_flight--;
      if (rows[item.row].beats == 1) begin
        one_beat_rows_in_flight--;
        last_one_beat_out_cycle = cycle;
      end
      first_incomplete_row = item.row + 1;
    end

    // the beat showed on mc_out at the edge before this sample
    if (item.clean && item.epoch == dirty_epoch) begin
      int latency;
      latency = int'(cycle - 1 - item.accept_cycle);
      latency_checked++;
      if (latency > latency_max) latency_max = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("latency %0d cycles for beat of row %0d, above %0d", latency, item.row, LATENCY_LIMIT));
    end
  endfunction

  function automatic void take_beat();
    expected_t item;
    row_t row;
    row = rows[mc_row];
    item.data = offer_expected;
    item.last = mc_beat == row.beats - 1;
    item.row = mc_row;
    item.first = mc_beat == 0;
    item.accept_cycle = cycle;
    last_accept_cycle = cycle;
    if (item.first) begin
      row_accept_time[mc_row] = $realtime;
      rows_in_flight++;
      if (row.beats == 1) one_beat_rows_in_flight++;
      if (!stats_present(row.generation)) mark_dirty();
      if (row.sink) begin
        if (cycle - last_flag_cycle < 4) mark_dirty();
        last_flag_cycle = cycle;
        row_update[mc_row] = head_model[row.head].add_update(offer_l, offer_d, $realtime, mc_row);
        sink_updates++;
      end
    end
    item.clean = !dirty;
    item.epoch = dirty_epoch;
    expected.push_back(item);
    in_flight++;
    beats_in++;
    mc_beat++;
    if (mc_beat == row.beats) begin
      row_accepted[mc_row] = 1;
      mc_row++;
      mc_beat = 0;
    end
    offer_valid = 0;
    if (mc_gap_mode == 1 || (mc_gap_mode == 2 && core_random.chance(mc_gap_percent))) mc_idle_next = 1;
  endfunction

  function automatic void take_stats();
    int g;
    g = rs_order[rs_position];
    generation_accept_cycle[g] = cycle;
    rs_position++;
    rs_offer_valid = 0;
    last_rs_take_cycle = cycle;
    stats_taken++;
  endfunction

  // Start again at a row boundary after a core reset
  function automatic void flush_for_reset();
    int restart;
    bit listed[int];
    solve_heads();
    restart = first_incomplete_row;
    if (restart > rows.size()) restart = rows.size();
    while (restart > 0 && restart < rows.size() && rows[restart - 1].pass == rows[restart].pass) restart--;
    expected.delete();
    in_flight = 0;
    rows_in_flight = 0;
    one_beat_rows_in_flight = 0;
    for (int r = restart; r < rows.size(); r++) begin
      row_first_out_cycle[r] = -1;
      row_accepted[r] = 0;
      row_update[r] = -1;
    end
    mc_row = restart;
    mc_beat = 0;
    offer_valid = 0;
    first_incomplete_row = restart;
    epoch_restart_row = restart;

    // statistics sent before the reset are gone, the source sends new ones
    rs_order.delete();
    foreach (generation_position[g]) generation_position[g] = -1;
    for (int r = restart; r < rows.size(); r++) begin
      int g;
      g = rows[r].generation;
      if (!listed.exists(g)) begin
        listed[g] = 1;
        {generations[g].d, generations[g].l} = new_stats(core_random);
        generation_accept_cycle[g] = -1;
        generation_present_cycle[g] = -1;
        rs_order.push_back(g);
        generation_position[g] = rs_order.size() - 1;
      end
    end

    // A tag left open with no row scheduled gets new statistics at its next
    // use, since the store lost the old ones
    for (int t = 0; t < 256; t++)
      if (open_generation[t] >= 0 && !listed.exists(open_generation[t])) open_generation[t] = -1;
    rs_position = 0;
    present_position = 0;
    present_last = cycle;
    rs_offer_valid = 0;

    rx_owed = rx_depth;
    rx_held = 0;
    dut_credit_balance = 0;
    extra_credits = 0;
    forced_pulse_edge = -1;
    forced_pulse_last = -1;
    meeting_planned = 0;
    drop_pending = 0;
    note_overflow(0);
    mark_dirty();
    core_resets++;
    sink_restored = 0;
  endfunction

  function automatic void port_checks();
    // mc_in_ready is low only for a full buffer or a beat waiting in the port register
    if (LANES == 2 && mc_in_ready === 1'b0 && in_flight <= 124 && rows_in_flight <= 30 && !previous_transfer)
      fail($sformatf("mc_in_ready low with %0d beats and %0d rows in the engine and no beat taken at the last edge",
                     in_flight, rows_in_flight));

    // rs_ready returns once the holding buffer can drain
    if (rs_ready === 1'b0 && cycle - last_rs_take_cycle > 16 && one_beat_rows_in_flight == 0 &&
        cycle - last_one_beat_out_cycle > 32 && all_stats_present())
      fail("rs_ready low although every accepted statistics entry can have been written");
  endfunction

  function automatic void consume();
    int count;
    count = 0;
    case (consume_mode)
      0: count = rx_held;
      1: count = 0;
      default: count = (rx_held > 0 && core_random.chance(consume_percent)) ? 1 : 0;
    endcase
    rx_held -= count;
    while (count > 0 && extra_credits > 0) begin
      extra_credits--;
      count--;
    end
    rx_owed += count;
  endfunction

  // The fixed patterns follow the cycle count from time 0, not from the
  // first cycle judged, which comes earlier in a simulator without unknown
  // values
  function automatic void decide_credit();
    bit pulse;
    pulse = 0;
    if (rx_owed > 0 && credit_enable) begin
      case (credit_mode)
        0: pulse = 1;
        1: pulse = cycle[0];
        2: pulse = core_random.chance(credit_percent);
        default: pulse = (cycle % 3) != 2;
      endcase
    end
    if (cycle + 1 >= forced_pulse_edge && cycle + 1 <= forced_pulse_last) pulse = 1;
    next_credit = pulse;
  endfunction

  // A withdrawal is a run of cycles in which the receiver has room and
  // sends no credit
  function automatic void count_credit();
    if (rx_owed > 0 && !next_credit) begin
      withheld_cycles++;
      withheld_run++;
      if (withheld_run == 1) withdrawals++;
      if (withheld_run > longest_withdrawal) longest_withdrawal = withheld_run;
    end else begin
      withheld_run = 0;
    end
    if (dut_credit_balance <= 0 && in_flight > 0) starved_cycles++;
    if (in_flight > deepest_backlog) deepest_backlog = in_flight;
  endfunction

  function automatic void decide_mc();
    row_t row;
    if (offer_valid) return;
    if (mc_idle_next) begin
      mc_idle_next = 0;
      return;
    end
    if (mc_pause || mc_row >= rows.size()) return;
    row = rows[mc_row];
    if (row.sink && !sink_restored) return;
    if (mc_gap_mode == 0 && mc_gap_percent > 0 && core_random.chance(mc_gap_percent)) return;
    offer_l = generations[row.generation].l;
    offer_d = generations[row.generation].d;
    offer_data = new_beat_data(core_random, offer_l, offer_d);
    offer_expected = beat(offer_data, offer_l, offer_d);
    offer_valid = 1;
  endfunction

  function automatic void decide_rs();
    int g;
    int release_row;
    if (rs_offer_valid || rs_pause || rs_position >= rs_order.size()) return;
    g = rs_order[rs_position];
    release_row = generations[g].previous_release;
    if (release_row >= 0 && !row_accepted[release_row]) return;
    if (rs_gap_percent > 0 && core_random.chance(rs_gap_percent)) return;
    rs_offer_valid = 1;
    rs_offer_data = {generations[g].d, generations[g].l};
    rs_offer_tag = 8'(generations[g].tag);
  endfunction

  // A pulse sampled at this edge is counted at the next. The bench's balance
  // is exact on an idle engine, where a pulse at 1023 is dropped. With beats
  // in flight it is an upper bound, and a pulse at 1023 is then taken as
  // meeting a beat only where a test placed it so.
  function automatic void count_pulse(bit beat_taken);
    bit forced;
    forced = cycle >= forced_pulse_edge && cycle <= forced_pulse_last;
    if (forced) forced_pulse_time = $realtime;
    else rx_owed--;
    if (dut_credit_balance < CREDIT_MAX) begin
      dut_credit_balance++;
      if (forced) extra_credits++;
    end else if (in_flight == int'(beat_taken)) begin
      drop_pending = 1;
    end else if (forced && meeting_planned) begin
      dut_credit_balance++;
      extra_credits++;
    end else begin
      fail($sformatf("credit pulse at a full count of %0d with %0d beats in flight, which no test planned",
                     dut_credit_balance, in_flight));
    end
  endfunction

  function automatic void core_step();
    bit ready;
    bit transfer;
    cycle++;

    // nothing is judged before the first reset has acted
    if (!bench_armed) begin
      if (core_ready !== 1'b0 || rst_n !== 1'b0) return;
      bench_armed = 1;
      flush_for_reset();
      reset_flushed = 1;
      core_resets = 0;
    end
    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + trace_count)
      $display("[%0t] cycle %0d core_ready %b in %b/%b out %b credit %b rs %b/%b in_flight %0d", $time, cycle,
               core_ready, mc_in_valid, mc_in_ready, mc_out_valid, mc_out_credit, rs_valid, rs_ready, in_flight);
    ready = core_ready === 1'b1;
    transfer = 0;

    // a pulse dropped at the last edge, unless the core domain was in reset
    if (drop_pending) begin
      drop_pending = 0;
      if (ready) begin
        credit_drops++;
        drop_times.push_back($realtime);
        note_overflow(1);
      end
    end
    if (ready) begin
      if (previous_ready) port_checks();
      if (dut_credit_balance <= 0 && in_flight > 0) mark_dirty();
      if (mc_out_valid === 1'b1) receive_beat();
      if (mc_in_valid && mc_in_ready === 1'b1) begin
        if (!previous_ready) first_cycle_transfers++;
        take_beat();
        transfer = 1;
      end
      if (rs_valid && rs_ready === 1'b1) take_stats();
      if (mc_out_credit) begin
        if (!previous_ready) first_cycle_credits++;
        count_pulse(transfer);
      end
      reset_flushed = 0;
    end else if (!reset_flushed) begin
      flush_for_reset();
      reset_flushed = 1;
    end
    if (in_flight == 0) dirty = 0;
    previous_ready = ready;
    previous_transfer = transfer;
    previous_out_valid = ready && mc_out_valid === 1'b1;
    consume();
    decide_mc();
    decide_rs();
    decide_credit();
    if (ready) count_credit();
  endfunction

  // Sampling stays in a block without delays, so that it sees the values
  // before the edge in every simulator. Drives follow after the input delay.
  always @(posedge clk) core_step();

  always @(posedge clk) begin
    #(mc_drive_delay);
    mc_in_valid = offer_valid;
    if (offer_valid) begin
      mc_in_data = offer_data;
      mc_in_tag = 8'(rows[mc_row].tag);
      mc_in_head = 7'(rows[mc_row].head);
      mc_in_sink = rows[mc_row].sink;
      mc_in_release = rows[mc_row].last_use;
      mc_in_last = mc_beat == rows[mc_row].beats - 1;
    end
    mc_out_credit = next_credit;
    #(rs_drive_delay - mc_drive_delay);
    rs_valid = rs_offer_valid;
    if (rs_offer_valid) begin
      rs_data = rs_offer_data;
      rs_tag = rs_offer_tag;
    end
  end

  // APB master

  bit apb_busy = 0;
  realtime apb_drive_point = -1;
  longint apb_accesses = 0;

  typedef struct {
    logic [31:0] rdata;
    bit slverr;
    bit abandoned;
    realtime setup_time;
    realtime done_time;
  } apb_result_t;

  // One transfer. The master abandons it when apb_rst_n falls, and starts
  // in the first cycle after apb_rst_n rises.
  task automatic apb_transfer(random_stream source, input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output apb_result_t result);
    int waited;
    while (apb_busy) @(posedge apb_clk);
    apb_busy = 1;
    result.rdata = 0;
    result.slverr = 0;
    result.abandoned = 0;
    result.setup_time = 0;
    result.done_time = 0;
    if (apb_rst_n !== 1'b1) begin
      wait (apb_rst_n === 1'b1);
    end else if ($realtime != apb_drive_point) begin
      @(posedge apb_clk);
      #(apb_drive_delay);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 32'(source.next());
    @(posedge apb_clk or negedge apb_rst_n);
    if (apb_rst_n !== 1'b1) begin
      result.abandoned = 1;
    end else begin
      result.setup_time = $realtime;
      #(apb_drive_delay);
      if (apb_rst_n !== 1'b1) begin
        result.abandoned = 1;
      end else begin
        apb_penable = 1;
        waited = 0;
        forever begin
          logic ready;

          // outputs are stable between edges, so they are read mid-cycle
          @(negedge apb_clk or negedge apb_rst_n);
          if (apb_rst_n !== 1'b1) begin
            result.abandoned = 1;
            break;
          end
          ready = apb_pready === 1'b1;
          result.rdata = apb_prdata;
          result.slverr = apb_pslverr === 1'b1;
          @(posedge apb_clk or negedge apb_rst_n);
          if (apb_rst_n !== 1'b1) begin
            result.abandoned = 1;
            break;
          end
          if (ready) begin
            result.done_time = $realtime;
            break;
          end
          waited++;
          if (waited > 100) begin
            fail($sformatf("APB access to %h never completed", address));
            result.abandoned = 1;
            break;
          end
        end
      end
    end
    if (result.abandoned) begin
      result.done_time = $realtime;
      apb_psel = 0;
      apb_penable = 0;
    end else begin
      #(apb_drive_delay);
      apb_psel = 0;
      apb_penable = 0;
      apb_drive_point = $realtime;
    end
    apb_accesses++;
    check_apb_response(write, address, result);
    apb_busy = 0;
  endtask

  function automatic void check_apb_response(bit write, logic [11:0] address, apb_result_t result);
    logic [11:0] word;
    int seen;
    if (result.abandoned) return;
    word = {address[11:2], 2'b00};
    seen = ready_over(result.setup_time - 4 * APB_PERIOD, result.done_time);
    if (word == 12'h000 && !write) begin
      int overflow;
      if (result.slverr) fail("STATUS read answered with apb_pslverr");
      if (result.rdata[31:2] !== 30'd0) fail($sformatf("STATUS read %h has bits above bit 1", result.rdata));
      if (seen >= 0 && result.rdata[0] != seen[0])
        fail($sformatf("STATUS bit 0 is %b while core_ready was %0d over the access", result.rdata[0], seen));

      // bit 1 is 0 in every run until the bench drops a pulse
      overflow = overflow_seen(result.setup_time);
      if (overflow >= 0) begin
        status_overflow_judged++;
        if (result.rdata[1] !== overflow[0])
          fail($sformatf("STATUS bit 1 is %b, expected %0d, after %0d dropped credit pulses", result.rdata[1],
                         overflow, credit_drops));
      end
      status_setup.push_back(result.setup_time);
      status_value.push_back(result.rdata);
    end else if (word >= 12'h400 && word <= 12'h7FC) begin
      if (seen == 1 && result.slverr)
        fail($sformatf("sink store access %h answered with apb_pslverr while the core domain was ready", address));
      if (ready_over(result.done_time - 4 * APB_PERIOD, result.done_time) == 0 && !result.slverr)
        fail($sformatf("sink store access %h completed without apb_pslverr while the core domain was in reset",
                       address));
      if (result.slverr && result.rdata != 0)
        fail($sformatf("apb_prdata %h with apb_pslverr", result.rdata));
    end else begin
      if (!result.slverr) fail($sformatf("%s of unmapped address %h completed without apb_pslverr",
                                         write ? "write" : "read", address));
      if (result.rdata != 0) fail($sformatf("apb_prdata %h for unmapped address %h", result.rdata, address));
    end
  endfunction

  // bits [1:0] of the address are ignored, so the bench sets them at random
  function automatic logic [11:0] sink_address(random_stream source, int head, bit partial);
    return 12'h400 + 12'(8 * head) + (partial ? 12'h4 : 12'h0) + 12'(source.range(0, 3));
  endfunction

  task automatic apb_status(random_stream source, output logic [31:0] value);
    apb_result_t result;
    apb_transfer(source, 0, 12'(source.range(0, 3)), 0, result);
    value = result.rdata;
  endtask

  function automatic void record_sink_access(int head, bit write, bit partial, logic [31:0] value,
                                             apb_result_t result);
    access_kind_t kind;
    realtime done;
    done = result.done_time;

    // an access that straddles a core reset belongs to neither side
    if (last_ready_fall_time >= 0 && result.setup_time < last_ready_fall_time && done > last_ready_fall_time)
      return;
    if (result.abandoned || result.slverr) begin
      if (!write) return;
      kind = partial ? ACCESS_MAYBE_WRITE_G : ACCESS_MAYBE_WRITE_S;
      if (result.abandoned) begin
        done = done + 4 * APB_PERIOD;
        if (result.setup_time == 0) result.setup_time = result.done_time;
      end
    end else if (write) begin
      kind = partial ? ACCESS_WRITE_G : ACCESS_WRITE_S;
    end else begin
      kind = partial ? ACCESS_READ_G : ACCESS_READ_S;
    end
    head_model[head].add_access(kind, value, result.setup_time, done);
  endfunction

  task automatic sink_write(random_stream source, int head, bit partial, logic [31:0] value,
                            output apb_result_t result);
    apb_transfer(source, 1, sink_address(source, head, partial), value, result);
    record_sink_access(head, 1, partial, value, result);
  endtask

  task automatic sink_read(random_stream source, int head, bit partial, output apb_result_t result);
    apb_transfer(source, 0, sink_address(source, head, partial), 0, result);
    record_sink_access(head, 0, partial, result.rdata, result);
  endtask

  function automatic logic [31:0] new_logit(random_stream source);
    return random_fp32(source, 125, 131, 30);
  endfunction

  function automatic logic [31:0] new_partial(random_stream source);
    return random_fp32(source, 110, 130, 50);
  endfunction

  task automatic wait_status_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_status(test_random, value);
      polls++;
      if (polls > 400) begin
        fail("STATUS never showed the core domain ready");
        break;
      end
    end while (value[0] !== 1'b1);
  endtask

  // Software writes s and g of the heads it uses, then lets flagged rows go
  task automatic software_restore(bit logits);
    apb_result_t result;
    wait_status_ready();
    foreach (heads_used[k]) begin
      if (logits) sink_write(test_random, heads_used[k], 0, new_logit(test_random), result);
      sink_write(test_random, heads_used[k], 1, new_partial(test_random), result);
    end
    sink_restored = 1;
  endtask

  int sink_accesses_checked = 0;
  int sink_widest_orders = 0;

  function automatic void solve_heads();
    string message;
    for (int h = 0; h < 128; h++) begin
      if (head_model[h].busy()) begin
        sink_accesses_checked += head_model[h].accesses.size();
        if (!head_model[h].check_orders(SINK_MARGIN_CYCLES * period_ns, message)) fail(message);
        if (head_model[h].widest > sink_widest_orders) sink_widest_orders = head_model[h].widest;
        head_model[h].clear();
      end
    end
  endfunction

  // Run control. The test sequence moves at falling edges of clk, after the
  // core step of the rising edge, so that a setting it changes takes effect
  // at the same edge in every simulator.

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_accepted(int row);
    while (mc_row < row || (mc_row == row && mc_beat == 0 && row < rows.size())) @(negedge clk);
  endtask

  // every row taken and returned
  task automatic wait_idle(int limit);
    longint start;
    start = cycle;
    while (!(mc_row >= rows.size() && expected.size() == 0)) begin
      @(negedge clk);
      if (cycle - last_out_cycle > limit && cycle - start > limit) begin
        fail($sformatf("no dS beat for %0d cycles with %0d beats in flight and row %0d of %0d next",
                       limit, expected.size(), mc_row, rows.size()));
        finish_run();
      end
    end
  endtask

  // Reset edges keep 0.1 ns clear of both clocks' edges, where the order of
  // an asynchronous edge and the clock is not defined
  task automatic clear_of_clock_edges();
    realtime clk_phase;
    realtime apb_phase;
    forever begin
      clk_phase = $realtime - monitor.clk_edge_time;
      apb_phase = $realtime - monitor.apb_edge_time;
      if ((monitor.clk_edge_time < 0 || (clk_phase >= 0.1 && clk_phase <= period_ns - 0.1)) &&
          (monitor.apb_edge_time < 0 || (apb_phase >= 0.1 && apb_phase <= APB_PERIOD - 0.1)))
        break;
      #(0.05);
    end
  endtask

  task automatic set_core_reset(logic value);
    clear_of_clock_edges();
    rst_n = value;
  endtask

  task automatic set_apb_reset(logic value);
    clear_of_clock_edges();
    apb_rst_n = value;
  endtask

  task automatic start_engine(int depth);
    realtime apb_release;
    realtime core_release;
    rx_depth = depth;
    rx_owed = depth;

    // both resets fall after time 0, so that their asynchronous edge is seen
    #(1.0);
    set_core_reset(0);
    set_apb_reset(0);
    apb_release = reset_length + 5.0 + 0.01 * test_random.range(0, 2000);
    core_release = reset_length + 5.0 + 0.01 * test_random.range(0, 2000);
    fork
      begin
        #(apb_release);
        set_apb_reset(1);
      end
      begin
        #(core_release);
        set_core_reset(1);
      end
    join
    wait (core_ready === 1'b1);
  endtask

  function automatic void use_head(int head);
    if (!(head inside {heads_used})) heads_used.push_back(head);
  endfunction

  task automatic readback_heads();
    apb_result_t result;
    wait_cycles(SINK_MARGIN_CYCLES + 20);
    foreach (heads_used[k]) begin
      sink_read(test_random, heads_used[k], 0, result);
      sink_read(test_random, heads_used[k], 1, result);
    end
  endtask

  task automatic finish_run();
    solve_heads();
    if (expected.size() != 0) fail($sformatf("%0d dS beats never returned", expected.size()));
    if (core_resets == 0 && (beats_out != beats_in || rows_out != rows.size()))
      fail($sformatf("%0d beats and %0d rows returned of %0d beats and %0d rows taken", beats_out, rows_out, beats_in,
                     rows.size()));
    $display("%s: %0d rows, %0d beats in, %0d out, %0d sink updates, %0d statistics, %0d core resets",
             test_name, rows.size(), beats_in, beats_out, sink_updates, stats_taken, core_resets);
    $display("%s: latency checked on %0d beats, longest %0d cycles; %0d APB accesses, longest %0d apb_clk cycles",
             test_name, latency_checked, latency_max, apb_accesses, monitor.longest_apb_access);
    $display("%s: %0d sink store accesses checked against the update order, at most %0d orders open at once",
             test_name, sink_accesses_checked, sink_widest_orders);
    $display("%s: %0d STATUS reads, bit 1 judged on %0d; credit pulses dropped: %0d", test_name, status_setup.size(),
             status_overflow_judged, credit_drops);
    $display("%s: dS digest %016h", test_name, ds_digest);
    $display("FIGURE cycles %0d", cycle);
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
    limit = 60000.0;
    if ($value$plusargs("limit_ns=%f", limit)) ;
    #(limit);
    fail($sformatf("watchdog: run not finished after %0t", $time));
    finish_run();
  end

  // Sink terms whose FP32 product e * D is an exact rounding tie, first with
  // an even and then with an odd truncated significand, with and without a
  // carry out of the significand. Then a zero e or D against a large other
  // factor, and an infinite e or D, or one of 2^126, against a finite other
  // factor. Fields: s, L, D, g before and g after, from model/abe_model.py.
  localparam logic [159:0] SINK_CASES [19] = '{
    {32'h39800000, 32'h00000000, 32'h3FC00000, 32'h00000000, 32'hBFC0085C},
    {32'h38F98000, 32'h00000000, 32'hBFC00000, 32'h80000000, 32'h3FC00412},
    {32'h404001F3, 32'h40400000, 32'h41400000, 32'h00000000, 32'hC1400412},
    {32'hC0244040, 32'h00000000, 32'h3FC00000, 32'h00000000, 32'hBE81A834},
    {32'h3EDDFE00, 32'h40400000, 32'hBE400000, 32'h00000000, 32'h3D01A834},
    {32'h39BB0000, 32'h00000000, 32'h3FC00000, 32'h00000000, 32'hBFC00C38},
    {32'h404005D8, 32'h40400000, 32'hBE400000, 32'h80000000, 32'h3E400C38},
    {32'hC0224DC0, 32'h00000000, 32'h41400000, 32'h00000000, 32'hC0046BB4},
    {32'h40A00000, 32'h00000000, 32'h80000000, 32'h80000000, 32'h00000000},
    {32'h40A00000, 32'h00000000, 32'h00000000, 32'h80000000, 32'h80000000},
    {32'h42C80000, 32'h40000000, 32'h00000001, 32'h00000000, 32'h00000000},
    {32'hFF800000, 32'h00000000, 32'h71800000, 32'h00000000, 32'h00000000},
    {32'hC3480000, 32'h00000000, 32'hF1800000, 32'h80000000, 32'h00000000},
    {32'h00000000, 32'h3F800000, 32'h7F800000, 32'h00000000, 32'hFF800000},
    {32'hC0400000, 32'h00000000, 32'h7E800000, 32'h00000000, 32'hFD000000},
    {32'hFF800000, 32'h00000000, 32'hFF800000, 32'h00000000, 32'h7FC00000},
    {32'h43000000, 32'h00000000, 32'h3E000000, 32'h80000000, 32'hFF800000},
    {32'h42FC0000, 32'h00000000, 32'h3E000000, 32'h00000000, 32'hFD000000},
    {32'h43000000, 32'h00000000, 32'h3E000000, 32'h7F800000, 32'h7FC00000}
  };

  // Self test of the reference against typed cases

  task automatic check_reference();
    if (exp2(32'h3F000000) !== 32'h3FB504F3) fail("reference exp2(0.5)");
    if (exp2(32'h3C000000) !== 32'h3F80B269) fail("reference exp2(2^-7)");
    if (exp2(32'hC2FC0000) !== 32'h00800000) fail("reference exp2(-126)");
    if (exp2(32'hC2FD0000) !== 32'h00000000) fail("reference exp2(-126.5)");
    if (exp2(32'h42FE0000) !== 32'h7F000000) fail("reference exp2(127)");
    if (fp_sub(32'h80000001, 32'h00000000) !== 32'h80000000) fail("reference flush of -denormal");
    if (fp_sub(32'h3F800000, 32'h3F800000) !== 32'h00000000) fail("reference 1 - 1");
    if (lane(32'hFF800000, 0, 32'hC0400000, 0) !== 16'h8000) fail("reference masked key");
    if (lane(32'h3F800000, 32'h3F800000, 32'h3F808000, 0) !== 16'h3F80) fail("reference tie to even");
    if (lane(0, 0, 32'h3F818000, 0) !== 16'h3F82) fail("reference tie upward");
    if (lane(32'h42FE0000, 0, 32'h40800000, 0) !== 16'h7F80) fail("reference BF16 overflow");
    if (lane(32'hFF800000, 0, 32'h7F800000, 0) !== 16'h7FC0) fail("reference 0 x inf");
    if (sink_update(32'h3F800000, 32'h40400000, 32'h3F800000, 32'hBE800000) !== 32'hBF000000)
      fail("reference sink update");
    foreach (SINK_CASES[k])
      if (sink_update(SINK_CASES[k][159:128], SINK_CASES[k][127:96], SINK_CASES[k][95:64], SINK_CASES[k][63:32]) !==
          SINK_CASES[k][31:0])
        fail($sformatf("reference sink case %0d", k));
  endtask

  // Tests

  bit background_stop = 0;
  bit background_hold = 0;

  // Reads and status polls at random times, as software would issue them
  task automatic apb_background();
    apb_result_t result;
    logic [31:0] value;
    int choice;
    while (!background_stop) begin
      repeat (apb_random.range(8, 40)) @(posedge apb_clk);

      // The test sequence may start an access at a rising edge. Starting
      // here at the falling edge leaves the bus to it in every simulator.
      @(negedge apb_clk);
      if (background_stop) break;
      if (background_hold) continue;
      choice = apb_random.range(0, 5);
      if (choice == 0) begin
        apb_status(apb_random, value);
      end else if (choice == 1) begin
        apb_transfer(apb_random, 0, 12'(apb_random.range(12'h800, 12'hFFF)), 0, result);
      end else if (sink_restored && heads_used.size() > 0) begin
        sink_read(apb_random, heads_used[apb_random.range(0, heads_used.size() - 1)], choice < 4, result);
      end
    end
  endtask

  function automatic int new_head();
    int head;
    do head = test_random.range(1, 126); while (head inside {heads_used});
    use_head(head);
    return head;
  endfunction

  function automatic int throughput_figure(int first, int last);
    longint span;
    span = beat_out_cycle[last] - beat_out_cycle[first];
    if (span < 1000) fail($sformatf("throughput window of %0d cycles is shorter than 1000", span));
    return int'((64'd16 * 1000 * (last - first)) / (span * LANES));
  endfunction

  // Sustained 64-key rows, the next block's statistics loading during the stream
  task automatic test_workload();
    int head[3];
    int figure;
    masked_percent = 3;
    for (int b = 0; b < 3; b++) head[b] = new_head();
    add_block(0, 128, 2, head[0], 1, 4, 0);
    add_block(1, 128, 2, head[1], 1, 4, 2);
    add_block(0, 128, 2, head[2], 1, 4, 4);
    mc_pause = 1;
    start_engine(1023);
    software_restore(1);
    while (stats_taken < 64) @(negedge clk);
    wait_cycles(30);
    mc_pause = 0;
    fork
      apb_background();
    join_none
    wait_idle(3000);
    background_stop = 1;
    figure = throughput_figure(256, int'(beats_out) - 32);
    $display("FIGURE ds_per_kcycle_over_lanes %0d", figure);
    if (figure < 8000) fail($sformatf("throughput %0d dS per kilocycle over lanes, below 8000", figure));
    if (latency_checked < beats_out * 9 / 10)
      fail($sformatf("latency checked on only %0d of %0d beats", latency_checked, beats_out));
    readback_heads();
  endtask

  // Credit withdrawn at random cycles
  task automatic test_credit();
    int heads[$];
    int depth;
    int choice;
    masked_percent = 3;
    special_percent = seed % 2 == 0 ? 2 : 0;
    tie_percent = seed % 2 == 0 ? 0 : 10;
    edge_percent = seed % 2 == 0 ? 0 : 10;
    repeat (4) heads.push_back(new_head());
    case (seed % 3)
      0: depth = 8;
      1: depth = 200;
      default: depth = 1023;
    endcase
    add_random_rows(650, 1, 35, 20, 5, heads);
    mc_gap_mode = seed % 2 == 0 ? 2 : 0;
    mc_gap_percent = seed % 2 == 0 ? 10 : 0;
    start_engine(depth);
    software_restore(1);
    fork
      apb_background();
    join_none

    // a full engine fed one credit at a time, so that a stall begins after
    // each beat in turn: first beats, last beats and release rows
    credit_enable = 0;
    wait_engine_full();
    credit_enable = 1;
    credit_mode = 2;
    consume_mode = 0;
    for (int k = 0; k < 6; k++) begin
      credit_percent = 10 + 15 * k;
      wait_cycles(150);
    end

    while (mc_row < rows.size()) begin
      choice = test_random.range(0, 99);
      if (choice < 25) begin
        credit_enable = 1;
        credit_mode = 0;
        consume_mode = 0;
        wait_cycles(test_random.range(50, 300));
      end else if (choice < 45) begin
        credit_enable = 0;
        wait_cycles(test_random.range(1, 40));
      end else if (choice < 60) begin
        credit_enable = 0;
        wait_cycles(test_random.range(500, 900));
      end else if (choice < 82) begin
        credit_enable = 1;
        credit_mode = 2;
        credit_percent = test_random.range(20, 90);
        consume_mode = 2;
        consume_percent = test_random.range(30, 100);
        wait_cycles(test_random.range(100, 400));
      end else begin
        credit_enable = 1;
        credit_mode = test_random.range(0, 1) ? 1 : 3;
        consume_mode = 0;
        wait_cycles(test_random.range(50, 200));
      end
    end
    credit_enable = 1;
    credit_mode = 0;
    consume_mode = 0;
    wait_idle(4000);
    background_stop = 1;
    readback_heads();
    report_credit();
  endtask

  // One line of figures. The staging's own figures need the staging probe,
  // which only an RTL build has.
  function automatic string probe_figure(longint value);
    return staging_probed ? $sformatf("%0d", value) : "n/a";
  endfunction

  function automatic void report_credit();
    string line;
    line = $sformatf("CREDIT beats_in %0d beats_out %0d rows %0d rows_out %0d", beats_in, beats_out, rows.size(),
                     rows_out);
    line = {line, $sformatf(" withdrawals %0d withheld_cycles %0d longest_withdrawal %0d", withdrawals,
                            withheld_cycles, longest_withdrawal)};
    line = {line, $sformatf(" starved_cycles %0d deepest_backlog %0d", starved_cycles, deepest_backlog)};
    line = {line, $sformatf(" stall_episodes %s stall_cycles %s", probe_figure(staging_stall_episodes),
                            probe_figure(staging_stall_cycles))};
    line = {line, $sformatf(" deepest_occupancy %s threshold_cycles %s reserve_cycles %s",
                            probe_figure(staging_deepest), probe_figure(staging_threshold_cycles),
                            probe_figure(staging_reserve_cycles))};
    $display("%s", line);
    if (!staging_probed)
      $display("credit: stall and staging figures not available, because no probe is bound into the staging");

    // the run must have filled the engine and held it at the stall
    if (deepest_backlog < 640) fail($sformatf("the engine held at most %0d beats, never full", deepest_backlog));
    if (staging_probed && (staging_stall_episodes == 0 || staging_deepest != 512))
      fail($sformatf("%0d stall episodes and a deepest staging occupancy of %0d, not the full 512",
                     staging_stall_episodes, staging_deepest));
  endfunction

  // The staging filled exactly, then drained with one-cycle credit gaps
  task automatic test_fill();
    int head[3];
    longint last_taken;
    longint held;
    longint taken;
    for (int b = 0; b < 3; b++) head[b] = new_head();
    add_block(0, 128, 2, head[0], 1, 4, 0);
    add_block(1, 128, 2, head[1], 1, 4, 2);
    add_block(0, 128, 1, head[2], 1, 4, 4);
    mc_pause = 1;
    consume_mode = 1;
    start_engine(1023);
    software_restore(1);

    // the whole receive depth granted before any beat
    while (rx_owed > 0) @(negedge clk);
    mc_pause = 0;
    last_taken = cycle;
    taken = beats_in;
    while (cycle - last_taken < 300) begin
      @(negedge clk);
      if (beats_in != taken) begin
        taken = beats_in;
        last_taken = cycle;
      end
    end
    held = beats_in - beats_out;
    $display("fill: %0d beats sent on 1023 credits, %0d held with no credit", beats_out, held);
    if (beats_out != 1023) fail($sformatf("%0d dS beats sent on 1023 credits", beats_out));
    if (held < 640 || held > 664)
      fail($sformatf("the engine held %0d beats with no credit, outside 640 to 664", held));

    // the stall raised and released on consecutive cycles
    consume_mode = 0;
    credit_mode = 1;
    wait_cycles(600);
    credit_mode = 3;
    wait_cycles(300);
    credit_mode = 2;
    credit_percent = 50;
    wait_cycles(400);
    credit_mode = 0;
    wait_idle(3000);
    readback_heads();
  endtask

  // Wait until the engine holds a number of beats or takes no more
  task automatic wait_backlog(int target);
    longint last_taken;
    longint taken;
    last_taken = cycle;
    taken = beats_in;
    while (in_flight < target && cycle - last_taken < 100 && mc_row < rows.size()) begin
      @(negedge clk);
      if (beats_in != taken) begin
        taken = beats_in;
        last_taken = cycle;
      end
    end
  endtask

  task automatic wait_engine_full();
    wait_backlog(100000);
  endtask

  // Drain a backlog with gaps on mc_in, checking that returns run at full rate
  task automatic drain_with_gaps(int mode, int least, string name);
    longint start_cycle;
    longint start_out;
    int backlog;
    real rate;
    backlog = in_flight;
    mc_gap_mode = mode;
    mc_gap_percent = 50;
    start_cycle = cycle;
    start_out = beats_out;

    // the input brings at most a half or two thirds of a beat a cycle, so a
    // full-rate return drains the backlog within these many cycles
    while (in_flight > 40 && cycle - start_cycle < (mode == 1 ? 22 : 34) * backlog / 10 + 300) @(negedge clk);
    rate = real'(beats_out - start_out) / real'(cycle - start_cycle);
    if (mode == 1 || rate < 0.9)
      $display("gaps: %s drained %0d of %0d beats in %0d cycles, %0.3f beats per cycle", name,
               backlog - in_flight, backlog, cycle - start_cycle, rate);
    if (backlog < least) fail($sformatf("%s: only %0d beats held before the drain", name, backlog));
    if (in_flight > 40) fail($sformatf("%s: backlog of %0d beats still %0d after %0d cycles", name, backlog,
                                       in_flight, cycle - start_cycle));
    if (rate < (LANES == 2 ? 0.9 : 0.45)) fail($sformatf("%s: backlog drained at %0.3f beats per cycle", name, rate));
  endtask

  // Single-cycle gaps in mc_in after a stall. Whether the input and output
  // conflicts fall into step depends on the phase at which the drain starts,
  // so the random gaps are tried on many short backlogs.
  task automatic test_gaps();
    credit_enable = 0;
    start_engine(1023);
    for (int round = 0; round < 36; round++) begin
      add_random_rows(round < 4 ? 400 : 120, 1, 0, 60, 0, heads_used);
      credit_enable = 0;
      mc_gap_mode = 0;
      mc_gap_percent = 0;
      if (round < 4) wait_engine_full();
      else wait_backlog(test_random.range(100, 250));
      mc_pause = 1;
      credit_enable = 1;
      wait_cycles(round % 4);
      mc_pause = 0;
      if (round < 4) drain_with_gaps(1, 600, $sformatf("round %0d, one idle cycle after each beat", round));
      else drain_with_gaps(2, 100, $sformatf("round %0d, random single idle cycles", round));
    end
    mc_gap_mode = 0;
    wait_idle(3000);
    $display("gaps: 36 drains checked");
  endtask

  // Accesses to one head while its updates run
  task automatic race_head(int head, int count);
    apb_result_t result;
    for (int k = 0; k < count; k++) begin
      repeat (test_random.range(0, 6)) @(posedge apb_clk);
      case (k % 6)
        0, 2, 4: sink_read(test_random, head, 1, result);
        1: sink_write(test_random, head, 1, new_partial(test_random), result);
        3: sink_write(test_random, head, 0, new_logit(test_random), result);
        default: sink_read(test_random, head, 0, result);
      endcase
    end
  endtask

  task automatic wait_row_out(int row);
    while (first_incomplete_row <= row) @(negedge clk);
  endtask

  // One flagged row for each case, on a head of its own, and the partial
  // read back and compared exactly
  task automatic check_sink_cases(int pass);
    int heads[$];
    logic [31:0] s;
    logic [31:0] l;
    logic [31:0] d;
    logic [31:0] g;
    logic [31:0] after;
    apb_result_t result;
    foreach (SINK_CASES[k]) begin
      {s, l, d, g, after} = SINK_CASES[k];
      heads.push_back(new_head());
      sink_write(test_random, heads[k], 0, s, result);
      sink_write(test_random, heads[k], 1, g, result);
    end

    foreach (SINK_CASES[k]) begin
      {s, l, d, g, after} = SINK_CASES[k];
      add_row(200 + k, heads[k], 1, 1, 4, pass);
      generations[rows[rows.size() - 1].generation].l = l;
      generations[rows[rows.size() - 1].generation].d = d;
    end
    wait_row_out(rows.size() - 1);
    wait_cycles(SINK_MARGIN_CYCLES + 8);

    foreach (SINK_CASES[k]) begin
      {s, l, d, g, after} = SINK_CASES[k];
      sink_read(test_random, heads[k], 1, result);
      if (result.slverr || result.rdata !== after)
        fail($sformatf("sink case %0d (s %h, L %h, D %h, g %h): partial %h, expected %h", k, s, l, d, g,
                       result.rdata, after));
    end
  endtask

  // Sink updates every four cycles and APB accesses that meet them
  task automatic test_sink();
    int head[7];
    int first;
    apb_result_t result;
    for (int k = 0; k < 7; k++) head[k] = new_head();
    use_head(0);
    use_head(127);
    masked_percent = 2;

    // one head every four cycles
    add_block(0, 128, 1, head[0], 1, 4, 0);
    mc_pause = 1;
    start_engine(1023);
    software_restore(1);
    mc_pause = 0;
    race_head(head[0], 14);
    wait_row_out(127);

    // the head changes every row
    for (int r = 0; r < 64; r++) add_row(128 + r, head[1 + r % 6], 1, 1, 4, 1);
    for (int k = 0; k < 10; k++) race_head(head[1 + test_random.range(0, 5)], 2);
    wait_row_out(191);

    // s rewritten between two flagged rows of one head
    for (int variant = 0; variant < 4; variant++) begin
      int h;
      h = head[1 + variant % 2];
      first = rows.size();
      add_row(10 + variant, h, 1, 1, 4, 2 + variant);
      wait_row_out(first);
      wait_cycles(SINK_MARGIN_CYCLES + 8);
      if (variant < 2) sink_write(test_random, h, 0, new_logit(test_random), result);
      else sink_write(test_random, h, 1, new_partial(test_random), result);
      add_row(20 + variant, h, 1, 1, 4, 2 + variant);
      add_row(30 + variant, head[3], 1, 1, 4, 2 + variant);
      wait_row_out(first + 2);
    end

    // the same with the write issued while the first row is in flight
    for (int variant = 0; variant < 4; variant++) begin
      int h;
      h = head[4 + variant % 2];
      first = rows.size();
      add_row(40 + variant, h, 1, 1, test_random.range(1, 4), 6 + variant);
      wait_accepted(first);
      wait_cycles(variant * 3);
      sink_write(test_random, h, variant % 2, variant % 2 ? new_partial(test_random) : new_logit(test_random), result);
      add_row(50 + variant, h, 1, 1, 4, 6 + variant);
      wait_row_out(first + 1);
    end

    // products on rounding ties and zero factors
    check_sink_cases(10);

    // register map: unmapped addresses and STATUS writes change nothing
    apb_transfer(test_random, 1, 12'h000, 32'hFFFF_FFFF, result);
    apb_transfer(test_random, 1, 12'h002, 32'h0000_0001, result);
    foreach (head[k]) begin
      apb_transfer(test_random, 1, 12'h800 | sink_address(test_random, head[k], k % 2), 32'h1234_5678, result);
      apb_transfer(test_random, 0, 12'hC00 | sink_address(test_random, head[k], k % 2), 0, result);
      apb_transfer(test_random, 1, 12'(8 * head[k] + 4 * (k % 2)), 32'h4321_8765, result);
      apb_transfer(test_random, 0, 12'(8 * head[k] + 4 * (k % 2)) | 12'h004, 0, result);
    end
    apb_transfer(test_random, 0, 12'hFFC, 0, result);
    apb_transfer(test_random, 0, 12'h3FC, 0, result);
    wait_idle(3000);
    readback_heads();
  endtask

  // An rs_ write to an entry still in use waits and fills the holding buffer
  task automatic test_rs_block();
    longint blocked_cycle;
    longint returned;
    int first;
    credit_enable = 0;
    for (int r = 0; r < 150; r++) add_row(r, test_random.range(0, 127), 0, 1, 4, r);
    add_row(200, 5, 0, 1, 4, 150);
    add_row(200, 6, 0, 1, 4, 151);
    add_row(201, 7, 0, 1, 4, 152);
    for (int r = 0; r < 8; r++) add_row(202 + r, 8, 0, 1, 4, 153 + r);
    start_engine(1023);

    // the release row sits behind 600 beats, so the new statistics for its
    // tag wait, and the next entry fills the holding buffer
    while (generation_accept_cycle[rows[151].generation] < 0 && cycle < 5000) @(negedge clk);
    if (generation_accept_cycle[rows[151].generation] < 0) fail("statistics for the released tag never taken");
    blocked_cycle = cycle;

    // one entry held, so rs_ready stays high for the next
    while (generation_accept_cycle[rows[152].generation] < 0 && cycle - blocked_cycle < 20) begin
      @(negedge clk);
      if (generation_accept_cycle[rows[152].generation] < 0 && rs_ready !== 1'b1)
        fail("rs_ready low with one holding entry free");
    end
    if (generation_accept_cycle[rows[152].generation] < 0)
      fail("second statistics entry not taken behind a waiting one");
    if (beats_out != 0) fail("beats returned with no credit");
    if (beats_in < 604) fail($sformatf("only %0d beats taken before the release row", beats_in));
    repeat (300) begin
      @(negedge clk);
      if (rs_ready !== 1'b0)
        fail("rs_ready high with both holding entries waiting for a released entry");
    end
    credit_enable = 1;
    wait_idle(3000);

    // rows at the head of the input buffer wait for statistics
    rs_pause = 1;
    returned = beats_out;
    for (int r = 0; r < 24; r++) add_short_row(r, 7, 200 + r);
    wait_cycles(300);
    if (beats_out != returned) fail("beats returned before their statistics arrived");
    rs_pause = 0;
    wait_idle(3000);

    // the buffer holds 32 rows
    rs_pause = 1;
    first = rows.size();
    for (int r = 0; r < 40; r++) add_row(40 + r, test_random.range(0, 127), 0, 1, 1, 300 + r);
    wait_cycles(200);
    $display("rs_block: %0d one-beat rows taken while their statistics were held", mc_row - first);
    if (mc_row - first < 31 || mc_row - first > 33)
      fail($sformatf("%0d one-beat rows taken with no statistics, expected 32", mc_row - first));
    rs_pause = 0;
    wait_idle(3000);

    // The buffer holds 128 beats behind a row whose statistics are held.
    // Each round takes 129 beats, so the oldest beat of the full buffer sits
    // in every entry in turn, and a row ends at the beat left waiting on the
    // link where the oldest held beat does not.
    for (int round = 0; round < 128; round++) begin
      longint base;
      rs_pause = 1;
      base = beats_in;
      for (int r = 0; r < 26; r++)
        add_row((26 * round + r) % 256, test_random.range(0, 127), 0, 1, r < 25 ? 5 : 4, 400 + round);
      while (beats_in - base < 128) @(negedge clk);
      wait_cycles(8);
      if (beats_in - base != 128)
        fail($sformatf("%0d beats taken behind a row with no statistics, expected 128", beats_in - base));
      rs_pause = 0;
      wait_idle(3000);
    end
    $display("rs_block: the input buffer filled to 128 beats with its oldest beat in each of 128 entries");
  endtask

  // Sweep an assertion of one reset over an APB transfer
  int sweep_head;
  int flagged_heads[$];

  task automatic restore_after_core_reset();
    apb_result_t result;
    wait_status_ready();
    sink_read(test_random, sweep_head, 0, result);
    if (result.slverr) fail("sink store access right after STATUS showed ready answered with apb_pslverr");
    sink_write(test_random, sweep_head, 0, new_logit(test_random), result);
    foreach (flagged_heads[k]) sink_write(test_random, flagged_heads[k], 1, new_partial(test_random), result);
    sink_restored = 1;
  endtask

  task automatic core_reset_pulse(realtime delay);
    #(delay);
    set_core_reset(0);
    #(reset_length);
    set_core_reset(1);
  endtask

  task automatic apb_reset_pulse(realtime delay);
    #(delay);
    set_apb_reset(0);
    #(reset_length);
    set_apb_reset(1);
  endtask

  task automatic sweep_access(int step, output apb_result_t result);
    case (step % 4)
      0: sink_write(test_random, sweep_head, 0, new_logit(test_random), result);
      1: sink_read(test_random, sweep_head, 0, result);
      2: sink_write(test_random, flagged_heads[0], 1, new_partial(test_random), result);
      default: sink_read(test_random, flagged_heads[0], 1, result);
    endcase
  endtask

  // Rows for the next phase, so that every reset meets traffic
  longint beats_out_at_phase = 0;

  task automatic more_traffic(int count);
    add_random_rows(count, 8, 60, 15, 0, flagged_heads);
    while (beats_out < 40 + beats_out_at_phase) @(negedge clk);
  endtask

  task automatic test_resets();
    int steps;
    realtime delay;
    realtime apb_delay;
    realtime fall_before;
    apb_result_t result;
    logic [31:0] status;
    masked_percent = 3;
    special_percent = 1;
    repeat (2) flagged_heads.push_back(new_head());
    sweep_head = new_head();
    add_random_rows(200, 8, 60, 15, 0, flagged_heads);
    start_engine(seed % 2 == 0 ? 1023 : 24);
    software_restore(1);
    fork
      apb_background();
    join_none

    // core reset alone in mid-traffic
    while (beats_out < 150) @(negedge clk);
    core_reset_pulse(0.01 * test_random.range(0, 111));
    restore_after_core_reset();
    wait_cycles(200);

    // APB reset alone in mid-traffic, with a write in progress
    background_hold = 1;
    while (apb_busy) @(posedge apb_clk);
    fall_before = last_ready_fall_time;
    beats_out_at_phase = beats_out;
    more_traffic(60);
    delay = 0.1 * test_random.range(0, 500);
    fork
      sink_write(test_random, sweep_head, 0, new_logit(test_random), result);
      begin
        wait (apb_psel === 1'b1);
        #(delay);
        set_apb_reset(0);
      end
    join
    fork
      begin
        #(reset_length);
        set_apb_reset(1);
      end
      sink_read(test_random, sweep_head, 0, result);
    join
    if (result.slverr) fail("first access after the APB reset answered with apb_pslverr");
    sink_write(test_random, sweep_head, 0, new_logit(test_random), result);

    // apb_rst_n asserted in each cycle of a transfer
    steps = monitor.longest_apb_access + 2;
    for (int k = 0; k <= steps; k++) begin
      beats_out_at_phase = beats_out;
      more_traffic(30);
      delay = 0.01 * test_random.range(0, 999);
      fork
        sweep_access(k, result);
        begin
          wait (apb_psel === 1'b1);
          @(posedge apb_clk);
          repeat (k) @(posedge apb_clk);
          #(delay);
          set_apb_reset(0);
        end
      join
      fork
        begin
          #(reset_length);
          set_apb_reset(1);
        end
        sink_read(test_random, k % 4 < 2 ? sweep_head : flagged_heads[0], k % 4 < 2 ? 0 : 1, result);
      join
      if (result.slverr) fail("first access after the APB reset answered with apb_pslverr");
      if (k % 4 == 0) sink_write(test_random, sweep_head, 0, new_logit(test_random), result);
      if (k % 4 == 2) sink_write(test_random, flagged_heads[0], 1, new_partial(test_random), result);
    end
    if (last_ready_fall_time != fall_before) fail("core_ready fell during an APB reset alone");

    // rst_n asserted in each cycle of a transfer
    for (int k = 0; k <= steps; k++) begin
      beats_out_at_phase = beats_out;
      more_traffic(40);
      delay = 0.01 * test_random.range(0, 999);
      fork
        sweep_access(k, result);
        begin
          wait (apb_psel === 1'b1);
          @(posedge apb_clk);
          repeat (k) @(posedge apb_clk);
          core_reset_pulse(delay);
        end
      join
      wait (core_ready === 1'b1);
      restore_after_core_reset();
    end

    // both resets together
    beats_out_at_phase = beats_out;
    more_traffic(60);
    #(0.01 * test_random.range(0, 999));
    set_core_reset(0);
    set_apb_reset(0);
    delay = reset_length + 0.01 * test_random.range(0, 3000);
    apb_delay = reset_length + 0.01 * test_random.range(0, 3000);
    fork
      begin
        #(delay);
        set_core_reset(1);
      end
      begin
        #(apb_delay);
        set_apb_reset(1);
      end
      apb_status(test_random, status);
    join
    restore_after_core_reset();
    background_hold = 0;
    more_traffic(100);
    wait_idle(5000);
    background_stop = 1;
    $display("resets: %0d beats and %0d credit pulses taken in the first cycle after core_ready rose",
             first_cycle_transfers, first_cycle_credits);
    if (first_cycle_credits < core_resets + 1)
      fail($sformatf("credit pulse in the first cycle counted after %0d of %0d resets", first_cycle_credits,
                     core_resets + 1));
    if (first_cycle_transfers < core_resets + 1)
      fail($sformatf("beat taken in the first cycle after %0d of %0d resets", first_cycle_transfers,
                     core_resets + 1));
    readback_heads();
  endtask

  // Back-to-back beats, short flagged rows and special values
  task automatic test_short();
    int heads[$];
    int first;
    int first_out;
    longint span;
    longint checked;
    repeat (3) heads.push_back(new_head());
    mc_pause = 1;
    for (int r = 0; r < 32; r++) add_row(r, heads[0], 0, 1, 4, r);
    start_engine(1023);
    software_restore(1);
    while (stats_taken < 32) @(negedge clk);
    wait_cycles(30);
    mc_pause = 0;
    wait_idle(2000);
    if (latency_checked < 128) fail($sformatf("latency checked on %0d of 128 back-to-back beats", latency_checked));

    // short flagged rows, some closer than four cycles
    for (int r = 0; r < 60; r++) begin
      int head;
      bit flag;
      head = heads[test_random.range(0, 2)];
      flag = test_random.chance(70);
      add_row(64 + r, head, flag, 1, test_random.range(1, 3), 100 + r);
    end
    wait_idle(2000);

    // one-beat rows at full rate
    for (int r = 0; r < 100; r++) add_row(128 + r, test_random.range(0, 127), 0, 1, 1, 200 + r);
    wait_idle(2000);

    // unflagged rows of one to three beats, statistics loaded first, return
    // one beat every cycle
    mc_pause = 1;
    for (int r = 0; r < 96; r++) add_short_row(128 + r, 3, 300 + r);
    while (rs_position < rs_order.size()) @(negedge clk);
    wait_cycles(30);
    first_out = int'(beats_out);
    mc_pause = 0;
    wait_idle(2000);
    span = beat_out_cycle[beats_out - 1] - beat_out_cycle[first_out];
    $display("short: %0d beats of short rows returned over %0d cycles", beats_out - first_out, span + 1);
    if (span + 1 != beats_out - first_out)
      fail($sformatf("%0d beats of short rows with their statistics loaded took %0d cycles", beats_out - first_out,
                     span + 1));

    // special values in S, dP, L and D
    special_percent = 12;
    masked_percent = 10;
    add_random_rows(80, 1, 30, 50, 10, heads);
    wait_idle(2000);

    // rounding ties in the subtractions and the BF16 product
    special_percent = 0;
    masked_percent = 2;
    tie_percent = 60;
    add_random_rows(60, 1, 40, 20, 0, heads);
    wait_idle(2000);
    tie_percent = 0;

    // zero factors, flush, overflow and ties of dS in every column
    edge_percent = 100;
    add_random_rows(128, 1, 40, 20, 0, heads);
    wait_idle(2000);
    edge_percent = 0;

    // back-to-back again after idle, latency checked
    special_percent = 0;
    mc_pause = 1;
    first = rows.size();
    for (int r = 0; r < 16; r++) add_row(r, heads[1], r % 4 == 0, 1, 4, 400 + r);
    while (rs_position < rs_order.size()) @(negedge clk);
    wait_cycles(30);
    mc_pause = 0;
    checked = latency_checked;
    wait_idle(2000);
    if (latency_checked - checked < 64) fail($sformatf("latency checked on %0d of 64 beats", latency_checked - checked));
    $display("short: latency checked on %0d of the last 64 beats", latency_checked - checked);
    readback_heads();
  endtask

  // Credit overflow. The tests can run one after another in one simulation,
  // with a core reset between them.

  bit overflow_started = 0;
  bit status_polling = 0;

  task automatic overflow_start();
    mc_pause = 1;
    credit_enable = 1;
    credit_mode = 0;
    consume_mode = 0;
    if (!overflow_started) begin
      start_engine(1023);
      overflow_started = 1;
    end else begin
      wait_idle(3000);
      core_reset_pulse(0.01 * test_random.range(0, 111));
      wait (core_ready === 1'b1);
    end
    wait_status_ready();
  endtask

  // The receiver's whole depth granted, and the engine idle
  task automatic wait_full_count(string name);
    longint start;
    start = cycle;
    while ((rx_owed > 0 || in_flight > 0) && cycle - start < 3000) @(negedge clk);
    wait_cycles(8);
    if (in_flight != 0 || dut_credit_balance != CREDIT_MAX)
      fail($sformatf("%s: %0d credits held with %0d beats in flight, not a full count on an idle engine", name,
                     dut_credit_balance, in_flight));
  endtask

  // A STATUS read ends its setup phase at every second apb_clk edge
  task automatic poll_status();
    apb_result_t result;
    while (status_polling) apb_transfer(status_random, 0, 12'(status_random.range(0, 3)), 0, result);
  endtask

  function automatic void status_window(realtime from, realtime to, output int reads, output int set);
    reads = 0;
    set = 0;
    foreach (status_setup[k])
      if (status_setup[k] > from && status_setup[k] <= to) begin
        reads++;
        if (status_value[k][1] === 1'b1) set++;
      end
  endfunction

  // Pulses beyond the full count on consecutive edges, with STATUS polled
  // across the drops
  task automatic drop_pulses(string name, int pulses);
    longint drops;
    longint probe_drops;
    realtime polled_from;
    realtime dropped_at;
    int was_set;
    int reads;
    int set;
    drops = credit_drops;
    probe_drops = staging_full_drops;
    was_set = overflow_level;
    polled_from = $realtime;
    status_polling = 1;
    fork
      poll_status();
      begin
        wait_cycles(60);
        forced_pulse_edge = cycle + 2;
        forced_pulse_last = cycle + 1 + pulses;
        wait_cycles(3 + pulses);
        #(6 * APB_PERIOD);
        status_polling = 0;
      end
    join
    if (credit_drops != drops + pulses) begin
      fail($sformatf("%s: the bench's count took %0d of %0d pulses beyond 1023", name, drops + pulses - credit_drops,
                     pulses));
      return;
    end
    dropped_at = drop_times[drops];
    $display("%s: pulses dropped from %0.3f ns: %0d", name, dropped_at, pulses);

    status_window(polled_from, dropped_at + 2 * APB_PERIOD, reads, set);
    if (reads == 0 || set != (was_set == 1 ? reads : 0))
      fail($sformatf("%s: %0d of %0d STATUS reads up to the second apb_clk edge after the drop had bit 1 set",
                     name, set, reads));
    status_window(dropped_at + 3 * APB_PERIOD, dropped_at + 6 * APB_PERIOD, reads, set);
    if (reads == 0 || set != reads)
      fail($sformatf("%s: %0d of %0d STATUS reads from the fourth apb_clk edge after the drop had bit 1 set",
                     name, set, reads));
    if (staging_probed && staging_full_drops != probe_drops + pulses)
      fail($sformatf("%s: the staging saw %0d pulses at a count of 1023 with no beat, expected %0d", name,
                     staging_full_drops - probe_drops, pulses));
  endtask

  // With no credit returned, exactly the 1023 credits of a full count are
  // spent on a longer stream. The stream then drains with credit.
  task automatic spend_full_count(string name);
    longint sent_before;
    longint last_change;
    longint activity;
    consume_mode = 1;
    sent_before = beats_out;
    add_random_rows(330, 1, 0, 20, 5, heads_used);
    mc_pause = 0;
    last_change = cycle;
    activity = 0;
    while (cycle - last_change < 300) begin
      @(negedge clk);
      if (beats_in + beats_out != activity) begin
        activity = beats_in + beats_out;
        last_change = cycle;
      end
    end
    $display("%s: %0d beats sent on a full count with no credit returned, %0d held", name, beats_out - sent_before,
             in_flight);
    if (beats_out - sent_before != CREDIT_MAX)
      fail($sformatf("%s: %0d dS beats sent on a full count of 1023 credits", name, beats_out - sent_before));
    if (in_flight == 0) fail($sformatf("%s: the stream ended before the credits did", name));
    consume_mode = 0;
    wait_idle(3000);
  endtask

  // A one-beat row, taken once its L and D are in the store
  task automatic offer_lone_beat(output int row);
    int tag;
    mc_pause = 1;
    do tag = test_random.range(0, 255); while (open_generation[tag] >= 0);
    row = rows.size();
    add_row(tag, test_random.range(0, 127), 0, 1, 1, pass_counter);
    pass_counter++;
    while (generation_accept_cycle[rows[row].generation] < 0) @(negedge clk);
    wait_cycles(30);
    mc_pause = 0;
    wait_accepted(row);
  endtask

  // A pulse counted at the edge that spends a beat's credit, at a full count
  task automatic meet_pulse_and_beat(string name);
    int row;
    int latency;
    longint meetings;
    longint probe_drops;
    realtime polled_from;
    realtime met_at;
    int reads;
    int set;

    // a first lone beat gives the latency, and its credit comes back
    offer_lone_beat(row);
    wait_row_out(row);
    latency = last_out_latency;
    wait_full_count(name);

    // The second beat's credit is spent two edges before mc_out_valid
    // rises, and a pulse is counted one edge after it is sampled.
    meetings = staging_full_meetings;
    probe_drops = staging_full_drops;
    polled_from = $realtime;
    status_polling = 1;
    fork
      poll_status();
      begin
        offer_lone_beat(row);
        meeting_planned = 1;
        forced_pulse_edge = last_accept_cycle + latency - 3;
        forced_pulse_last = forced_pulse_edge;
        wait_row_out(row);
        #(6 * APB_PERIOD);
        status_polling = 0;
      end
    join
    meeting_planned = 0;
    met_at = forced_pulse_time + period_ns;
    $display("%s: credit pulse at edge %0d, lone beat in cycle %0d after a latency of %0d", name, forced_pulse_edge,
             last_out_valid_cycle, latency);

    // The case must have been reached, not only passed
    if (last_out_valid_cycle - 3 != forced_pulse_edge || !last_out_after_idle)
      fail($sformatf("%s: the pulse at edge %0d and the beat in cycle %0d%s were not counted at one edge", name,
                     forced_pulse_edge, last_out_valid_cycle, last_out_after_idle ? "" : " after another beat"));
    if (staging_probed && (staging_full_meetings != meetings + 1 || staging_full_drops != probe_drops))
      fail($sformatf("%s: the staging saw %0d pulses with a beat and %0d without at a count of 1023, expected 1 and 0",
                     name, staging_full_meetings - meetings, staging_full_drops - probe_drops));

    if (staging_probed)
      $display("%s: staging probe, pulses at a count of 1023: %0d with a beat, %0d without", name,
               staging_full_meetings - meetings, staging_full_drops - probe_drops);

    status_window(met_at + 3 * APB_PERIOD, met_at + 6 * APB_PERIOD, reads, set);
    if (reads == 0 || set != 0)
      fail($sformatf("%s: %0d of %0d STATUS reads after a pulse met a beat at 1023 had bit 1 set", name, set,
                     reads));
  endtask

  // The count saturates at 1023, and bit 1 stays set through later drops
  task automatic test_overflow();
    logic [31:0] status;
    overflow_start();
    wait_full_count("overflow");
    drop_pulses("overflow", 1);
    drop_pulses("overflow", 3);
    spend_full_count("overflow");
    apb_status(status_random, status);
    if (status[1] !== 1'b1) fail($sformatf("overflow: STATUS %h after the stream, bit 1 not kept", status));
  endtask

  // A pulse and a beat counted at one edge at 1023 are no overflow. A lone
  // pulse then shows that the count was still full.
  task automatic test_overflow_beat();
    overflow_start();
    wait_full_count("overflow_beat");
    meet_pulse_and_beat("overflow_beat");
    wait_full_count("overflow_beat");
    drop_pulses("overflow_beat", 1);
    spend_full_count("overflow_beat");
  endtask

  // Bit 1 is kept across an APB reset alone and cleared by a core reset,
  // alone or with the APB reset
  task automatic test_overflow_reset();
    apb_result_t result;
    realtime fall_before;
    realtime delay;
    realtime apb_delay;
    realtime polled_from;
    realtime cleared_at;
    int reads;
    int set;
    overflow_start();
    wait_full_count("overflow_reset");
    drop_pulses("overflow_reset", 1);

    // APB reset alone in mid-traffic, asserted in each cycle of a STATUS read
    fall_before = last_ready_fall_time;
    add_random_rows(300, 1, 0, 20, 5, heads_used);
    mc_pause = 0;
    for (int k = 0; k < 3; k++) begin
      delay = 0.01 * test_random.range(0, 999);
      fork
        apb_transfer(test_random, 0, 12'h000, 0, result);
        begin
          wait (apb_psel === 1'b1);
          repeat (k) @(posedge apb_clk);
          #(delay);
          set_apb_reset(0);
        end
      join
      fork
        begin
          #(reset_length);
          set_apb_reset(1);
        end
        apb_transfer(test_random, 0, 12'(test_random.range(0, 3)), 0, result);
      join
      if (result.abandoned || result.rdata[1:0] !== 2'b11)
        fail($sformatf("overflow_reset: STATUS %h in the first read after an APB reset alone, expected bits 1 and 0",
                       result.rdata));
    end
    if (last_ready_fall_time != fall_before) fail("overflow_reset: core_ready fell during an APB reset alone");

    // core reset alone in mid-traffic, STATUS polled across it
    polled_from = $realtime;
    status_polling = 1;
    fork
      poll_status();
      begin
        wait_cycles(test_random.range(20, 60));
        if (in_flight == 0) fail("overflow_reset: the core reset met no traffic");
        core_reset_pulse(0.01 * test_random.range(0, 111));
        wait (core_ready === 1'b1);
        #(6 * APB_PERIOD);
        status_polling = 0;
      end
    join
    cleared_at = overflow_change_time[overflow_change_time.size() - 1];
    if (overflow_change_value[overflow_change_value.size() - 1] != 0 || cleared_at < polled_from) begin
      fail("overflow_reset: the bench saw no core reset");
    end else begin
      status_window(polled_from, cleared_at + 2 * APB_PERIOD, reads, set);
      if (reads == 0 || set != reads)
        fail($sformatf("overflow_reset: %0d of %0d STATUS reads before the core reset cleared bit 1 had it set",
                       set, reads));
      status_window(cleared_at + 3 * APB_PERIOD, $realtime, reads, set);
      if (reads == 0 || set != 0)
        fail($sformatf("overflow_reset: %0d of %0d STATUS reads after the core reset had bit 1 set", set, reads));
    end
    wait_idle(5000);

    // set again, then both resets together in mid-traffic
    wait_full_count("overflow_reset");
    drop_pulses("overflow_reset", 1);
    add_random_rows(100, 1, 0, 20, 5, heads_used);
    mc_pause = 0;
    wait_cycles(test_random.range(20, 60));
    delay = reset_length + 0.01 * test_random.range(0, 3000);
    apb_delay = reset_length + 0.01 * test_random.range(0, 3000);
    #(0.01 * test_random.range(0, 111));
    set_core_reset(0);
    set_apb_reset(0);
    fork
      begin
        #(delay);
        set_core_reset(1);
      end
      begin
        #(apb_delay);
        set_apb_reset(1);
      end
    join
    wait (core_ready === 1'b1);
    apb_transfer(test_random, 0, 12'h000, 0, result);
    if (result.rdata[1] !== 1'b0)
      fail($sformatf("overflow_reset: STATUS %h after both resets, bit 1 not cleared", result.rdata));
    wait_idle(5000);
  endtask

  // Overflow tests alone or in a comma-separated list
  task automatic test_overflow_list(string list);
    int start;
    string name;
    start = 0;
    for (int k = 0; k <= list.len(); k++) begin
      if (k < list.len() && list.getc(k) != 8'h2C) continue;
      name = list.substr(start, k - 1);
      start = k + 1;
      case (name)
        "overflow": test_overflow();
        "overflow_beat": test_overflow_beat();
        "overflow_reset": test_overflow_reset();
        default: fail($sformatf("unknown test %s", name));
      endcase
    end
  endtask

  initial begin
    for (int t = 0; t < 256; t++) begin
      open_generation[t] = -1;
      last_release_row[t] = -1;
    end
    for (int h = 0; h < 128; h++) head_model[h] = new(h);
    #0;
    check_reference();
    $display("abe_engine_tb: test %s, seed %0d, clk %0.3f ns, LANES %0d", test_name, seed, period_ns, LANES);
    case (test_name)
      "workload": test_workload();
      "credit": test_credit();
      "fill": test_fill();
      "gaps": test_gaps();
      "sink": test_sink();
      "rs_block": test_rs_block();
      "resets": test_resets();
      "short": test_short();
      default: test_overflow_list(test_name);
    endcase
    finish_run();
  end

endmodule
