// Collection, dS staging and credit output. The collection register takes
// the tile results every cycle and writes a valid beat into the staging bank
// of its sequence parity at the next edge, ahead of any read of that bank. A
// beat is read once a credit is held, and the stall request counts the free
// entries less the beats still on their way, which a shadow of the tiles'
// valid bits tells in advance.
module abe_staging
  import abe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic         scan_en,

  // Broadcast register
  input  logic         bc_valid,
  input  logic         bc_last,

  // Stall register to the tiles, and the read throttle of the input buffer
  output logic         stall,
  output logic         throttle,

  // Tile results, tile t in [32t+31:32t]
  input  logic [255:0] result,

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

  // Occupancy: beats written and not yet read
  logic [9:0] occupancy;
  logic [9:0] committed;
  logic       read_issue;

  assign committed = occupancy + 10'(collect_valid) + 10'(presented);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else if (collect_valid && !read_issue) begin
      occupancy <= occupancy + 10'd1;
    end else if (!collect_valid && read_issue) begin
      occupancy <= occupancy - 10'd1;
    end
  end

  // Stall at two free entries or fewer. Reads of the input buffer stop while
  // four or fewer were free a cycle ago: the count rises by one a cycle at
  // most, so three or fewer are free now and a read issued now never meets a
  // set stall register at the edge that takes its data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall <= 1'b0;
      throttle <= 1'b0;
    end else begin
      stall <= committed >= 10'(ENTRIES - 2);
      throttle <= committed >= 10'(ENTRIES - 4);
    end
  end

  // Write pointer and row ends of the staged beats
  logic [8:0]         write_pointer;
  logic [ENTRIES-1:0] last_flags;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 9'(collect_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (collect_valid && write_pointer == 9'(e)) begin
        last_flags[e] <= collect_last;
      end
    end
  end

  // Credits
  logic       credit_q;
  logic [9:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      credits <= '0;
    end else begin
      credit_q <= mc_out_credit;
      if (credit_q && !read_issue) begin
        credits <= credits + 10'd1;
      end else if (!credit_q && read_issue) begin
        credits <= credits - 10'd1;
      end
    end
  end

  // Read issue: a beat written by the next edge, a credit, and no write to
  // the same bank at the edge of the read
  logic [8:0] read_pointer;
  logic [8:0] read_pointer_q;
  logic       read_enable_q;
  logic       next_write_bank;

  assign next_write_bank = write_pointer[0] ^ collect_valid;
  assign read_issue = (occupancy != 10'd0 || collect_valid) && credits != 10'd0 && !(presented && next_write_bank == read_pointer[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_enable_q <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 9'(read_issue);
      read_enable_q <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_pointer_q <= read_pointer;
    end
  end

  // Macros, bank b holds beats of sequence parity b, two macros wide
  logic [127:0] bank_data [2][2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [7:0] address;

    assign read_here = read_enable_q && (read_pointer_q[0] == 1'(b));
    assign write_here = collect_valid && (write_pointer[0] == 1'(b));
    assign address = write_here ? write_pointer[8:1] : read_pointer_q[8:1];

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

  // Data stage. The row end is looked up here, a cycle after the issue, when
  // the beat's flag has been written even if the beat came straight from the
  // collection register.
  logic data_valid;
  logic data_bank;
  logic data_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_enable_q;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_pointer_q[0];
    data_last <= last_flags[read_pointer_q];
  end

  // Output register, cleared by reset and held between beats
  logic output_valid_q;
  logic output_clk;

  abe_clock_gate output_gate (
    .clk(clk),
    .enable(data_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
    end else begin
      output_valid_q <= data_valid;
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      mc_out_data <= '0;
      mc_out_last <= 1'b0;
    end else begin
      mc_out_data <= data_bank ? {bank_data[1][1], bank_data[1][0]} : {bank_data[0][1], bank_data[0][0]};
      mc_out_last <= data_last;
    end
  end

  assign mc_out_valid = output_valid_q && core_ready;

endmodule
