// Two-flop synchronizer for a level that crosses between clocks
module abe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // No reset, so the output follows the source while the receiving side is in reset
  logic meta_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    q <= meta_q;
  end

endmodule
