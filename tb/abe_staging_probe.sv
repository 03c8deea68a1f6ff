`timescale 1ns/1ps
// Staging occupancy, stall register and credit count, seen from inside
module abe_staging_probe (
  input logic       clk,
  input logic       rst_n,
  input logic [9:0] occupancy,
  input logic [9:0] committed,
  input logic       stall,
  input logic       credit_q,
  input logic [9:0] credits,
  input logic [1:0] read_count
);

  import abe_tb_pkg::*;

  // the stall request is raised at 510 of the 512 entries, and the last two
  // are the reserve
  localparam int THRESHOLD = 510;

  bit armed = 0;
  bit previous_stall = 0;

  // Nothing counts before the first reset, because a two-state simulator
  // starts the registers at random values
  always @(posedge clk) begin
    if (rst_n === 1'b0) armed = 1;
    if (armed && rst_n === 1'b1 && !$isunknown({occupancy, committed, stall})) begin
      staging_probed = 1;
      if (occupancy > staging_deepest) staging_deepest = occupancy;
      if (committed >= THRESHOLD) staging_threshold_cycles++;
      if (occupancy > THRESHOLD) staging_reserve_cycles++;
      if (stall) staging_stall_cycles++;
      if (stall && !previous_stall) staging_stall_episodes++;
      previous_stall = stall;
    end

    // registered pulse against the count and the reads issued at this edge
    if (armed && rst_n === 1'b1 && credit_q === 1'b1 && credits === 10'd1023) begin
      if (read_count === 2'd0) staging_full_drops++;
      else staging_full_meetings++;
    end
  end

endmodule

bind abe_staging abe_staging_probe staging_probe (
  .clk(clk),
  .rst_n(rst_n),
  .occupancy(occupancy),
  .committed(committed),
  .stall(stall),
  .credit_q(credit_q),
  .credits(credits),
  .read_count(read_count)
);
