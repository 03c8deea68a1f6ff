// Tile of the engine: port registers for one broadcast beat, LANES lanes and
// the output register. The stall input is registered once more here, and
// while that register is set every port, lane and output register holds
// through its clock gate. With one lane the beat's two columns go through the
// lane in successive cycles and the output register takes both results at once.
module abe_tile
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stall,
  input  logic        bc_valid,
  input  logic [63:0] bc_s,
  input  logic [63:0] bc_dp,
  input  logic [31:0] bc_l,
  input  logic [31:0] bc_d,
  output logic        res_valid,
  output logic [31:0] res_ds,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int N = LANE_DEPTH;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  // Reset and stall registers
  logic reset_q;
  logic stall_q;
  logic advance;

  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  // Gates stay open in reset so that the valid bits clear behind a stall
  assign advance = !stall_q || reset_q;

  // Control bits
  logic control_clk;

  abe_clock_gate control_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  logic         port_valid_q;
  logic         phase_q;
  logic         port_load;
  logic [N-1:1] stage_valid_q;
  logic [N-1:1] stage_column_q;

  if (LANES == 2) begin : g_two_control
    assign port_load = 1'b1;
    assign phase_q = 1'b0;
    assign stage_column_q = '0;
  end else begin : g_one_control
    // The port holds for the second column, and the top sends no beat then
    assign port_load = !port_valid_q || phase_q;

    always_ff @(posedge control_clk) begin
      if (reset_q) begin
        phase_q <= 1'b0;
      end else begin
        phase_q <= port_valid_q && !phase_q;
      end
    end

    always_ff @(posedge control_clk) begin
      stage_column_q[1] <= phase_q;
      for (int k = 2; k < N; k++) begin
        stage_column_q[k] <= stage_column_q[k-1];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset_q) begin
      port_valid_q <= 1'b0;
    end else if (port_load) begin
      port_valid_q <= bc_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset_q) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= {stage_valid_q[N-2:1], port_valid_q};
    end
  end

  // Port registers
  logic        port_clk;
  logic [63:0] s_q;
  logic [63:0] dp_q;
  logic [31:0] l_q;
  logic [31:0] d_q;

  abe_clock_gate port_gate (
    .clk(clk),
    .enable(advance && port_load),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    s_q <= bc_s;
    dp_q <= bc_dp;
    l_q <= bc_l;
    d_q <= bc_d;
  end

  // Lanes
  logic [31:0] lane_s [LANES];
  logic [31:0] lane_dp [LANES];
  logic [15:0] lane_ds [LANES];

  if (LANES == 2) begin : g_two_inputs
    assign lane_s[0] = s_q[31:0];
    assign lane_s[1] = s_q[63:32];
    assign lane_dp[0] = dp_q[31:0];
    assign lane_dp[1] = dp_q[63:32];
  end else begin : g_one_input
    assign lane_s[0] = phase_q ? s_q[63:32] : s_q[31:0];
    assign lane_dp[0] = phase_q ? dp_q[63:32] : dp_q[31:0];
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    abe_lane lane (
      .clk(clk),
      .advance(advance),
      .test_enable(scan_en),
      .s(lane_s[j]),
      .l(l_q),
      .dp(lane_dp[j]),
      .d(d_q),
      .ds(lane_ds[j])
    );
  end

  // Output register
  logic        output_clk;
  logic        output_load;
  logic [31:0] output_ds;

  assign output_load = stage_valid_q[N-1] && (LANES == 2 || stage_column_q[N-1]);

  // The output registers hold at the edge at which the reset acts, where the
  // gates stay open for the valid bits
  logic output_advance;

  assign output_advance = !stall_q && !reset_q;

  abe_clock_gate output_gate (
    .clk(clk),
    .enable(output_advance && output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  if (LANES == 2) begin : g_two_output
    assign output_ds = {lane_ds[1], lane_ds[0]};
  end else begin : g_one_output
    logic        first_clk;
    logic [15:0] first_ds_q;

    abe_clock_gate first_gate (
      .clk(clk),
      .enable(output_advance && stage_valid_q[N-1] && !stage_column_q[N-1]),
      .test_enable(scan_en),
      .gated_clk(first_clk)
    );

    always_ff @(posedge first_clk) begin
      first_ds_q <= lane_ds[0];
    end

    assign output_ds = {lane_ds[0], first_ds_q};
  end

  always_ff @(posedge output_clk) begin
    res_ds <= output_ds;
  end

  // A held result is presented once
  always_ff @(posedge clk) begin
    if (reset_q) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= !stall_q && output_load;
    end
  end

endmodule
