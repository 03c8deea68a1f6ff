Credit-overflow change of release 1.2: the credit count saturates at 1023, a dropped
pulse sets the sticky STATUS bit 1, and the testbench checks both. Applied with
patch -p1 to a copy of rtl/ and tb/ by flow/eco.mk.

diff --git a/rtl/abe_apb.sv b/rtl/abe_apb.sv
index 91d6bd9..6ceb372 100644
--- a/rtl/abe_apb.sv
+++ b/rtl/abe_apb.sv
@@ -17,6 +17,7 @@ module abe_apb (
 
   // Core domain
   input  logic        core_ready,
+  input  logic        credit_overflow,
   output logic        request,
   output logic        request_write,
   output logic        request_partial,
@@ -34,6 +35,7 @@ module abe_apb (
 
   // Core domain status and acknowledge, seen in apb_clk
   logic core_up;
+  logic credit_overflow_seen;
   logic acknowledge_seen;
 
   abe_sync core_ready_sync (
@@ -42,6 +44,12 @@ module abe_apb (
     .q(core_up)
   );
 
+  abe_sync credit_overflow_sync (
+    .clk(apb_clk),
+    .d(credit_overflow),
+    .q(credit_overflow_seen)
+  );
+
   abe_sync acknowledge_sync (
     .clk(apb_clk),
     .d(acknowledge),
@@ -75,7 +83,7 @@ module abe_apb (
           if (apb_psel && status_read) begin
             state <= DONE;
             ready_q <= 1'b1;
-            read_data_q <= {31'd0, core_up};
+            read_data_q <= {30'd0, credit_overflow_seen, core_up};
           end else if (apb_psel && (!store_access || !core_up)) begin
             state <= DONE;
             ready_q <= 1'b1;
diff --git a/rtl/abe_engine.sv b/rtl/abe_engine.sv
index dc3af34..6cae483 100644
--- a/rtl/abe_engine.sv
+++ b/rtl/abe_engine.sv
@@ -192,6 +192,8 @@ module abe_engine
   end
 
   // Collection, staging and credit output
+  logic credit_overflow;
+
   abe_staging staging (
     .clk(clk),
     .rst_n(core_reset_n),
@@ -203,6 +205,7 @@ module abe_engine
     .throttle(throttle),
     .throttle_next(throttle_next),
     .result(result),
+    .credit_overflow(credit_overflow),
     .mc_out_valid(mc_out_valid),
     .mc_out_data(mc_out_data),
     .mc_out_last(mc_out_last),
@@ -246,6 +249,7 @@ module abe_engine
     .apb_pready(apb_pready),
     .apb_pslverr(apb_pslverr),
     .core_ready(core_ready),
+    .credit_overflow(credit_overflow),
     .request(request),
     .request_write(request_write),
     .request_partial(request_partial),
diff --git a/rtl/abe_staging.sv b/rtl/abe_staging.sv
index 2696c1e..83f6f2a 100644
--- a/rtl/abe_staging.sv
+++ b/rtl/abe_staging.sv
@@ -26,6 +26,9 @@ module abe_staging
   // Tile results, tile t in [32t+31:32t]
   input  logic [255:0] result,
 
+  // Credit pulse dropped at a full count, held until reset
+  output logic         credit_overflow,
+
   // Credit link
   output logic         mc_out_valid,
   output logic [255:0] mc_out_data,
@@ -138,15 +141,31 @@ module abe_staging
 
   // Credits
   logic       credit_q;
+  logic       credit_drop;
+  logic       credit_accept;
   logic [9:0] credits;
 
+  // The count saturates at 1023. A pulse is dropped only when no beat is
+  // issued at its edge, since a pulse and a beat together leave 1023 as it is.
+  assign credit_drop = credit_q && credits == 10'd1023 && read_count == 2'd0;
+  assign credit_accept = credit_q && !credit_drop;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       credit_q <= 1'b0;
       credits <= '0;
     end else begin
       credit_q <= mc_out_credit;
-      credits <= credits + 10'(credit_q) - 10'(read_count);
+      credits <= credits + 10'(credit_accept) - 10'(read_count);
+    end
+  end
+
+  // Sticky overflow for STATUS
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_overflow <= 1'b0;
+    end else if (credit_drop) begin
+      credit_overflow <= 1'b1;
     end
   end
 
diff --git a/tb/abe_engine_tb.sv b/tb/abe_engine_tb.sv
index d1ae8c6..910711d 100644
--- a/tb/abe_engine_tb.sv
+++ b/tb/abe_engine_tb.sv
@@ -23,10 +23,11 @@ module abe_engine_tb;
   realtime reset_length;
 
   // One generator for each thread: the test sequence, the core-side drivers
-  // and receiver, and the background APB accesses
+  // and receiver, the background APB accesses and the STATUS polls
   random_stream test_random;
   random_stream core_random;
   random_stream apb_random;
+  random_stream status_random;
 
   // Engine ports
   logic clk = 0;
@@ -239,6 +240,34 @@ module abe_engine_tb;
   int consume_mode = 0;
   int consume_percent = 100;
 
+  // Credit count and STATUS bit 1. Pulses forced over a range of edges lie
+  // outside the receiver's own grant, and a forced credit that the engine
+  // counts is kept back from the next beat consumed.
+  localparam int CREDIT_MAX = 1023;
+  longint forced_pulse_edge = -1;
+  longint forced_pulse_last = -1;
+  realtime forced_pulse_time = -1;
+  bit meeting_planned = 0;
+  int extra_credits = 0;
+  bit drop_pending = 0;
+  longint credit_drops = 0;
+  bit previous_out_valid = 0;
+  longint last_accept_cycle = -1;
+  longint last_out_valid_cycle = -1;
+  realtime drop_times[$];
+  int last_out_latency = -1;
+  bit last_out_after_idle = 0;
+
+  // bit 1 in the core domain at each change, -1 before the first reset
+  realtime overflow_change_time[$];
+  int overflow_change_value[$];
+  int overflow_level = -1;
+
+  // every STATUS read, by the apb_clk edge that ended its setup phase
+  realtime status_setup[$];
+  logic [31:0] status_value[$];
+  longint status_overflow_judged = 0;
+
   // sink store model
   sink_head_model head_model[128];
   int heads_used[$];
@@ -261,6 +290,7 @@ module abe_engine_tb;
     test_random = new(seed, 1);
     core_random = new(seed, 2);
     apb_random = new(seed, 3);
+    status_random = new(seed, 4);
     mc_drive_delay = 0.40 * period_ns;
     rs_drive_delay = 0.45 * period_ns;
     reset_length = (8 * period_ns > 4 * APB_PERIOD) ? 8 * period_ns : 4 * APB_PERIOD;
@@ -300,6 +330,26 @@ module abe_engine_tb;
     return value;
   endfunction
 
+  function automatic void note_overflow(int value);
+    if (value == overflow_level) return;
+    overflow_level = value;
+    overflow_change_time.push_back($realtime);
+    overflow_change_value.push_back(value);
+  endfunction
+
+  // Bit 1 as a STATUS read returns it, from the edge that ended the read's
+  // setup phase: a change at a clk edge shows from the fourth apb_clk edge
+  // after it and is hidden up to the second, -1 where either value is allowed
+  function automatic int overflow_seen(realtime setup);
+    int value;
+    value = -1;
+    foreach (overflow_change_time[k]) begin
+      if (overflow_change_time[k] < setup - 3 * APB_PERIOD) value = overflow_change_value[k];
+      else if (overflow_change_time[k] < setup - 2 * APB_PERIOD) return -1;
+    end
+    return value;
+  endfunction
+
   // Stimulus values. A statement draws once at most, because the order in
   // which a simulator evaluates the operands of one expression is not
   // defined.
@@ -669,6 +719,9 @@ module abe_engine_tb;
                      item.row, rows[item.row].tag, mc_out_last, item.last, detail));
     end
     returned_beats[{mc_out_last, mc_out_data}] = 1;
+    last_out_valid_cycle = cycle - 1;
+    last_out_latency = int'(cycle - 1 - item.accept_cycle);
+    last_out_after_idle = !previous_out_valid;
     ds_digest = (ds_digest ^ mc_out_data[63:0] ^ mc_out_data[127:64] ^ mc_out_data[191:128] ^ mc_out_data[255:192] ^
                  64'(mc_out_last)) * 64'h0000_0100_0000_01B3;
     in_flight--;
@@ -712,6 +765,7 @@ module abe_engine_tb;
     item.row = mc_row;
     item.first = mc_beat == 0;
     item.accept_cycle = cycle;
+    last_accept_cycle = cycle;
     if (item.first) begin
       row_accept_time[mc_row] = $realtime;
       rows_in_flight++;
@@ -787,6 +841,11 @@ module abe_engine_tb;
         generation_position[g] = rs_order.size() - 1;
       end
     end
+
+    // A tag left open with no row scheduled gets new statistics at its next
+    // use, since the store lost the old ones
+    for (int t = 0; t < 256; t++)
+      if (open_generation[t] >= 0 && !listed.exists(open_generation[t])) open_generation[t] = -1;
     rs_position = 0;
     present_position = 0;
     present_last = cycle;
@@ -795,6 +854,12 @@ module abe_engine_tb;
     rx_owed = rx_depth;
     rx_held = 0;
     dut_credit_balance = 0;
+    extra_credits = 0;
+    forced_pulse_edge = -1;
+    forced_pulse_last = -1;
+    meeting_planned = 0;
+    drop_pending = 0;
+    note_overflow(0);
     mark_dirty();
     core_resets++;
     sink_restored = 0;
@@ -821,6 +886,10 @@ module abe_engine_tb;
       default: count = (rx_held > 0 && core_random.chance(consume_percent)) ? 1 : 0;
     endcase
     rx_held -= count;
+    while (count > 0 && extra_credits > 0) begin
+      extra_credits--;
+      count--;
+    end
     rx_owed += count;
   endfunction
 
@@ -838,6 +907,7 @@ module abe_engine_tb;
         default: pulse = (cycle % 3) != 2;
       endcase
     end
+    if (cycle + 1 >= forced_pulse_edge && cycle + 1 <= forced_pulse_last) pulse = 1;
     next_credit = pulse;
   endfunction
 
@@ -887,6 +957,29 @@ module abe_engine_tb;
     rs_offer_tag = 8'(generations[g].tag);
   endfunction
 
+  // A pulse sampled at this edge is counted at the next. The bench's balance
+  // is exact on an idle engine, where a pulse at 1023 is dropped. With beats
+  // in flight it is an upper bound, and a pulse at 1023 is then taken as
+  // meeting a beat only where a test placed it so.
+  function automatic void count_pulse(bit beat_taken);
+    bit forced;
+    forced = cycle >= forced_pulse_edge && cycle <= forced_pulse_last;
+    if (forced) forced_pulse_time = $realtime;
+    else rx_owed--;
+    if (dut_credit_balance < CREDIT_MAX) begin
+      dut_credit_balance++;
+      if (forced) extra_credits++;
+    end else if (in_flight == int'(beat_taken)) begin
+      drop_pending = 1;
+    end else if (forced && meeting_planned) begin
+      dut_credit_balance++;
+      extra_credits++;
+    end else begin
+      fail($sformatf("credit pulse at a full count of %0d with %0d beats in flight, which no test planned",
+                     dut_credit_balance, in_flight));
+    end
+  endfunction
+
   function automatic void core_step();
     bit ready;
     bit transfer;
@@ -905,6 +998,16 @@ module abe_engine_tb;
                core_ready, mc_in_valid, mc_in_ready, mc_out_valid, mc_out_credit, rs_valid, rs_ready, in_flight);
     ready = core_ready === 1'b1;
     transfer = 0;
+
+    // a pulse dropped at the last edge, unless the core domain was in reset
+    if (drop_pending) begin
+      drop_pending = 0;
+      if (ready) begin
+        credit_drops++;
+        drop_times.push_back($realtime);
+        note_overflow(1);
+      end
+    end
     if (ready) begin
       if (previous_ready) port_checks();
       if (dut_credit_balance <= 0 && in_flight > 0) mark_dirty();
@@ -917,8 +1020,7 @@ module abe_engine_tb;
       if (rs_valid && rs_ready === 1'b1) take_stats();
       if (mc_out_credit) begin
         if (!previous_ready) first_cycle_credits++;
-        rx_owed--;
-        dut_credit_balance++;
+        count_pulse(transfer);
       end
       reset_flushed = 0;
     end else if (!reset_flushed) begin
@@ -928,6 +1030,7 @@ module abe_engine_tb;
     if (in_flight == 0) dirty = 0;
     previous_ready = ready;
     previous_transfer = transfer;
+    previous_out_valid = ready && mc_out_valid === 1'b1;
     consume();
     decide_mc();
     decide_rs();
@@ -1059,10 +1162,22 @@ module abe_engine_tb;
     word = {address[11:2], 2'b00};
     seen = ready_over(result.setup_time - 4 * APB_PERIOD, result.done_time);
     if (word == 12'h000 && !write) begin
+      int overflow;
       if (result.slverr) fail("STATUS read answered with apb_pslverr");
-      if (result.rdata[31:1] != 0) fail($sformatf("STATUS read %h has bits above bit 0", result.rdata));
+      if (result.rdata[31:2] !== 30'd0) fail($sformatf("STATUS read %h has bits above bit 1", result.rdata));
       if (seen >= 0 && result.rdata[0] != seen[0])
         fail($sformatf("STATUS bit 0 is %b while core_ready was %0d over the access", result.rdata[0], seen));
+
+      // bit 1 is 0 in every run until the bench drops a pulse
+      overflow = overflow_seen(result.setup_time);
+      if (overflow >= 0) begin
+        status_overflow_judged++;
+        if (result.rdata[1] !== overflow[0])
+          fail($sformatf("STATUS bit 1 is %b, expected %0d, after %0d dropped credit pulses", result.rdata[1],
+                         overflow, credit_drops));
+      end
+      status_setup.push_back(result.setup_time);
+      status_value.push_back(result.rdata);
     end else if (word >= 12'h400 && word <= 12'h7FC) begin
       if (seen == 1 && result.slverr)
         fail($sformatf("sink store access %h answered with apb_pslverr while the core domain was ready", address));
@@ -1273,6 +1388,8 @@ module abe_engine_tb;
              test_name, latency_checked, latency_max, apb_accesses, monitor.longest_apb_access);
     $display("%s: %0d sink store accesses checked against the update order, at most %0d orders open at once",
              test_name, sink_accesses_checked, sink_widest_orders);
+    $display("%s: %0d STATUS reads, bit 1 judged on %0d; credit pulses dropped: %0d", test_name, status_setup.size(),
+             status_overflow_judged, credit_drops);
     $display("%s: dS digest %016h", test_name, ds_digest);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
@@ -2089,6 +2206,342 @@ module abe_engine_tb;
     readback_heads();
   endtask
 
+  // Credit overflow. The tests can run one after another in one simulation,
+  // with a core reset between them.
+
+  bit overflow_started = 0;
+  bit status_polling = 0;
+
+  task automatic overflow_start();
+    mc_pause = 1;
+    credit_enable = 1;
+    credit_mode = 0;
+    consume_mode = 0;
+    if (!overflow_started) begin
+      start_engine(1023);
+      overflow_started = 1;
+    end else begin
+      wait_idle(3000);
+      core_reset_pulse(0.01 * test_random.range(0, 111));
+      wait (core_ready === 1'b1);
+    end
+    wait_status_ready();
+  endtask
+
+  // The receiver's whole depth granted, and the engine idle
+  task automatic wait_full_count(string name);
+    longint start;
+    start = cycle;
+    while ((rx_owed > 0 || in_flight > 0) && cycle - start < 3000) @(negedge clk);
+    wait_cycles(8);
+    if (in_flight != 0 || dut_credit_balance != CREDIT_MAX)
+      fail($sformatf("%s: %0d credits held with %0d beats in flight, not a full count on an idle engine", name,
+                     dut_credit_balance, in_flight));
+  endtask
+
+  // A STATUS read ends its setup phase at every second apb_clk edge
+  task automatic poll_status();
+    apb_result_t result;
+    while (status_polling) apb_transfer(status_random, 0, 12'(status_random.range(0, 3)), 0, result);
+  endtask
+
+  function automatic void status_window(realtime from, realtime to, output int reads, output int set);
+    reads = 0;
+    set = 0;
+    foreach (status_setup[k])
+      if (status_setup[k] > from && status_setup[k] <= to) begin
+        reads++;
+        if (status_value[k][1] === 1'b1) set++;
+      end
+  endfunction
+
+  // Pulses beyond the full count on consecutive edges, with STATUS polled
+  // across the drops
+  task automatic drop_pulses(string name, int pulses);
+    longint drops;
+    longint probe_drops;
+    realtime polled_from;
+    realtime dropped_at;
+    int was_set;
+    int reads;
+    int set;
+    drops = credit_drops;
+    probe_drops = staging_full_drops;
+    was_set = overflow_level;
+    polled_from = $realtime;
+    status_polling = 1;
+    fork
+      poll_status();
+      begin
+        wait_cycles(60);
+        forced_pulse_edge = cycle + 2;
+        forced_pulse_last = cycle + 1 + pulses;
+        wait_cycles(3 + pulses);
+        #(6 * APB_PERIOD);
+        status_polling = 0;
+      end
+    join
+    if (credit_drops != drops + pulses) begin
+      fail($sformatf("%s: the bench's count took %0d of %0d pulses beyond 1023", name, drops + pulses - credit_drops,
+                     pulses));
+      return;
+    end
+    dropped_at = drop_times[drops];
+    $display("%s: pulses dropped from %0.3f ns: %0d", name, dropped_at, pulses);
+
+    status_window(polled_from, dropped_at + 2 * APB_PERIOD, reads, set);
+    if (reads == 0 || set != (was_set == 1 ? reads : 0))
+      fail($sformatf("%s: %0d of %0d STATUS reads up to the second apb_clk edge after the drop had bit 1 set",
+                     name, set, reads));
+    status_window(dropped_at + 3 * APB_PERIOD, dropped_at + 6 * APB_PERIOD, reads, set);
+    if (reads == 0 || set != reads)
+      fail($sformatf("%s: %0d of %0d STATUS reads from the fourth apb_clk edge after the drop had bit 1 set",
+                     name, set, reads));
+    if (staging_probed && staging_full_drops != probe_drops + pulses)
+      fail($sformatf("%s: the staging saw %0d pulses at a count of 1023 with no beat, expected %0d", name,
+                     staging_full_drops - probe_drops, pulses));
+  endtask
+
+  // With no credit returned, exactly the 1023 credits of a full count are
+  // spent on a longer stream. The stream then drains with credit.
+  task automatic spend_full_count(string name);
+    longint sent_before;
+    longint last_change;
+    longint activity;
+    consume_mode = 1;
+    sent_before = beats_out;
+    add_random_rows(330, 1, 0, 20, 5, heads_used);
+    mc_pause = 0;
+    last_change = cycle;
+    activity = 0;
+    while (cycle - last_change < 300) begin
+      @(negedge clk);
+      if (beats_in + beats_out != activity) begin
+        activity = beats_in + beats_out;
+        last_change = cycle;
+      end
+    end
+    $display("%s: %0d beats sent on a full count with no credit returned, %0d held", name, beats_out - sent_before,
+             in_flight);
+    if (beats_out - sent_before != CREDIT_MAX)
+      fail($sformatf("%s: %0d dS beats sent on a full count of 1023 credits", name, beats_out - sent_before));
+    if (in_flight == 0) fail($sformatf("%s: the stream ended before the credits did", name));
+    consume_mode = 0;
+    wait_idle(3000);
+  endtask
+
+  // A one-beat row, taken once its L and D are in the store
+  task automatic offer_lone_beat(output int row);
+    int tag;
+    mc_pause = 1;
+    do tag = test_random.range(0, 255); while (open_generation[tag] >= 0);
+    row = rows.size();
+    add_row(tag, test_random.range(0, 127), 0, 1, 1, pass_counter);
+    pass_counter++;
+    while (generation_accept_cycle[rows[row].generation] < 0) @(negedge clk);
+    wait_cycles(30);
+    mc_pause = 0;
+    wait_accepted(row);
+  endtask
+
+  // A pulse counted at the edge that spends a beat's credit, at a full count
+  task automatic meet_pulse_and_beat(string name);
+    int row;
+    int latency;
+    longint meetings;
+    longint probe_drops;
+    realtime polled_from;
+    realtime met_at;
+    int reads;
+    int set;
+
+    // a first lone beat gives the latency, and its credit comes back
+    offer_lone_beat(row);
+    wait_row_out(row);
+    latency = last_out_latency;
+    wait_full_count(name);
+
+    // The second beat's credit is spent two edges before mc_out_valid
+    // rises, and a pulse is counted one edge after it is sampled.
+    meetings = staging_full_meetings;
+    probe_drops = staging_full_drops;
+    polled_from = $realtime;
+    status_polling = 1;
+    fork
+      poll_status();
+      begin
+        offer_lone_beat(row);
+        meeting_planned = 1;
+        forced_pulse_edge = last_accept_cycle + latency - 3;
+        forced_pulse_last = forced_pulse_edge;
+        wait_row_out(row);
+        #(6 * APB_PERIOD);
+        status_polling = 0;
+      end
+    join
+    meeting_planned = 0;
+    met_at = forced_pulse_time + period_ns;
+    $display("%s: credit pulse at edge %0d, lone beat in cycle %0d after a latency of %0d", name, forced_pulse_edge,
+             last_out_valid_cycle, latency);
+
+    // The case must have been reached, not only passed
+    if (last_out_valid_cycle - 3 != forced_pulse_edge || !last_out_after_idle)
+      fail($sformatf("%s: the pulse at edge %0d and the beat in cycle %0d%s were not counted at one edge", name,
+                     forced_pulse_edge, last_out_valid_cycle, last_out_after_idle ? "" : " after another beat"));
+    if (staging_probed && (staging_full_meetings != meetings + 1 || staging_full_drops != probe_drops))
+      fail($sformatf("%s: the staging saw %0d pulses with a beat and %0d without at a count of 1023, expected 1 and 0",
+                     name, staging_full_meetings - meetings, staging_full_drops - probe_drops));
+
+    if (staging_probed)
+      $display("%s: staging probe, pulses at a count of 1023: %0d with a beat, %0d without", name,
+               staging_full_meetings - meetings, staging_full_drops - probe_drops);
+
+    status_window(met_at + 3 * APB_PERIOD, met_at + 6 * APB_PERIOD, reads, set);
+    if (reads == 0 || set != 0)
+      fail($sformatf("%s: %0d of %0d STATUS reads after a pulse met a beat at 1023 had bit 1 set", name, set,
+                     reads));
+  endtask
+
+  // The count saturates at 1023, and bit 1 stays set through later drops
+  task automatic test_overflow();
+    logic [31:0] status;
+    overflow_start();
+    wait_full_count("overflow");
+    drop_pulses("overflow", 1);
+    drop_pulses("overflow", 3);
+    spend_full_count("overflow");
+    apb_status(status_random, status);
+    if (status[1] !== 1'b1) fail($sformatf("overflow: STATUS %h after the stream, bit 1 not kept", status));
+  endtask
+
+  // A pulse and a beat counted at one edge at 1023 are no overflow. A lone
+  // pulse then shows that the count was still full.
+  task automatic test_overflow_beat();
+    overflow_start();
+    wait_full_count("overflow_beat");
+    meet_pulse_and_beat("overflow_beat");
+    wait_full_count("overflow_beat");
+    drop_pulses("overflow_beat", 1);
+    spend_full_count("overflow_beat");
+  endtask
+
+  // Bit 1 is kept across an APB reset alone and cleared by a core reset,
+  // alone or with the APB reset
+  task automatic test_overflow_reset();
+    apb_result_t result;
+    realtime fall_before;
+    realtime delay;
+    realtime apb_delay;
+    realtime polled_from;
+    realtime cleared_at;
+    int reads;
+    int set;
+    overflow_start();
+    wait_full_count("overflow_reset");
+    drop_pulses("overflow_reset", 1);
+
+    // APB reset alone in mid-traffic, asserted in each cycle of a STATUS read
+    fall_before = last_ready_fall_time;
+    add_random_rows(300, 1, 0, 20, 5, heads_used);
+    mc_pause = 0;
+    for (int k = 0; k < 3; k++) begin
+      delay = 0.01 * test_random.range(0, 999);
+      fork
+        apb_transfer(test_random, 0, 12'h000, 0, result);
+        begin
+          wait (apb_psel === 1'b1);
+          repeat (k) @(posedge apb_clk);
+          #(delay);
+          set_apb_reset(0);
+        end
+      join
+      fork
+        begin
+          #(reset_length);
+          set_apb_reset(1);
+        end
+        apb_transfer(test_random, 0, 12'(test_random.range(0, 3)), 0, result);
+      join
+      if (result.abandoned || result.rdata[1:0] !== 2'b11)
+        fail($sformatf("overflow_reset: STATUS %h in the first read after an APB reset alone, expected bits 1 and 0",
+                       result.rdata));
+    end
+    if (last_ready_fall_time != fall_before) fail("overflow_reset: core_ready fell during an APB reset alone");
+
+    // core reset alone in mid-traffic, STATUS polled across it
+    polled_from = $realtime;
+    status_polling = 1;
+    fork
+      poll_status();
+      begin
+        wait_cycles(test_random.range(20, 60));
+        if (in_flight == 0) fail("overflow_reset: the core reset met no traffic");
+        core_reset_pulse(0.01 * test_random.range(0, 111));
+        wait (core_ready === 1'b1);
+        #(6 * APB_PERIOD);
+        status_polling = 0;
+      end
+    join
+    cleared_at = overflow_change_time[overflow_change_time.size() - 1];
+    if (overflow_change_value[overflow_change_value.size() - 1] != 0 || cleared_at < polled_from) begin
+      fail("overflow_reset: the bench saw no core reset");
+    end else begin
+      status_window(polled_from, cleared_at + 2 * APB_PERIOD, reads, set);
+      if (reads == 0 || set != reads)
+        fail($sformatf("overflow_reset: %0d of %0d STATUS reads before the core reset cleared bit 1 had it set",
+                       set, reads));
+      status_window(cleared_at + 3 * APB_PERIOD, $realtime, reads, set);
+      if (reads == 0 || set != 0)
+        fail($sformatf("overflow_reset: %0d of %0d STATUS reads after the core reset had bit 1 set", set, reads));
+    end
+    wait_idle(5000);
+
+    // set again, then both resets together in mid-traffic
+    wait_full_count("overflow_reset");
+    drop_pulses("overflow_reset", 1);
+    add_random_rows(100, 1, 0, 20, 5, heads_used);
+    mc_pause = 0;
+    wait_cycles(test_random.range(20, 60));
+    delay = reset_length + 0.01 * test_random.range(0, 3000);
+    apb_delay = reset_length + 0.01 * test_random.range(0, 3000);
+    #(0.01 * test_random.range(0, 111));
+    set_core_reset(0);
+    set_apb_reset(0);
+    fork
+      begin
+        #(delay);
+        set_core_reset(1);
+      end
+      begin
+        #(apb_delay);
+        set_apb_reset(1);
+      end
+    join
+    wait (core_ready === 1'b1);
+    apb_transfer(test_random, 0, 12'h000, 0, result);
+    if (result.rdata[1] !== 1'b0)
+      fail($sformatf("overflow_reset: STATUS %h after both resets, bit 1 not cleared", result.rdata));
+    wait_idle(5000);
+  endtask
+
+  // Overflow tests alone or in a comma-separated list
+  task automatic test_overflow_list(string list);
+    int start;
+    string name;
+    start = 0;
+    for (int k = 0; k <= list.len(); k++) begin
+      if (k < list.len() && list.getc(k) != 8'h2C) continue;
+      name = list.substr(start, k - 1);
+      start = k + 1;
+      case (name)
+        "overflow": test_overflow();
+        "overflow_beat": test_overflow_beat();
+        "overflow_reset": test_overflow_reset();
+        default: fail($sformatf("unknown test %s", name));
+      endcase
+    end
+  endtask
+
   initial begin
     for (int t = 0; t < 256; t++) begin
       open_generation[t] = -1;
@@ -2107,7 +2560,7 @@ module abe_engine_tb;
       "rs_block": test_rs_block();
       "resets": test_resets();
       "short": test_short();
-      default: fail($sformatf("unknown test %s", test_name));
+      default: test_overflow_list(test_name);
     endcase
     finish_run();
   end
diff --git a/tb/abe_staging_probe.sv b/tb/abe_staging_probe.sv
index 41c89d0..dc7b33c 100644
--- a/tb/abe_staging_probe.sv
+++ b/tb/abe_staging_probe.sv
@@ -1,11 +1,14 @@
 `timescale 1ns/1ps
-// Staging occupancy and stall register, counted for the credit run's figures
+// Staging occupancy, stall register and credit count, seen from inside
 module abe_staging_probe (
   input logic       clk,
   input logic       rst_n,
   input logic [9:0] occupancy,
   input logic [9:0] committed,
-  input logic       stall
+  input logic       stall,
+  input logic       credit_q,
+  input logic [9:0] credits,
+  input logic [1:0] read_count
 );
 
   import abe_tb_pkg::*;
@@ -30,6 +33,12 @@ module abe_staging_probe (
       if (stall && !previous_stall) staging_stall_episodes++;
       previous_stall = stall;
     end
+
+    // registered pulse against the count and the reads issued at this edge
+    if (armed && rst_n === 1'b1 && credit_q === 1'b1 && credits === 10'd1023) begin
+      if (read_count === 2'd0) staging_full_drops++;
+      else staging_full_meetings++;
+    end
   end
 
 endmodule
@@ -39,5 +48,8 @@ bind abe_staging abe_staging_probe staging_probe (
   .rst_n(rst_n),
   .occupancy(occupancy),
   .committed(committed),
-  .stall(stall)
+  .stall(stall),
+  .credit_q(credit_q),
+  .credits(credits),
+  .read_count(read_count)
 );
diff --git a/tb/abe_tb_pkg.sv b/tb/abe_tb_pkg.sv
index 7980b53..0afa02e 100644
--- a/tb/abe_tb_pkg.sv
+++ b/tb/abe_tb_pkg.sv
@@ -21,6 +21,11 @@ package abe_tb_pkg;
   longint staging_stall_cycles = 0;
   longint staging_stall_episodes = 0;
 
+  // Credit pulses that reached the staging's count at 1023, with no beat
+  // issued at that edge (a drop) and with one (a meeting)
+  longint staging_full_drops = 0;
+  longint staging_full_meetings = 0;
+
   // xorshift generator, so that every simulator draws the same stimulus
   longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
 
