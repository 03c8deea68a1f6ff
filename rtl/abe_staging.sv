// Collection, dS staging and credit output. The collection register takes
// the tile results every cycle and writes a valid beat into the staging bank
// of its sequence parity at the next edge, ahead of any read of that bank.
// Beats are read in order against credits, two at once when no write uses
// the banks, and a one-beat queue before the output register holds the
// second. The stall request counts the free entries less the beats still on
// their way, which a shadow of the tiles' valid bits tells in advance.
module abe_staging
  import abe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         output_rst_n,
  input  logic         core_ready,
  input  logic         scan_en,

  // Broadcast register
  input  logic         bc_valid,
  input  logic         bc_last,

  // Stall register to the tiles, and the read throttle of the input buffer
  // with the value it takes at the next edge
  output logic         stall,
  output logic         throttle,
  output logic         throttle_next,

  // Tile results, tile t in [32t+31:32t]
  input  logic [255:0] result,

  // Credit pulse dropped at a full count, held until reset
  output logic         credit_overflow,

  // Credit link
  output logic         mc_out_valid,
  output logic [255:0] mc_out_data,
  output logic         mc_out_last,
  input  logic         mc_out_credit
);

  localparam int N = LANE_DEPTH;
  localparam int ENTRIES = 512;

  // Shadow of the tile control: port register, lane stages, presented result
  logic         shadow_stall;
  logic [N-1:0] shadow_valid;
  logic [N-1:0] shadow_last;
  logic         presented;
  logic         presented_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_stall <= 1'b0;
      shadow_valid <= '0;
      presented <= 1'b0;
    end else begin
      shadow_stall <= stall;
      if (!shadow_stall) begin
        shadow_valid <= {shadow_valid[N-2:0], bc_valid};
      end
      presented <= !shadow_stall && shadow_valid[N-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!shadow_stall) begin
      shadow_last <= {shadow_last[N-2:0], bc_last};
      presented_last <= shadow_last[N-1];
    end
  end

  // Collection register, never holds
  logic         collect_valid;
  logic         collect_last;
  logic [255:0] collect_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      collect_valid <= 1'b0;
    end else begin
      collect_valid <= presented;
    end
  end

  always_ff @(posedge clk) begin
    collect_last <= presented_last;
    collect_data <= result;
  end

  // Occupancy: beats written and not yet read, one or two read a cycle
  logic [9:0] occupancy;
  logic [9:0] committed;
  logic       read_issue;
  logic [1:0] read_count;

  assign committed = occupancy + 10'(collect_valid) + 10'(presented);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + 10'(collect_valid) - 10'(read_count);
    end
  end

  // Stall at two free entries or fewer. Reads of the input buffer stop while
  // four or fewer were free a cycle ago: the count rises by one a cycle at
  // most, so three or fewer are free now and a read issued now never meets a
  // set stall register at the edge that takes its data.
  assign throttle_next = committed >= 10'(ENTRIES - 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      throttle <= 1'b0;
    end else begin
      stall <= committed >= 10'(ENTRIES - 2);
      throttle <= throttle_next;
    end
  end

  // Write pointer and row ends of the staged beats, kept by bank
  logic [8:0]   write_pointer;
  logic [255:0] last_flags [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'(collect_valid);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_flags
    always_ff @(posedge clk) begin
      for (int e = 0; e < 256; e++) begin
        if (collect_valid && write_pointer == {8'(e), 1'(b)}) begin
          last_flags[b][e] <= collect_last;
        end
      end
    end
  end

  // Credits
  logic       credit_q;
  logic       credit_drop;
  logic       credit_accept;
  logic [9:0] credits;

  // The count saturates at 1023. A pulse is dropped only when no beat is
  // issued at its edge, since a pulse and a beat together leave 1023 as it is.
  assign credit_drop = credit_q && credits == 10'd1023 && read_count == 2'd0;
  assign credit_accept = credit_q && !credit_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= '0;
    end else begin
      credit_q <= mc_out_credit;
      credits <= credits + 10'(credit_accept) - 10'(read_count);
    end
  end

  // Sticky overflow for STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_overflow <= 1'b0;
    end else if (credit_drop) begin
      credit_overflow <= 1'b1;
    end
  end

  // Read issue: a beat written by the next edge, a credit, and no write to
  // the same bank at the edge of the read. With no write at that edge the
  // next beat is read from the other bank as well, so that a gap in the
  // writes lets the reads catch up instead of falling into step with them.
  // The second beat waits in the output queue, which must then be free.
  logic [8:0] read_pointer;
  logic       read_pair;
  logic       next_write_bank;
  logic       queue_reserved;

  assign next_write_bank = write_pointer[0] ^ collect_valid;
  assign read_issue = (occupancy != 10'd0 || collect_valid) && credits != 10'd0 && !(presented && next_write_bank == read_pointer[0]);
  assign read_pair = read_issue && !presented && (occupancy > 10'd1 || (occupancy != 10'd0 && collect_valid)) && credits > 10'd1 && !queue_reserved;
  assign read_count = {read_pair, read_issue && !read_pair};

  // Read control register, with each bank's address: beat r and beat r + 1
  // of a pair sit in opposite banks, bank 0 at (r + 1) / 2 and bank 1 at r / 2
  logic       read_enable_q;
  logic       read_pair_q;
  logic       read_bank_q;
  logic [7:0] read_address_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable_q <= 1'b0;
      read_pair_q <= 1'b0;
      queue_reserved <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 9'(read_count);
      read_enable_q <= read_issue;
      read_pair_q <= read_pair;
      queue_reserved <= read_pair || (queue_reserved && read_issue);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_bank_q <= read_pointer[0];
      read_address_q[0] <= read_pointer[8:1] + 8'(read_pointer[0]);
      read_address_q[1] <= read_pointer[8:1];
    end
  end

  // Macros, bank b holds beats of sequence parity b, two macros wide
  logic [127:0] bank_data [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here = read_enable_q && (read_pair_q || read_bank_q == 1'(b));
    assign write_here = collect_valid && (write_pointer[0] == 1'(b));
    assign address = write_here ? write_pointer[8:1] : read_address_q[b];

    for (genvar m = 0; m < 2; m++) begin : g_macro
      abe_sram_256x128 sram (
        .clk(clk),
        .enable(read_here || write_here),
        .write(write_here),
        .address(address),
        .write_data(collect_data[128*m +: 128]),
        .read_data(bank_data[b][m])
      );
    end
  end

  // Data stage. The row ends are looked up here, a cycle after the issue,
  // when a beat's flag has been written even if the beat came straight from
  // the collection register.
  logic       data_valid;
  logic       data_pair;
  logic       data_bank;
  logic [1:0] data_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_pair <= 1'b0;
    end else begin
      data_valid <= read_enable_q;
      data_pair <= read_pair_q;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_bank_q;
    data_last[0] <= last_flags[0][read_address_q[0]];
    data_last[1] <= last_flags[1][read_address_q[1]];
  end

  // Output queue of one beat. The output register takes the queued beat
  // first, else the older beat read, and the queue takes the beat left over.
  logic [255:0] bank_word [2];
  logic         queue_valid;
  logic         queue_bank;
  logic         queue_clk;
  logic [255:0] queue_data;
  logic         queue_last;

  assign bank_word[0] = {bank_data[0][1], bank_data[0][0]};
  assign bank_word[1] = {bank_data[1][1], bank_data[1][0]};
  assign queue_bank = queue_valid ? data_bank : !data_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
    end else begin
      queue_valid <= data_pair || (queue_valid && data_valid);
    end
  end

  abe_clock_gate queue_gate (
    .clk(clk),
    .enable(data_pair || (queue_valid && data_valid)),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_data <= bank_word[queue_bank];
    queue_last <= data_last[queue_bank];
  end

  // Output register, held between beats. Its reset comes a cycle ahead of
  // the domain's, so that it clears at the edge at which mc_out_valid falls
  // instead of taking a beat that the reset drops.
  logic output_valid_q;
  logic output_clk;

  abe_clock_gate output_gate (
    .clk(clk),
    .enable(data_valid || queue_valid || !output_rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= data_valid || queue_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!output_rst_n) begin
      mc_out_data <= '0;
      mc_out_last <= 1'b0;
    end else if (queue_valid) begin
      mc_out_data <= queue_data;
      mc_out_last <= queue_last;
    end else begin
      mc_out_data <= bank_word[data_bank];
      mc_out_last <= data_last[data_bank];
    end
  end

  assign mc_out_valid = output_valid_q && core_ready;

endmodule
