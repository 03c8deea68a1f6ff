// Smoke test of the engine top: streams rows with credit withdrawn for a
// while and checks every dS beat and the sink partials against the model's
// values. Options add an APB write to head 0 in mid-stream, a core reset in
// mid-traffic (the stream, statistics and partials then start again) and an
// APB reset during an access.
`timescale 1ps / 1ps

module abe_engine_smoke_tb;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_STATS = 1024;
  localparam int MAX_MERGE = 1024;
  localparam logic [31:0] MERGE_G = 32'h40490FDB;
  localparam logic [31:0] MERGE_S = 32'h3FC00000;

  // Clocks and resets
  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  always #556 clk = !clk;
  always #5000 apb_clk = !apb_clk;

  // Engine ports
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          mc_in_valid = 1'b0;
  logic          mc_in_ready;
  logic [1023:0] mc_in_data = '0;
  logic [7:0]    mc_in_tag = '0;
  logic [6:0]    mc_in_head = '0;
  logic          mc_in_last = 1'b0;
  logic          mc_in_sink = 1'b0;
  logic          mc_in_release = 1'b0;
  logic          mc_out_valid;
  logic [255:0]  mc_out_data;
  logic          mc_out_last;
  logic          mc_out_credit = 1'b0;
  logic          rs_valid = 1'b0;
  logic          rs_ready;
  logic [63:0]   rs_data = '0;
  logic [7:0]    rs_tag = '0;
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

  // Vectors and options
  logic [1041:0] beats [MAX_BEATS];
  logic [256:0]  expected [MAX_BEATS];
  logic [71:0]   stats [MAX_STATS];
  logic [95:0]   sink [128];
  logic [31:0]   merge [2 * MAX_MERGE];
  logic [31:0]   counts [4];
  int            beat_count;
  int            stats_count;
  int            head_count;
  int            merge_count;
  string         folder;
  int            withhold_start;
  int            withhold_end;
  int            gaps;
  int            merge_field;
  int            core_reset_at;
  int            apb_reset;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/top/smoke/vectors";
    end
    if (!$value$plusargs("withhold_start=%d", withhold_start)) begin
      withhold_start = 400;
    end
    if (!$value$plusargs("withhold_end=%d", withhold_end)) begin
      withhold_end = 1800;
    end
    if (!$value$plusargs("gaps=%d", gaps)) begin
      gaps = 1;
    end
    if (!$value$plusargs("merge=%d", merge_field)) begin
      merge_field = 0;
    end
    if (!$value$plusargs("core_reset_at=%d", core_reset_at)) begin
      core_reset_at = 0;
    end
    if (!$value$plusargs("apb_reset=%d", apb_reset)) begin
      apb_reset = 0;
    end
    $readmemh({folder, "/beats.hex"}, beats);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/stats.hex"}, stats);
    $readmemh({folder, "/sink.hex"}, sink);
    $readmemh({folder, "/merge.hex"}, merge);
    $readmemh({folder, "/counts.hex"}, counts);
    beat_count = int'(counts[0]);
    stats_count = int'(counts[1]);
    head_count = int'(counts[2]);
    merge_count = int'(counts[3]);
  end

  // Cycle count, failures, and the epoch that a core reset starts anew
  int cycle = 0;
  int errors = 0;
  int epoch = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // APB transfers; an APB reset abandons the access
  int apb_longest = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int length;
    @(posedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    length = 1;
    @(posedge apb_clk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_clk);
      length++;
    end while (!apb_pready && apb_rst_n);
    read_data = apb_prdata;
    error = apb_pslverr || !apb_rst_n;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (address[11:10] == 2'b01 && apb_rst_n) begin
      apb_longest = length > apb_longest ? length : apb_longest;
    end
  endtask

  // Score link driver, from the first beat again after each core reset
  int   accept_cycle [MAX_BEATS];
  int   sent = 0;
  logic sink_loaded = 1'b0;
  int   stream_start = 1 << 30;

  initial begin
    forever begin
      int run;
      wait (sink_loaded && rst_n && core_ready);
      run = epoch;
      @(posedge clk);
      stream_start = cycle;
      sent = 0;
      while (sent < beat_count && epoch == run) begin
        logic [1041:0] word;
        word = beats[sent];
        @(negedge clk);
        if (gaps != 0 && $urandom_range(0, 19) == 0) begin
          mc_in_valid = 1'b0;
          continue;
        end
        mc_in_valid = 1'b1;
        mc_in_data = word[1023:0];
        mc_in_tag = word[1031:1024];
        mc_in_head = word[1038:1032];
        mc_in_last = word[1039];
        mc_in_sink = word[1040];
        mc_in_release = word[1041];
        do begin
          @(posedge clk);
        end while (!mc_in_ready && epoch == run);
        if (epoch == run) begin
          accept_cycle[sent] = cycle;
          sent++;
        end
      end
      @(negedge clk);
      mc_in_valid = 1'b0;
      wait (epoch != run);
    end
  end

  // Row-statistics driver
  initial begin
    forever begin
      int run;
      int index;
      wait (rst_n && core_ready);
      run = epoch;
      index = 0;
      while (index < stats_count && epoch == run) begin
        @(negedge clk);
        if (gaps != 0 && $urandom_range(0, 3) == 0) begin
          rs_valid = 1'b0;
          continue;
        end
        rs_valid = 1'b1;
        rs_tag = stats[index][71:64];
        rs_data = stats[index][63:0];
        do begin
          @(posedge clk);
        end while (!rs_ready && epoch == run);
        if (epoch == run) begin
          index++;
        end
      end
      @(negedge clk);
      rs_valid = 1'b0;
      wait (epoch != run);
    end
  end

  // Receiver with 32 entries; credits are held back in a window to fill the staging
  int owed = 32;
  int granted = 0;
  int received = 0;

  always @(negedge clk) begin
    if (rst_n && core_ready && owed > 0
        && !(cycle - stream_start >= withhold_start && cycle - stream_start < withhold_end)
        && (gaps == 0 || $urandom_range(0, 3) != 0)) begin
      mc_out_credit <= 1'b1;
    end else begin
      mc_out_credit <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      owed <= 32;
      granted <= 0;
    end else if (mc_out_credit && core_ready) begin
      owed <= owed - 1 + int'(mc_out_valid);
      granted <= granted + 1;
    end else if (mc_out_valid) begin
      owed <= owed + 1;
    end
  end

  // Output checker
  int first_output_cycle;
  int last_output_cycle;
  int latency_max = 0;
  int latency_min = 1000;

  always @(posedge clk) begin
    if (!rst_n) begin
      received <= 0;
    end else if (mc_out_valid) begin
      int latency;
      if (received >= beat_count) begin
        $display("ERROR: beat %0d beyond the %0d sent", received, beat_count);
        errors++;
      end else if ({mc_out_last, mc_out_data} !== expected[received]) begin
        $display("ERROR: beat %0d: got %0h last %0b, expected %0h", received, mc_out_data, mc_out_last,
                 expected[received]);
        errors++;
      end
      if (received + 1 > granted) begin
        $display("ERROR: beat %0d sent without a credit", received);
        errors++;
      end
      latency = cycle - 1 - accept_cycle[received];
      if (cycle - stream_start < withhold_start) begin
        latency_max = latency > latency_max ? latency : latency_max;
        latency_min = latency < latency_min ? latency : latency_min;
      end
      if (received == 0) begin
        first_output_cycle = cycle;
      end
      last_output_cycle = cycle;
      received <= received + 1;
    end
  end

  // Port rules and internal invariants
  int stall_cycles = 0;
  int full_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && !core_ready && (mc_in_ready || rs_ready || mc_out_valid)) begin
      $display("ERROR: a link is ready or valid while the core domain is in reset");
      errors++;
    end
    if (rst_n && core_ready) begin
      if (dut.staging.occupancy > 10'd512) begin
        $display("ERROR: staging overflow");
        errors++;
      end
      if (dut.input_buffer.read_valid && dut.stall) begin
        $display("ERROR: read data arrived while the stall register was set");
        errors++;
      end
      for (int t = 0; t < 8; t++) begin
        if (dut.result_valid[t] !== dut.staging.presented) begin
          $display("ERROR: tile %0d result valid differs from the shadow", t);
          errors++;
        end
      end
      stall_cycles <= stall_cycles + int'(dut.stall);
      full_cycles <= full_cycles + int'(!mc_in_ready);
    end
  end

  // Core reset in mid-traffic: asserted between edges, held 12 cycles
  initial begin
    if (core_reset_at > 0) begin
      wait (sent > 0);
      repeat (core_reset_at) @(posedge clk);
      #300;
      rst_n = 1'b0;
      sink_loaded = 1'b0;
      repeat (12) @(posedge clk);
      #300;
      rst_n = 1'b1;
      epoch++;
      $display("core reset at cycle %0d, %0d beats received before it", cycle, received);
    end
  end

  // APB traffic in mid-stream
  logic midstream_done = 1'b0;

  initial begin
    logic [31:0] value;
    logic        error;
    wait (sink_loaded && sent > beat_count / 2);
    if (merge_field == 1) begin
      apb_access(1'b1, 12'h404, MERGE_G, value, error);
    end else if (merge_field == 2) begin
      apb_access(1'b1, 12'h400, MERGE_S, value, error);
    end
    if (apb_reset != 0) begin
      // An access cut by an APB reset, then the first access after the reset
      fork
        apb_access(1'b0, 12'h408, '0, value, error);
        begin
          repeat (2) @(posedge apb_clk);
          #1000;
          apb_rst_n = 1'b0;
          repeat (5) @(posedge apb_clk);
          #1000;
          apb_rst_n = 1'b1;
        end
      join
      apb_access(1'b0, 12'h408, '0, value, error);
      if (value !== sink[1][95:64] || error) begin
        $display("ERROR: first access after the APB reset read %0h error %0b", value, error);
        errors++;
      end
    end
    // Reads during sink traffic, for the completion bound
    for (int k = 0; k < 8; k++) begin
      apb_access(1'b0, 12'(12'h404 + 8 * (k % head_count)), '0, value, error);
      if (error) begin
        $display("ERROR: read of head %0d partial completed with an error", k % head_count);
        errors++;
      end
    end
    midstream_done = 1'b1;
  end

  // Sequence
  initial begin
    logic [31:0] value;
    logic        error;
    int          done_epoch;
    #50000;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    forever begin
      int run;
      wait (rst_n && core_ready);
      run = epoch;
      repeat (4) @(posedge apb_clk);

      // Status, an error access, then s and g of every head
      apb_access(1'b0, 12'h000, '0, value, error);
      if (value !== 32'd1 || error) begin
        $display("ERROR: STATUS read %0h error %0b", value, error);
        errors++;
      end
      apb_access(1'b1, 12'h000, 32'd5, value, error);
      if (!error) begin
        $display("ERROR: write of STATUS completed without an error");
        errors++;
      end
      for (int h = 0; h < head_count; h++) begin
        apb_access(1'b1, 12'(12'h400 + 8*h), sink[h][95:64], value, error);
        apb_access(1'b1, 12'(12'h404 + 8*h), sink[h][63:32], value, error);
      end
      for (int h = 0; h < head_count; h++) begin
        apb_access(1'b0, 12'(12'h400 + 8*h), '0, value, error);
        if (value !== sink[h][95:64] || error) begin
          $display("ERROR: head %0d s read back %0h", h, value);
          errors++;
        end
      end
      if (epoch != run) begin
        continue;
      end

      sink_loaded = 1'b1;
      wait (received == beat_count || epoch != run);
      if (epoch != run) begin
        continue;
      end
      break;
    end

    wait (midstream_done);
    repeat (50) @(posedge clk);
    for (int h = 0; h < head_count; h++) begin
      apb_access(1'b0, 12'(12'h404 + 8*h), '0, value, error);
      if (h == 0 && merge_field != 0) begin
        logic found;
        found = 1'b0;
        for (int k = 0; k < merge_count; k++) begin
          found |= value === merge[(merge_field - 1) * merge_count + k];
        end
        if (!found || error) begin
          $display("ERROR: head 0 partial %0h after the APB write is no result of an order", value);
          errors++;
        end
      end else if (value !== sink[h][31:0] || error) begin
        $display("ERROR: head %0d partial %0h, expected %0h", h, value, sink[h][31:0]);
        errors++;
      end
    end

    if (merge_field == 2) begin
      apb_access(1'b0, 12'h400, '0, value, error);
      if (value !== MERGE_S || error) begin
        $display("ERROR: head 0 s is %0h after the APB write of %0h", value, MERGE_S);
        errors++;
      end
    end

    $display("beats %0d, output cycles %0d, rate %0.3f beats a cycle", received,
             last_output_cycle - first_output_cycle + 1,
             real'(received) / real'(last_output_cycle - first_output_cycle + 1));
    $display("latency before the credit window: %0d to %0d cycles", latency_min, latency_max);
    $display("stall register set %0d cycles, mc_in_ready low %0d cycles", stall_cycles, full_cycles);
    $display("longest sink-store access %0d apb_clk cycles from its setup phase", apb_longest);
    if (apb_longest > 12) begin
      $display("ERROR: an APB access took more than 12 cycles");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000000;
    $display("ERROR: time-out with %0d of %0d beats received, %0d sent", received, beat_count, sent);
    $display("input buffer: held %0d stored %0d rows %0d, front tag %0d ready %0b, throttle %0b",
             dut.input_buffer.held_count, dut.input_buffer.stored_count, dut.input_buffer.row_count,
             dut.front_tag, dut.input_buffer.front_ready_q, dut.throttle);
    $display("holding buffer %0d, front free %0b; credits %0d, staging %0d",
             dut.row_stats.hold_count, dut.row_stats.front_free_q, dut.staging.credits, dut.staging.occupancy);
    $display("FAIL: time-out");
    $finish;
  end

endmodule
