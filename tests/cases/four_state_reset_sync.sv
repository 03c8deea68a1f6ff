// Bad input for the four-state check: a reset synchronizer whose output
// never leaves its unknown start, in place of rtl/abe_reset_sync.sv
module abe_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  always_ff @(posedge clk) begin
    reset_out_n <= reset_out_n;
  end

endmodule
