`timescale 1ns/1ps
// Port rules of the engine that hold in every run
module abe_port_monitor (
  input logic clk,
  input logic rst_n,
  input logic apb_clk,
  input logic apb_rst_n,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pwrite,
  input logic [31:0] apb_prdata,
  input logic apb_pready,
  input logic apb_pslverr,
  input logic mc_in_valid,
  input logic mc_in_ready,
  input logic mc_out_valid,
  input logic [255:0] mc_out_data,
  input logic mc_out_last,
  input logic mc_out_credit,
  input logic rs_valid,
  input logic rs_ready,
  input logic core_ready
);

  import abe_tb_pkg::*;

  localparam int LANES = abe_pkg::LANES;
  localparam int APB_BOUND = 12;

  // Counters that the bench reads
  longint clk_edges = 0;
  longint apb_edges = 0;
  longint credits_counted = 0;
  longint beats_sent = 0;
  int longest_apb_access = 0;

  realtime clk_edge_time = -1;
  realtime apb_edge_time = -1;

  // Edges since each reset last changed, the change seen at the next edge
  int core_reset_edges = 0;
  bit core_reset_level = 0;
  logic ready_at_fall = 1'bx;
  int apb_reset_edges = 0;
  bit apb_reset_level = 0;

  bit core_armed = 0;
  bit data_armed = 0;
  bit apb_armed = 0;

  // Previous samples
  logic previous_core_ready = 0;
  logic previous_mc_in_ready = 0;
  logic [255:0] previous_data = '0;
  logic previous_last = 0;
  bit data_zero_pending = 0;

  // APB access in progress
  bit apb_active = 0;
  longint apb_setup_edge = 0;

  // Core port samples
  always @(posedge clk) begin
    clk_edges++;
    clk_edge_time = $realtime;
    if ((rst_n === 1'b1) != core_reset_level) begin
      core_reset_level = rst_n === 1'b1;
      core_reset_edges = 1;
      if (!core_reset_level) ready_at_fall = core_ready;
    end else begin
      core_reset_edges++;
    end

    // core_ready against rst_n: low from the second edge after the fall,
    // high again from the fourth or fifth edge after the rise
    if (!core_reset_level) begin
      if (core_armed && core_reset_edges == 2 && core_ready !== ready_at_fall)
        fail($sformatf("core_ready changed before the second edge after rst_n fell (%b)", core_ready));
      if (core_reset_edges >= 3) begin
        if (core_ready !== 1'b0) fail($sformatf("core_ready is %b in reset", core_ready));
        core_armed = 1;
      end
    end else if (core_armed) begin
      if (core_reset_edges <= 4 && core_ready !== 1'b0)
        fail($sformatf("core_ready rose %0d edges after rst_n rose, before the fourth", core_reset_edges - 1));
      if (core_reset_edges >= 6 && core_ready !== 1'b1)
        fail("core_ready still low five edges after rst_n rose");
    end

    if (core_armed) begin
      if ($isunknown({core_ready, mc_in_ready, rs_ready, mc_out_valid}))
        fail($sformatf("unknown core handshake output: core_ready %b mc_in_ready %b rs_ready %b mc_out_valid %b",
                       core_ready, mc_in_ready, rs_ready, mc_out_valid));

      // no transfer while the core domain is in reset
      if (core_ready !== 1'b1) begin
        if (mc_in_ready !== 1'b0) fail("mc_in_ready high while core_ready is low");
        if (rs_ready !== 1'b0) fail("rs_ready high while core_ready is low");
        if (mc_out_valid !== 1'b0) fail("mc_out_valid high while core_ready is low");
        credits_counted = 0;
        beats_sent = 0;
        data_zero_pending = 1;
      end

      // first cycle after core_ready rises
      if (core_ready === 1'b1 && previous_core_ready !== 1'b1) begin
        if (rs_ready !== 1'b1) fail("rs_ready low in the first cycle after core_ready rose");
        if (LANES == 2 && mc_in_ready !== 1'b1) fail("mc_in_ready low in the first cycle after core_ready rose");
        data_armed = 1;
      end

      // output register: 0 after reset, held while valid is low
      if (data_armed && core_ready === 1'b1) begin
        if (mc_out_valid === 1'b1 && $isunknown({mc_out_data, mc_out_last}))
          fail("unknown mc_out_data or mc_out_last with mc_out_valid");
        if (data_zero_pending && mc_out_valid === 1'b0 && (mc_out_data !== '0 || mc_out_last !== 1'b0))
          fail("mc_out_data or mc_out_last not 0 after reset");
        if (mc_out_valid === 1'b1) data_zero_pending = 0;
        if (previous_core_ready === 1'b1 && mc_out_valid === 1'b0 &&
            (mc_out_data !== previous_data || mc_out_last !== previous_last))
          fail("mc_out_data or mc_out_last changed while mc_out_valid was low");
      end

      // credit: a beat needs a credit returned at an earlier edge
      if (core_ready === 1'b1) begin
        if (mc_out_valid === 1'b1) begin
          if (beats_sent >= credits_counted)
            fail($sformatf("dS beat sent without credit (%0d beats, %0d credits)", beats_sent + 1, credits_counted));
          beats_sent++;
        end
        if (mc_out_credit === 1'b1) credits_counted++;
      end

      // one lane takes a beat at most every other cycle
      if (LANES == 1 && mc_in_ready === 1'b1 && previous_mc_in_ready === 1'b1)
        fail("mc_in_ready high in two consecutive cycles with one lane");
    end

    previous_core_ready = core_ready;
    previous_mc_in_ready = mc_in_ready;
    previous_data = mc_out_data;
    previous_last = mc_out_last;
  end

  // Core outputs come from registers of clk
  always @(posedge core_ready or negedge core_ready or posedge mc_in_ready or negedge mc_in_ready or
           posedge rs_ready or negedge rs_ready or posedge mc_out_valid or negedge mc_out_valid or
           posedge mc_out_last or negedge mc_out_last)
    if (core_armed && $realtime != clk_edge_time)
      fail("a core handshake output changed between clk edges");

  always @(mc_out_data)
    if (data_armed && $realtime != clk_edge_time)
      fail("mc_out_data changed between clk edges");

  // APB samples
  always @(posedge apb_clk) begin
    apb_edges++;
    apb_edge_time = $realtime;
    if ((apb_rst_n === 1'b1) != apb_reset_level) begin
      apb_reset_level = apb_rst_n === 1'b1;
      apb_reset_edges = 1;
      apb_active = 0;
    end else begin
      apb_reset_edges++;
    end

    if (!apb_reset_level) begin
      if (apb_reset_edges >= 3) begin
        apb_armed = 1;
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail($sformatf("apb_pready %b or apb_pslverr %b during the APB reset", apb_pready, apb_pslverr));
      end
    end else if (apb_armed && apb_reset_edges <= 5) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
        fail($sformatf("apb_pready %b or apb_pslverr %b before the APB domain left reset", apb_pready, apb_pslverr));
    end

    if (apb_armed) begin
      if ($isunknown({apb_pready, apb_pslverr})) fail("unknown apb_pready or apb_pslverr");
      if (apb_pready !== 1'b1 && apb_prdata !== 32'd0)
        fail($sformatf("apb_prdata %h while apb_pready is low", apb_prdata));
      // the master drops an access when apb_rst_n falls, which the slave
      // sees only two edges later
      if (apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1) &&
          (apb_reset_level || apb_reset_edges > 2))
        fail("apb_pready high outside an access phase");
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fail("unknown apb_prdata with apb_pready");

      // completion bound, counted from the setup phase
      if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
        apb_active = 1;
        apb_setup_edge = apb_edges;
      end else if (apb_active && apb_psel === 1'b1 && apb_penable === 1'b1) begin
        if (apb_pready === 1'b1) begin
          apb_active = 0;
          if (int'(apb_edges - apb_setup_edge) > longest_apb_access)
            longest_apb_access = int'(apb_edges - apb_setup_edge);
        end else if (int'(apb_edges - apb_setup_edge) >= APB_BOUND) begin
          fail($sformatf("APB access not complete %0d apb_clk cycles after its setup phase",
                         apb_edges - apb_setup_edge));
          apb_active = 0;
        end
      end else if (apb_psel !== 1'b1) begin
        apb_active = 0;
      end
    end
  end

  // APB outputs come from registers of apb_clk
  always @(posedge apb_pready or negedge apb_pready or posedge apb_pslverr or negedge apb_pslverr)
    if (apb_armed && $realtime != apb_edge_time)
      fail("apb_pready or apb_pslverr changed between apb_clk edges");

  always @(apb_prdata)
    if (apb_armed && $realtime != apb_edge_time)
      fail("apb_prdata changed between apb_clk edges");

endmodule
