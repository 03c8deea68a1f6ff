// Reset synchronizer: asynchronous assertion, release through two flops,
// test_mode bypass, then two plain flops that give the domain's reset
module abe_reset_sync (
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

  // A cycle ahead of the domain's reset, for registers that must hold or
  // clear at the edge at which that reset is first seen
  assign reset_early_n = stage_q;

endmodule
