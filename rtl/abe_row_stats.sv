// Row-statistics store: {D, L} by tag in one 256x64 macro, a valid bit per
// entry and a two-entry holding buffer in front of it. The buffer writes its
// oldest entry once that entry's valid bit is clear, in a cycle without a row
// read, and rs_ready comes from the buffer's own count.
module abe_row_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_ready,

  // Row-statistics link
  input  logic        rs_valid,
  output logic        rs_ready,
  input  logic [63:0] rs_data,
  input  logic [7:0]  rs_tag,

  // Rows of the input buffer: the front row and the row behind it
  input  logic [7:0]  front_tag,
  input  logic [7:0]  after_tag,
  output logic        front_stats_valid,
  output logic        after_stats_valid,
  input  logic        row_read,
  input  logic        row_release,
  input  logic        row_hold,

  // {D, L}, valid in the cycle after a row read
  output logic [63:0] read_data
);

  localparam int ENTRIES = 256;

  // Holding buffer, slot 0 is the oldest
  logic [1:0]  hold_count;
  logic [7:0]  hold_tag [2];
  logic [63:0] hold_data [2];
  logic        accept;
  logic        store_write;

  assign rs_ready = core_ready && hold_count != 2'd2;
  assign accept = rs_valid && rs_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      hold_count <= hold_count + 2'(accept) - 2'(store_write);
    end
  end

  // A slot that holds no entry loads the link whether or not it is valid,
  // which keeps rs_valid off the load enables
  always_ff @(posedge clk) begin
    if (store_write) begin
      hold_tag[0] <= (hold_count == 2'd2) ? hold_tag[1] : rs_tag;
      hold_data[0] <= (hold_count == 2'd2) ? hold_data[1] : rs_data;
    end else if (hold_count == 2'd0) begin
      hold_tag[0] <= rs_tag;
      hold_data[0] <= rs_data;
    end
    if (hold_count != 2'd2) begin
      hold_tag[1] <= rs_tag;
      hold_data[1] <= rs_data;
    end
  end

  // Valid bits: set by the store write, cleared by a releasing row read
  logic [ENTRIES-1:0] valid_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_bits <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (store_write && hold_tag[0] == 8'(e)) begin
          valid_bits[e] <= 1'b1;
        end else if (row_release && front_tag == 8'(e)) begin
          valid_bits[e] <= 1'b0;
        end
      end
    end
  end

  // Lookups for the input buffer, with the store write of this cycle
  assign front_stats_valid = valid_bits[front_tag] || (store_write && hold_tag[0] == front_tag);
  assign after_stats_valid = valid_bits[after_tag] || (store_write && hold_tag[0] == after_tag);

  // Whether the entry that will be oldest next cycle is free. Both slots are
  // looked up and the store write chooses last. An entry loaded from the link
  // this cycle is looked up a cycle later, which keeps rs_tag off the lookup
  // path; a clear that this misses only delays the write.
  logic front_free_q;
  logic slot0_free;
  logic slot1_free;

  assign slot0_free = hold_count != 2'd0 && !valid_bits[hold_tag[0]];
  assign slot1_free = hold_count == 2'd2 && !valid_bits[hold_tag[1]] && hold_tag[1] != hold_tag[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_free_q <= 1'b0;
    end else begin
      front_free_q <= store_write ? slot1_free : slot0_free;
    end
  end

  // Macro port: the row read goes first, and is read again while held
  logic       read_enable_q;
  logic [7:0] read_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= row_read || row_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (row_read) begin
      read_tag_q <= front_tag;
    end
  end

  assign store_write = hold_count != 2'd0 && front_free_q && !read_enable_q;

  abe_sram_256x64 sram (
    .clk(clk),
    .enable(read_enable_q || store_write),
    .write(store_write),
    .address(read_enable_q ? read_tag_q : hold_tag[0]),
    .write_data(hold_data[0]),
    .read_data(read_data)
  );

endmodule
