// Broadcast register: the beat read from the input buffer, with the row's L
// and D taken on its first beat and held for the rest of the row
module abe_broadcast (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          stall,

  // Read data of the input buffer and the row-statistics store
  input  logic          read_valid,
  input  logic          read_first,
  input  logic          read_last,
  input  logic [1023:0] read_data,
  input  logic [63:0]   stats_data,

  // To the tiles
  output logic          bc_valid,
  output logic          bc_last,
  output logic [511:0]  bc_s,
  output logic [511:0]  bc_dp,
  output logic [31:0]   bc_l,
  output logic [31:0]   bc_d
);

  // Valid holds while the stall register is set. A read is issued only when
  // the stall register will be clear at the edge that takes its data, so the
  // data registers load on read_valid alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_last <= 1'b0;
    end else if (!stall) begin
      bc_valid <= read_valid;
      bc_last <= read_last;
    end
  end

  // S and dP, one clock gate for the slice of each tile
  logic [7:0] slice_clk;

  for (genvar t = 0; t < 8; t++) begin : g_slice
    abe_clock_gate slice_gate (
      .clk(clk),
      .enable(read_valid),
      .test_enable(scan_en),
      .gated_clk(slice_clk[t])
    );

    logic [63:0] s_q;
    logic [63:0] dp_q;

    always_ff @(posedge slice_clk[t]) begin
      s_q <= read_data[64*t +: 64];
      dp_q <= read_data[512 + 64*t +: 64];
    end

    assign bc_s[64*t +: 64] = s_q;
    assign bc_dp[64*t +: 64] = dp_q;
  end

  // L and D of the row
  logic stats_clk;

  abe_clock_gate stats_gate (
    .clk(clk),
    .enable(read_valid && read_first),
    .test_enable(scan_en),
    .gated_clk(stats_clk)
  );

  always_ff @(posedge stats_clk) begin
    bc_l <= stats_data[31:0];
    bc_d <= stats_data[63:32];
  end

endmodule
