// Input buffer: beats wait in the port register and are written into the
// bank of their sequence parity, where a read of the same bank goes first
// unless the reader is right behind the writer, when the read gives way.
// Beats are read in arrival order three edges after their write, a row's
// first beat once its statistics are valid and, when flagged, four cycles
// after the last flagged row. Reads stop while the staging is near full, so
// every read is taken and the pointer, release and sink trigger move at issue.
module abe_input_buffer
  import abe_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_ready,
  input  logic          scan_en,

  // Score link
  input  logic          mc_in_valid,
  output logic          mc_in_ready,
  input  logic [1023:0] mc_in_data,
  input  logic [7:0]    mc_in_tag,
  input  logic [6:0]    mc_in_head,
  input  logic          mc_in_last,
  input  logic          mc_in_sink,
  input  logic          mc_in_release,

  // Row statistics: valid bits of the front row and the row behind it
  output logic [7:0]    front_tag,
  output logic [7:0]    after_tag,
  input  logic          front_stats_valid,
  input  logic          after_stats_valid,
  output logic          row_read,
  output logic          row_release,

  // Row-statistics read held with a read that gives way
  output logic          row_hold,

  // Staging near full, now and at the next edge
  input  logic          throttle,
  input  logic          throttle_next,

  // Read data, valid in the cycle after the macro read
  output logic          read_valid,
  output logic          read_first,
  output logic          read_last,
  output logic          read_sink,
  output logic [6:0]    read_head,
  output logic [1023:0] read_data
);

  if (LANES != 2) begin : g_lanes_check
    $error("abe_input_buffer issues a beat every cycle and supports LANES = 2 only");
  end

  localparam int BEATS = 128;
  localparam int ROWS = 32;

  // Link handshake
  logic ready_q;
  logic accept;

  assign mc_in_ready = ready_q && core_ready;
  assign accept = mc_in_valid && mc_in_ready;

  // Sequence of the next beat on the link
  logic [6:0] link_sequence;
  logic       link_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_sequence <= '0;
      link_first <= 1'b1;
    end else if (accept) begin
      link_sequence <= link_sequence + 7'd1;
      link_first <= mc_in_last;
    end
  end

  // Row end of every buffered beat. The entry of the next beat loads the link
  // in every cycle while the buffer has room, which keeps mc_in_valid off the
  // load enables; the entry keeps its value once the beat is taken.
  logic [BEATS-1:0] last_flags;
  logic [7:0]       held_count;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BEATS; b++) begin
      if (link_sequence == 7'(b) && held_count != 8'(BEATS)) begin
        last_flags[b] <= mc_in_last;
      end
    end
  end

  // Row sideband, written on a row's first beat, read when that beat is issued
  logic [7:0] row_tag [ROWS];
  logic [6:0] row_head [ROWS];
  logic       row_sink [ROWS];
  logic       row_release_flag [ROWS];
  logic [4:0] row_write;
  logic [4:0] row_front;
  logic [5:0] row_count;
  logic       row_push;
  logic       row_pop;

  assign row_push = accept && link_first;

  // The free entry at row_write loads the link in every cycle, as the row ends do
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (row_write == 5'(r) && row_count != 6'(ROWS)) begin
        row_tag[r] <= mc_in_tag;
        row_head[r] <= mc_in_head;
        row_sink[r] <= mc_in_sink;
        row_release_flag[r] <= mc_in_release;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write <= '0;
      row_front <= '0;
      row_count <= '0;
    end else begin
      row_write <= row_write + 5'(row_push);
      row_front <= row_front + 5'(row_pop);
      row_count <= row_count + 6'(row_push) - 6'(row_pop);
    end
  end

  // Front row in a register, so that the issue decision starts from flops
  logic [4:0] row_after_front;
  logic [6:0] front_head;
  logic       front_sink;
  logic       front_release;

  assign row_after_front = row_front + 5'd1;

  always_ff @(posedge clk) begin
    if (row_pop && row_count > 6'd1) begin
      front_tag <= row_tag[row_after_front];
      front_head <= row_head[row_after_front];
      front_sink <= row_sink[row_after_front];
      front_release <= row_release_flag[row_after_front];
    end else if (row_pop || row_count == 6'd0) begin
      front_tag <= mc_in_tag;
      front_head <= mc_in_head;
      front_sink <= mc_in_sink;
      front_release <= mc_in_release;
    end
  end

  // Tag of the row behind the front, also in a register
  logic [4:0] row_second_after_front;

  assign row_second_after_front = row_front + 5'd2;

  always_ff @(posedge clk) begin
    if (row_pop && row_count > 6'd2) begin
      after_tag <= row_tag[row_second_after_front];
    end else if (row_pop || row_count <= 6'd1) begin
      after_tag <= mc_in_tag;
    end
  end

  // Whether the front row's statistics are valid, from a lookup one cycle
  // earlier that includes a store write of that cycle. When the front moves
  // to the row behind it, that row's lookup is used, cleared if the front's
  // release frees the same tag. A front taken from the link is looked up in
  // the next cycle, still ahead of its first read.
  logic front_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_ready_q <= 1'b0;
    end else if (row_pop && row_count > 6'd1) begin
      front_ready_q <= after_stats_valid && !(front_release && front_tag == after_tag);
    end else if (row_pop || row_count == 6'd0) begin
      front_ready_q <= 1'b0;
    end else begin
      front_ready_q <= front_stats_valid;
    end
  end

  // Port register
  logic         port_valid;
  logic [6:0]   port_sequence;
  logic [255:0] port_word [4];
  logic [3:0]   port_clk;

  for (genvar m = 0; m < 4; m++) begin : g_port_word
    abe_clock_gate port_gate (
      .clk(clk),
      .enable(accept),
      .test_enable(scan_en),
      .gated_clk(port_clk[m])
    );

    // Macro column m holds S and dP of key columns 4m to 4m+3
    logic [255:0] word_q;

    always_ff @(posedge port_clk[m]) begin
      word_q <= {mc_in_data[512 + 128*m +: 128], mc_in_data[128*m +: 128]};
    end

    assign port_word[m] = word_q;
  end

  // Read control, one edge before the macro read
  logic       read_enable_q;
  logic       read_bank_q;
  logic [5:0] read_address_q;
  logic       read_yield_q;

  // Write unless a read of the same bank goes first
  logic write_blocked;
  logic port_write;

  assign write_blocked = port_valid && read_enable_q && (read_bank_q == port_sequence[0]) && !read_yield_q;
  assign port_write = port_valid && !write_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept || write_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_sequence <= link_sequence;
    end
  end

  // Macros, bank b holds beats of sequence parity b
  logic [255:0] bank_data [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read_here;
    logic       write_here;
    logic [5:0] address;

    assign read_here = read_enable_q && !read_yield_q && (read_bank_q == 1'(b));
    assign write_here = port_write && (port_sequence[0] == 1'(b));
    assign address = read_here ? read_address_q : port_sequence[6:1];

    for (genvar m = 0; m < 4; m++) begin : g_macro
      abe_sram_64x256 sram (
        .clk(clk),
        .enable(read_here || write_here),
        .write(write_here),
        .address(address),
        .write_data(port_word[m]),
        .read_data(bank_data[b][m])
      );
    end
  end

  // Counts: beats taken and not yet issued, beats stored and not yet issued
  logic [7:0] stored_count;
  logic       written_q;
  logic       issue;

  // The late signals accept and issue choose among counts worked out ahead
  logic [7:0] held_up;
  logic [7:0] held_down;
  logic [7:0] stored_up;
  logic [7:0] stored_down;

  assign held_up = held_count + 8'd1;
  assign held_down = held_count - 8'd1;
  assign stored_up = stored_count + 8'd1;
  assign stored_down = stored_count - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      stored_count <= '0;
      written_q <= 1'b0;
    end else begin
      if (accept && !issue) begin
        held_count <= held_up;
      end else if (!accept && issue) begin
        held_count <= held_down;
      end
      if (port_write && !issue) begin
        stored_count <= stored_up;
      end else if (!port_write && issue) begin
        stored_count <= stored_down;
      end
      written_q <= port_write;
    end
  end

  // Read issue
  logic [6:0] read_sequence;
  logic       next_first;
  logic [1:0] sink_spacing;
  logic       available;
  logic       row_go;

  // A beat written at the last edge waits a cycle more
  assign available = stored_count > 8'(written_q);
  assign row_go = front_ready_q && (!front_sink || sink_spacing == 2'd0);
  assign issue = available && !throttle && !read_yield_q && (!next_first || row_go);
  assign row_pop = issue && next_first;
  assign row_read = row_pop;
  assign row_release = row_pop && front_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sequence <= '0;
      next_first <= 1'b1;
      sink_spacing <= '0;
      read_enable_q <= 1'b0;
    end else begin
      read_enable_q <= issue || read_yield_q;
      if (issue) begin
        read_sequence <= read_sequence + 7'd1;
        next_first <= last_flags[read_sequence];
      end
      if (row_pop && front_sink) begin
        sink_spacing <= 2'd3;
      end else if (sink_spacing != 2'd0) begin
        sink_spacing <= sink_spacing - 2'd1;
      end
    end
  end

  // Sideband of the beat being read
  logic       read_first_q;
  logic       read_last_q;
  logic       read_sink_q;
  logic [6:0] read_head_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank_q <= read_sequence[0];
      read_address_q <= read_sequence[6:1];
      read_first_q <= next_first;
      read_last_q <= last_flags[read_sequence];
      read_sink_q <= next_first && front_sink;
      read_head_q <= front_head;
    end
  end

  // Data stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable_q && !read_yield_q;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= read_first_q;
    read_last <= read_last_q;
    read_sink <= read_sink_q;
    read_head <= read_head_q;
  end

  // Each macro column has its own copy of the bank select, so that one
  // register drives only the 256 muxes beside that column
  for (genvar m = 0; m < 4; m++) begin : g_read_data
    logic         bank_d;
    logic [255:0] word;

    always_ff @(posedge clk) bank_d <= read_bank_q;

    assign word = bank_d ? bank_data[1][m] : bank_data[0][m];
    assign read_data[128*m +: 128] = word[127:0];
    assign read_data[512 + 128*m +: 128] = word[255:128];
  end

  // A read that meets a port write of its bank gives way and runs again in
  // the next cycle when at most one other beat is stored. The reader is then
  // right behind the writer and makes up the cycle at the next gap on the
  // link. Read-first would hold the beat in the port register, and that lost
  // cycle meets the next read in the same way, which locks the link at one
  // beat in two. A flagged first beat never gives way, to keep the sink
  // unit's spacing. The throttle must be clear at the next edge, so that the
  // stall register is still clear when the repeated read's data arrives.
  logic yield_allowed;
  logic conflict_if_taken;
  logic conflict_if_idle;

  assign yield_allowed = issue && stored_count <= 8'd2 && !(next_first && front_sink) && !throttle_next;
  assign conflict_if_taken = issue && read_sequence[0] == link_sequence[0];
  assign conflict_if_idle = write_blocked && issue && read_sequence[0] == port_sequence[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_yield_q <= 1'b0;
    end else begin
      read_yield_q <= yield_allowed && (accept ? conflict_if_taken : conflict_if_idle);
    end
  end

  assign row_hold = read_yield_q && read_first_q;

  // Ready for the next cycle: the port register must be free to take a beat.
  // Both cases of this cycle's transfer are worked out apart and chosen last,
  // so that mc_in_valid passes one multiplexer.
  logic blocked_if_taken;
  logic blocked_if_idle;
  logic full_if_taken;
  logic full_if_idle;
  logic rows_full_if_taken;
  logic rows_full_if_idle;
  logic ready_if_taken;
  logic ready_if_idle;

  assign blocked_if_taken = conflict_if_taken && !yield_allowed;
  assign blocked_if_idle = conflict_if_idle && !yield_allowed;
  assign full_if_taken = held_count == 8'(BEATS - 1) && !issue;
  assign full_if_idle = held_count == 8'(BEATS) && !issue;
  assign rows_full_if_taken = (row_count + 6'(link_first) - 6'(row_pop)) == 6'(ROWS) && mc_in_last;
  assign rows_full_if_idle = (row_count - 6'(row_pop)) == 6'(ROWS) && link_first;
  assign ready_if_taken = !blocked_if_taken && !full_if_taken && !rows_full_if_taken;
  assign ready_if_idle = !blocked_if_idle && !full_if_idle && !rows_full_if_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= accept ? ready_if_taken : ready_if_idle;
    end
  end

endmodule
