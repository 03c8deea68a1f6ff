// Reset synchronizer: asynchronous assertion, release through two flops,
// test_mode bypass, then two plain flops that give the domain's reset
module abe_reset_sync #(
  parameter bit EARLY = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_early_n,
  output logic reset_out_n
);

  // Synchronizer, the only flops of the design with an asynchronous reset
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Bypass in test mode
  logic released;

  assign released = test_mode ? reset_in_n : sync_q;

  // Both reset edges leave these flops at clock edges, so the reset is timed as data
  logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= released;
    reset_out_n <= stage_q;
  end

  // A cycle ahead of the domain's reset, for registers that must clear at
  // the edge at which that reset is first seen. The copy is placed by its
  // own loads, so the stages above stay beside the synchronizer.
  if (EARLY) begin : g_early
    logic early_q;

    always_ff @(posedge clk) begin
      early_q <= released;
    end

    assign reset_early_n = early_q;
  end else begin : g_no_early
    assign reset_early_n = 1'b1;
  end

endmodule
