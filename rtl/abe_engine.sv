// Pediment-ABE engine: the input buffer, row statistics, broadcast, eight
// tiles, collection and staging with the credit output, the sink unit and
// the APB slave, with a reset synchronizer for each clock
module abe_engine
  import abe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          apb_clk,
  input  logic          apb_rst_n,

  // APB
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  // Score link
  input  logic          mc_in_valid,
  output logic          mc_in_ready,
  input  logic [1023:0] mc_in_data,
  input  logic [7:0]    mc_in_tag,
  input  logic [6:0]    mc_in_head,
  input  logic          mc_in_last,
  input  logic          mc_in_sink,
  input  logic          mc_in_release,

  // Credit link
  output logic          mc_out_valid,
  output logic [255:0]  mc_out_data,
  output logic          mc_out_last,
  input  logic          mc_out_credit,

  // Row-statistics link
  input  logic          rs_valid,
  output logic          rs_ready,
  input  logic [63:0]   rs_data,
  input  logic [7:0]    rs_tag,

  output logic          core_ready,

  // Scan
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [4:0]    scan_in,
  output logic [4:0]    scan_out
);

  // Chains are stitched after placement
  assign scan_out = 5'd0;

  // Resets
  logic core_reset_n;
  logic core_reset_early_n;
  logic apb_reset_n;

  abe_reset_sync #(
    .EARLY(1'b1)
  ) core_reset_sync (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_early_n(core_reset_early_n),
    .reset_out_n(core_reset_n)
  );

  abe_reset_sync apb_reset_sync (
    .clk(apb_clk),
    .reset_in_n(apb_rst_n),
    .test_mode(test_mode),
    .reset_early_n(),
    .reset_out_n(apb_reset_n)
  );

  assign core_ready = core_reset_n;

  // Input buffer
  logic [7:0]    front_tag;
  logic [7:0]    after_tag;
  logic          front_stats_valid;
  logic          after_stats_valid;
  logic          row_read;
  logic          row_release;
  logic          row_hold;
  logic          throttle;
  logic          throttle_next;
  logic          read_valid;
  logic          read_first;
  logic          read_last;
  logic          read_sink;
  logic [6:0]    read_head;
  logic [1023:0] read_data;

  abe_input_buffer input_buffer (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .mc_in_valid(mc_in_valid),
    .mc_in_ready(mc_in_ready),
    .mc_in_data(mc_in_data),
    .mc_in_tag(mc_in_tag),
    .mc_in_head(mc_in_head),
    .mc_in_last(mc_in_last),
    .mc_in_sink(mc_in_sink),
    .mc_in_release(mc_in_release),
    .front_tag(front_tag),
    .after_tag(after_tag),
    .front_stats_valid(front_stats_valid),
    .after_stats_valid(after_stats_valid),
    .row_read(row_read),
    .row_release(row_release),
    .row_hold(row_hold),
    .throttle(throttle),
    .throttle_next(throttle_next),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .read_sink(read_sink),
    .read_head(read_head),
    .read_data(read_data)
  );

  // Row statistics
  logic [63:0] stats_data;

  abe_row_stats row_stats (
    .clk(clk),
    .rst_n(core_reset_n),
    .core_ready(core_ready),
    .rs_valid(rs_valid),
    .rs_ready(rs_ready),
    .rs_data(rs_data),
    .rs_tag(rs_tag),
    .front_tag(front_tag),
    .after_tag(after_tag),
    .front_stats_valid(front_stats_valid),
    .after_stats_valid(after_stats_valid),
    .row_read(row_read),
    .row_release(row_release),
    .row_hold(row_hold),
    .read_data(stats_data)
  );

  // Broadcast register
  logic         stall;
  logic         bc_valid;
  logic         bc_last;
  logic [511:0] bc_s;
  logic [511:0] bc_dp;
  logic [31:0]  bc_l;
  logic [31:0]  bc_d;

  abe_broadcast broadcast (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .stall(stall),
    .read_valid(read_valid),
    .read_first(read_first),
    .read_last(read_last),
    .read_data(read_data),
    .stats_data(stats_data),
    .bc_valid(bc_valid),
    .bc_last(bc_last),
    .bc_s(bc_s),
    .bc_dp(bc_dp),
    .bc_l(bc_l),
    .bc_d(bc_d)
  );

  // Tiles, tile t on key columns 2t and 2t+1
  logic [255:0] result;
  logic [7:0]   result_valid;

  for (genvar t = 0; t < 8; t++) begin : g_tile
    abe_tile tile (
      .clk(clk),
      .rst_n(core_reset_n),
      .stall(stall),
      .bc_valid(bc_valid),
      .bc_s(bc_s[64*t +: 64]),
      .bc_dp(bc_dp[64*t +: 64]),
      .bc_l(bc_l),
      .bc_d(bc_d),
      .res_valid(result_valid[t]),
      .res_ds(result[32*t +: 32]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(4'd0),
      .scan_out()
    );
  end

  // Collection, staging and credit output
  logic credit_overflow;

  abe_staging staging (
    .clk(clk),
    .rst_n(core_reset_n),
    .output_rst_n(core_reset_early_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .bc_valid(bc_valid),
    .bc_last(bc_last),
    .stall(stall),
    .throttle(throttle),
    .throttle_next(throttle_next),
    .result(result),
    .credit_overflow(credit_overflow),
    .mc_out_valid(mc_out_valid),
    .mc_out_data(mc_out_data),
    .mc_out_last(mc_out_last),
    .mc_out_credit(mc_out_credit)
  );

  // Sink unit and the core half of the APB crossing
  logic        request;
  logic        request_write;
  logic        request_partial;
  logic [6:0]  request_head;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] acknowledge_data;

  abe_sink sink (
    .clk(clk),
    .rst_n(core_reset_n),
    .trigger(read_valid && read_first && read_sink),
    .trigger_head(read_head),
    .stats_data(stats_data),
    .request(request),
    .request_write(request_write),
    .request_partial(request_partial),
    .request_head(request_head),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

  // APB slave
  abe_apb apb (
    .apb_clk(apb_clk),
    .rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_ready(core_ready),
    .credit_overflow(credit_overflow),
    .request(request),
    .request_write(request_write),
    .request_partial(request_partial),
    .request_head(request_head),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_data(acknowledge_data)
  );

endmodule
