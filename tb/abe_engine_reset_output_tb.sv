`timescale 1ns/1ps

// Credit link output across core resets taken in full-rate traffic
module abe_engine_reset_output_tb;

  import abe_tb_pkg::*;
  import abe_ref_pkg::*;

  localparam int RESETS = 8;
  localparam int BEATS_PER_ROW = 4;
  localparam int STATS_AHEAD = 8;
  localparam realtime APB_PERIOD = 10.0;

  typedef struct {
    logic [7:0]  tag;
    logic [6:0]  head;
    logic [31:0] l;
    logic [31:0] d;
  } row_stats_t;

  typedef struct {
    logic [255:0] data;
    logic         last;
    int           row;
    int           position;
  } ds_beat_t;

  // Run settings
  int      seed = 1;
  real     period_ns = 1.000;
  realtime reset_length;
  random_stream stimulus;
  random_stream timing;

  // Engine ports
  logic          clk = 1'b0;
  logic          rst_n = 1'b1;
  logic          apb_clk = 1'b0;
  logic          apb_rst_n = 1'b1;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  logic          mc_in_valid = 1'b0;
  wire           mc_in_ready;
  logic [1023:0] mc_in_data = '0;
  logic [7:0]    mc_in_tag = '0;
  logic [6:0]    mc_in_head = '0;
  logic          mc_in_last = 1'b0;
  logic          mc_in_sink = 1'b0;
  logic          mc_in_release = 1'b0;
  wire           mc_out_valid;
  wire  [255:0]  mc_out_data;
  wire           mc_out_last;
  logic          mc_out_credit = 1'b1;
  logic          rs_valid = 1'b0;
  wire           rs_ready;
  logic [63:0]   rs_data = '0;
  logic [7:0]    rs_tag = '0;
  wire           core_ready;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [4:0]    scan_in = '0;
  wire  [4:0]    scan_out;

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

  // Clocks, the APB clock at a random phase
  initial begin
    realtime apb_phase;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.000;
    stimulus = new(seed, 41);
    timing = new(seed, 42);
    reset_length = 8 * period_ns > 4 * APB_PERIOD ? 8 * period_ns : 4 * APB_PERIOD;
    apb_phase = APB_PERIOD * timing.range(1, 99) / 100.0;
    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns - period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(apb_phase);
        forever begin
          #(APB_PERIOD / 2.0) apb_clk = 1'b1;
          #(APB_PERIOD / 2.0) apb_clk = 1'b0;
        end
      end
    join_none
  end

  // Violations
  int violations = 0;

  function automatic void violation(string message);
    violations++;
    if (violations <= 20) $error("engine reset-output: %s", message);
    if (violations == 20) $display("engine reset-output: further violations are counted only");
  endfunction

  function automatic logic [31:0] operand(int low_exponent, int high_exponent);
    return {stimulus.chance(50), 8'(stimulus.range(low_exponent, high_exponent)), 23'(stimulus.next())};
  endfunction

  // rst_n as each clk edge sees it, for the reset's position in messages.
  // The window opens at the first edge that sees rst_n low and closes when
  // core_ready rises.
  longint edge_count = 0;
  bit     window_open = 1'b0;
  longint fall_edge = -1;
  longint rise_edge = -1;

  always @(posedge clk) begin
    edge_count++;
    if (rst_n === 1'b0 && !window_open) begin
      window_open = 1'b1;
      fall_edge = edge_count;
      rise_edge = -1;
    end
    if (rst_n === 1'b1 && window_open && rise_edge < 0) rise_edge = edge_count;
  end

  function automatic string reset_position();
    if (!window_open) return "outside a core reset";
    if (rise_edge < 0) return $sformatf("edge k+%0d, rst_n seen low first at edge k = %0d", edge_count - fall_edge,
                                        fall_edge);
    return $sformatf("edge m+%0d, rst_n seen high again at edge m = %0d", edge_count - rise_edge, rise_edge);
  endfunction

  // Source of rows for the matrix core and the row-statistics link. Every
  // row is four beats and uses its L and D once. After a reset both start
  // again with new rows.
  row_stats_t rows[$];
  int         segment = 0;
  int         tag_base = 0;
  int         mc_row = 0;
  int         mc_beat = 0;
  int         rs_row = 0;
  bit         draining = 1'b0;
  bit         mc_offered = 1'b0;
  bit         rs_offered = 1'b0;
  logic       mc_ready_seen = 1'b0;
  logic       rs_ready_seen = 1'b0;

  function automatic void make_rows(int count);
    while (rows.size() < count) begin
      rows.push_back('{tag: 8'(tag_base + rows.size()), head: 7'(stimulus.next()), l: operand(126, 131),
                       d: operand(120, 128)});
    end
  endfunction

  function automatic void new_beat();
    make_rows(mc_row + 1);
    for (int c = 0; c < 16; c++) begin
      mc_in_data[32*c +: 32] = stimulus.chance(4) ? 32'hFF80_0000 : operand(118, 131);
      mc_in_data[512 + 32*c +: 32] = operand(118, 129);
    end
    mc_in_tag = rows[mc_row].tag;
    mc_in_head = rows[mc_row].head;
    mc_in_last = mc_beat == BEATS_PER_ROW - 1;
  endfunction

  function automatic void restart_source();
    segment++;
    rows.delete();
    tag_base = timing.range(0, 255);
    mc_row = 0;
    mc_beat = 0;
    rs_row = 0;
    new_beat();
  endfunction

  // Expected dS beats, in order
  ds_beat_t expected[$];

  // Figures
  int     beats_in = 0;
  int     beats_out = 0;
  int     segment_beats_out = 0;
  longint segment_start_edge = 0;
  int     resets_seen = 0;
  int     resets_in_stream = 0;
  int     cleared_in_reset = 0;
  longint clear_offset_first = -1;
  longint clear_offset_last = -1;

  // Outputs after the last edge, then the inputs for the next one
  bit           armed = 1'b0;
  logic         previous_core_ready = 1'b0;
  logic         previous_valid = 1'b0;
  logic [256:0] previous_output = '0;

  always @(negedge clk) begin
    logic [256:0] output_now;
    ds_beat_t     item;
    bit           core_ready_falls;
    output_now = {mc_out_last, mc_out_data};
    core_ready_falls = core_ready === 1'b0 && previous_core_ready === 1'b1;

    if (armed) begin
      if ($isunknown({core_ready, mc_out_valid}))
        violation($sformatf("edge %0d: core_ready %b, mc_out_valid %b", edge_count, core_ready, mc_out_valid));
      if ($isunknown(output_now))
        violation($sformatf("edge %0d: mc_out_data or mc_out_last unknown (%s)", edge_count, reset_position()));

      // core_ready against rst_n
      if (window_open && rise_edge < 0) begin
        if (edge_count == fall_edge) begin
          resets_seen++;
          if (previous_valid === 1'b1 && mc_out_valid === 1'b1) resets_in_stream++;
          if (core_ready !== 1'b1) violation($sformatf("edge %0d: core_ready fell at the first edge after rst_n fell",
                                                       edge_count));
        end else if (core_ready !== 1'b0) begin
          violation($sformatf("edge %0d: core_ready %b (%s)", edge_count, core_ready, reset_position()));
        end
      end else if (window_open) begin
        if (edge_count - rise_edge < 3 && core_ready !== 1'b0)
          violation($sformatf("edge %0d: core_ready rose early (%s)", edge_count, reset_position()));
        if (edge_count - rise_edge >= 4 && core_ready !== 1'b1)
          violation($sformatf("edge %0d: core_ready still low (%s)", edge_count, reset_position()));
      end

      // Output register
      if (mc_out_valid === 1'b1) begin
        if (core_ready !== 1'b1)
          violation($sformatf("edge %0d: mc_out_valid high while core_ready is low (%s)", edge_count,
                              reset_position()));
        beats_out++;
        segment_beats_out++;
        if (expected.size() == 0) begin
          violation($sformatf("edge %0d: dS beat %h with no beat outstanding", edge_count, mc_out_data));
        end else begin
          item = expected.pop_front();
          if (mc_out_data !== item.data || mc_out_last !== item.last)
            violation($sformatf("edge %0d: segment %0d row %0d beat %0d returned mc_out_data %h mc_out_last %b, expected %h %b",
                                edge_count, segment, item.row, item.position, mc_out_data, mc_out_last, item.data,
                                item.last));
        end
      end else if (output_now !== previous_output) begin
        if (core_ready_falls && output_now === '0) begin
          cleared_in_reset++;
          if (clear_offset_first < 0 || edge_count - fall_edge < clear_offset_first)
            clear_offset_first = edge_count - fall_edge;
          if (edge_count - fall_edge > clear_offset_last) clear_offset_last = edge_count - fall_edge;
        end else begin
          violation($sformatf("edge %0d: with mc_out_valid low, mc_out_data changed from %h to %h and mc_out_last from %b to %b (%s)",
                              edge_count, previous_output[255:0], output_now[255:0], previous_output[256],
                              output_now[256], reset_position()));
        end
      end

      // 0 from the edge at which core_ready falls until the first beat
      if (core_ready_falls && output_now !== '0)
        violation($sformatf("edge %0d: core_ready fell with mc_out_data %h and mc_out_last %b (%s)",
                            edge_count, output_now[255:0], output_now[256], reset_position()));

      // core_ready rises: the window closes with the output at 0
      if (core_ready === 1'b1 && previous_core_ready === 1'b0) begin
        if (output_now !== '0)
          violation($sformatf("edge %0d: core_ready rose with mc_out_data %h and mc_out_last %b",
                              edge_count, output_now[255:0], output_now[256]));
        window_open = 1'b0;
        segment_start_edge = edge_count;
        segment_beats_out = 0;
      end
    end else if (core_ready === 1'b1 && previous_core_ready === 1'b0) begin
      armed = 1'b1;
      window_open = 1'b0;
      segment_start_edge = edge_count;
      if (output_now !== '0)
        violation($sformatf("edge %0d: core_ready rose after the first reset with mc_out_data %h and mc_out_last %b",
                            edge_count, output_now[255:0], output_now[256]));
    end

    // Transfers at the last edge
    if (mc_offered && mc_ready_seen === 1'b1) begin
      expected.push_back('{data: beat(mc_in_data, rows[mc_row].l, rows[mc_row].d), last: mc_in_last,
                           row: mc_row, position: mc_beat});
      beats_in++;
      mc_beat++;
      if (mc_beat == BEATS_PER_ROW) begin
        mc_beat = 0;
        mc_row++;
      end
      new_beat();
    end
    if (rs_offered && rs_ready_seen === 1'b1) rs_row++;

    // The core domain in reset: beats in flight are gone and the sources
    // start again at a row boundary
    if (core_ready !== 1'b1 && previous_core_ready === 1'b1) begin
      if (int'(edge_count - segment_start_edge) > 100 && segment_beats_out < (edge_count - segment_start_edge) / 2)
        violation($sformatf("edge %0d: %0d dS beats in the %0d edges since core_ready rose", edge_count,
                            segment_beats_out, edge_count - segment_start_edge));
      expected.delete();
      restart_source();
    end

    // Offers for the next edge, held until taken
    mc_offered = !(draining && mc_beat == 0);
    mc_in_valid = mc_offered;
    make_rows(rs_row + 1);
    rs_offered = rs_row < mc_row + STATS_AHEAD && !(draining && rs_row >= mc_row + (mc_beat != 0));
    rs_valid = rs_offered;
    rs_tag = rows[rs_row].tag;
    rs_data = {rows[rs_row].d, rows[rs_row].l};
    mc_ready_seen = mc_in_ready;
    rs_ready_seen = rs_ready;

    previous_core_ready = core_ready;
    previous_valid = mc_out_valid;
    previous_output = output_now;
  end

  // Reset sequence
  task automatic wait_edges(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(period_ns * timing.range(5, 95) / 100.0);
    rst_n = 1'b0;
    #(reset_length);
    rst_n = 1'b1;
  endtask

  initial begin
    realtime limit;
    #0;
    limit = 20000 * period_ns;
    #(limit);
    $fatal(1, "engine reset-output: run not finished after %0t", $time);
  end

  initial begin
    #0;
    $display("engine reset-output: seed %0d, clk %0.3f ns, apb_clk %0.1f ns, rst_n low for %0.1f ns",
             seed, period_ns, APB_PERIOD, reset_length);
    mc_in_release = 1'b1;
    restart_source();

    // Both resets at the start. The synchronizers clear on the falling
    // edge, so the resets start high.
    #(period_ns * timing.range(5, 95) / 100.0);
    apb_rst_n = 1'b0;
    rst_n = 1'b0;
    #(reset_length + period_ns * timing.range(5, 95) / 100.0);
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    wait (core_ready === 1'b1);

    for (int run = 0; run < RESETS; run++) begin
      wait_edges(timing.range(150, 400));
      core_reset();
      wait (core_ready === 1'b1);
    end

    // Last segment, then drain at a row boundary
    wait_edges(timing.range(150, 400));
    draining = 1'b1;
    for (int k = 0; k < 300 && (expected.size() != 0 || mc_beat != 0); k++) wait_edges(1);
    wait_edges(4);

    if (expected.size() != 0) violation($sformatf("%0d dS beats not returned after the drain", expected.size()));
    if (resets_seen != RESETS) violation($sformatf("%0d core resets seen, %0d made", resets_seen, RESETS));
    if (resets_in_stream < RESETS / 2)
      violation($sformatf("only %0d of %0d resets fell while dS beats were streaming", resets_in_stream, RESETS));
    if (segment_beats_out < 75) violation($sformatf("only %0d dS beats after the last reset", segment_beats_out));
    $display("engine reset-output: %0d edges, %0d beats in, %0d dS beats checked", edge_count, beats_in, beats_out);
    $display("engine reset-output: %0d core resets, %0d of them while dS beats were streaming", resets_seen,
             resets_in_stream);
    $display("engine reset-output: output cleared at %0d resets, at edges k+%0d to k+%0d, where k is the first edge to see rst_n low",
             cleared_in_reset, clear_offset_first, clear_offset_last);
    if (error_count != 0) violation($sformatf("%0d port rule errors", error_count));
    if (violations != 0) $fatal(1, "engine reset-output: %0d violations", violations);
    $display("BENCH PASS");
    $finish;
  end

endmodule
