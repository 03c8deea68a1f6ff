// Sink unit and sink store: each flagged row adds t = -(exp2(s - L) * D) to
// the partial g of its head, in a 128x64 macro holding {g, s} by head. The
// port runs four slots, s read, g read, write and APB, and rows start on slot
// 0 at most every four cycles, so their accesses never meet. A row of the
// same head four cycles behind takes g from the write register, and an APB
// write lands in its own slot or merges into the row whose write it overtakes.
module abe_sink
  import abe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Flagged row taken into the broadcast register, with its {D, L}
  input  logic        trigger,
  input  logic [6:0]  trigger_head,
  input  logic [63:0] stats_data,

  // APB request, held stable while request is high
  input  logic        request,
  input  logic        request_write,
  input  logic        request_partial,
  input  logic [6:0]  request_head,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] acknowledge_data
);

  localparam int SLOT_S_READ = 0;
  localparam int SLOT_G_READ = 1;
  localparam int SLOT_WRITE = 2;
  localparam int SLOT_APB = 3;

  // Schedule in cycles after the s read of a row, from the unit depths. A
  // row is in stage k from 4k+1 to 4k+4 cycles after its s read. s - L starts
  // 2 cycles after the read and e * D at D_CYCLE; the product is ready at
  // PRODUCT_CYCLE and waits TERM_DELAY cycles for the g read of stage
  // G_STAGE, whose sum is written in the stage after.
  localparam int D_CYCLE = 2 + FP_ADD_DEPTH + EXP2_DEPTH;
  localparam int PRODUCT_CYCLE = D_CYCLE + FP_MUL_DEPTH;
  localparam int G_STAGE = (PRODUCT_CYCLE + 1) / 4;
  localparam int TERM_DELAY = 4 * G_STAGE + 2 - PRODUCT_CYCLE;
  localparam int D_STAGE = (D_CYCLE - 1) / 4;
  localparam int STAGES = G_STAGE + 2;
  localparam int W_STAGE = G_STAGE + 1;

  // The sum must be ready in the slot 1 before the write
  if (FP_ADD_DEPTH != 2) begin : g_depth_check
    $error("abe_sink writes the sum two cycles after g + t starts and needs FP_ADD_DEPTH = 2");
  end

  // One-hot slot ring, so that each slot's enables come straight from a flop
  logic [3:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 4'b0001;
    end else begin
      slot <= {slot[2:0], slot[3]};
    end
  end

  // Waiting row, started at the next slot 0
  logic        pending_valid;
  logic [6:0]  pending_head;
  logic [31:0] pending_l;
  logic [31:0] pending_d;
  logic        start;

  assign start = pending_valid && slot[SLOT_S_READ];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (trigger) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trigger) begin
      pending_head <= trigger_head;
      pending_l <= stats_data[31:0];
      pending_d <= stats_data[63:32];
    end
  end

  // Row contexts, advanced after every slot 0
  logic        stage_valid [STAGES];
  logic [6:0]  stage_head [STAGES];
  logic [31:0] stage_l;
  logic [31:0] stage_d [D_STAGE + 1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < STAGES; k++) begin
        stage_valid[k] <= 1'b0;
      end
    end else if (slot[SLOT_S_READ]) begin
      stage_valid[0] <= start;
      for (int k = 1; k < STAGES; k++) begin
        stage_valid[k] <= stage_valid[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot[SLOT_S_READ]) begin
      stage_head[0] <= pending_head;
      stage_l <= pending_l;
      stage_d[0] <= pending_d;
      for (int k = 1; k < STAGES; k++) begin
        stage_head[k] <= stage_head[k-1];
      end
      for (int k = 1; k <= D_STAGE; k++) begin
        stage_d[k] <= stage_d[k-1];
      end
    end
  end

  // Macro port
  logic        port_enable;
  logic        port_write;
  logic [6:0]  port_address;
  logic [63:0] port_write_data;
  logic [63:0] port_read_data;
  logic [63:0] write_word_q;
  logic [63:0] apb_word;
  logic        operation_pending;
  logic        operation_step;
  logic [6:0]  operation_head;

  always_comb begin
    port_write = 1'b0;
    port_write_data = write_word_q;
    if (slot[SLOT_S_READ]) begin
      port_enable = pending_valid;
      port_address = pending_head;
    end else if (slot[SLOT_G_READ]) begin
      port_enable = stage_valid[G_STAGE];
      port_address = stage_head[G_STAGE];
    end else if (slot[SLOT_WRITE]) begin
      port_enable = stage_valid[W_STAGE];
      port_write = 1'b1;
      port_address = stage_head[W_STAGE];
    end else begin
      port_enable = operation_pending;
      port_write = operation_step;
      port_address = operation_head;
      port_write_data = apb_word;
    end
  end

  // A write issued in the cycle the domain enters reset must not reach the store
  abe_sram_128x64 sram (
    .clk(clk),
    .enable(port_enable && rst_n),
    .write(port_write),
    .address(port_address),
    .write_data(port_write_data),
    .read_data(port_read_data)
  );

  // One adder serves both sums: s - L enters in slot 2 and g + t in slot 3,
  // from operand registers loaded after slot 1 and slot 2
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic        operand_subtract;
  logic [31:0] sum;
  logic [31:0] product;
  logic [31:0] product_delay [TERM_DELAY + 1];
  logic        forward;
  logic [31:0] s_keep;

  assign forward = stage_valid[W_STAGE] && stage_head[W_STAGE] == stage_head[G_STAGE];

  always_ff @(posedge clk) begin
    if (slot[SLOT_G_READ]) begin
      operand_a <= port_read_data[31:0];
      operand_b <= stage_l;
      operand_subtract <= 1'b1;
    end else if (slot[SLOT_WRITE]) begin
      operand_a <= forward ? write_word_q[63:32] : port_read_data[63:32];
      operand_b <= {~product_delay[TERM_DELAY][31], product_delay[TERM_DELAY][30:0]};
      operand_subtract <= 1'b0;
    end
  end

  abe_fp_add adder (
    .clk(clk),
    .subtract(operand_subtract),
    .a(operand_a),
    .b(operand_b),
    .sum(sum)
  );

  // s as read, or from the row ahead, for the write
  always_ff @(posedge clk) begin
    if (slot[SLOT_WRITE]) begin
      s_keep <= forward ? write_word_q[31:0] : port_read_data[31:0];
    end
  end

  // e = exp2(s - L), then e * D
  logic [31:0] e;

  abe_exp2 exponential (
    .clk(clk),
    .x(sum),
    .result(e)
  );

  abe_fp_mul #(
    .BF16_RESULT(1'b0)
  ) e_times_d (
    .clk(clk),
    .a(e),
    .b(stage_d[D_STAGE]),
    .product(product)
  );

  // Product aligned to the g read, then negated into t
  assign product_delay[0] = product;

  for (genvar k = 1; k <= TERM_DELAY; k++) begin : g_product_delay
    always_ff @(posedge clk) begin
      product_delay[k] <= product_delay[k-1];
    end
  end

  // APB operation, one at a time, held from the request
  logic        operation_write;
  logic        operation_partial;
  logic [31:0] operation_data;
  logic        operation_read_q;
  logic        apb_write_now;

  assign apb_write_now = slot[SLOT_APB] && operation_pending && operation_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_read_q <= 1'b0;
    end else begin
      operation_read_q <= slot[SLOT_APB] && operation_pending && !operation_step;
    end
  end

  // Word to write back: the read word, or the sink write that follows it,
  // with the APB field in place
  function automatic logic [63:0] with_field(input logic [63:0] word, input logic partial, input logic [31:0] data);
    return partial ? {data, word[31:0]} : {word[63:32], data};
  endfunction

  always_ff @(posedge clk) begin
    if (operation_read_q) begin
      apb_word <= with_field(port_read_data, operation_partial, operation_data);
    end else if (slot[SLOT_WRITE] && stage_valid[W_STAGE] && stage_head[W_STAGE] == operation_head) begin
      apb_word <= with_field(write_word_q, operation_partial, operation_data);
    end
  end

  always_ff @(posedge clk) begin
    if (operation_read_q) begin
      acknowledge_data <= operation_partial ? port_read_data[63:32] : port_read_data[31:0];
    end
  end

  // APB field merged into the row whose g read came before the APB write
  logic        merge_valid;
  logic        merge_partial;
  logic [31:0] merge_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (apb_write_now && stage_valid[G_STAGE] && stage_head[G_STAGE] == operation_head) begin
      merge_valid <= 1'b1;
    end else if (slot[SLOT_G_READ]) begin
      merge_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (apb_write_now) begin
      merge_partial <= operation_partial;
      merge_data <= operation_data;
    end
  end

  // Write register, loaded after slot 1 when the sum is ready
  always_ff @(posedge clk) begin
    if (slot[SLOT_G_READ]) begin
      write_word_q[63:32] <= (merge_valid && merge_partial) ? merge_data : sum;
      write_word_q[31:0] <= (merge_valid && !merge_partial) ? merge_data : s_keep;
    end
  end

  // Request crossing. After a reset the unit waits to see the request low,
  // so a request left high from before is not served twice.
  logic request_seen;
  logic armed;
  logic operation_start;

  abe_sync request_sync (
    .clk(clk),
    .d(request),
    .q(request_seen)
  );

  assign operation_start = armed && request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (operation_start) begin
      armed <= 1'b0;
    end else if (!request_seen && !acknowledge && !operation_pending) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (operation_start) begin
      operation_write <= request_write;
      operation_partial <= request_partial;
      operation_head <= request_head;
      operation_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation_pending <= 1'b0;
      operation_step <= 1'b0;
      acknowledge <= 1'b0;
    end else if (operation_start) begin
      operation_pending <= 1'b1;
      operation_step <= 1'b0;
    end else if (operation_read_q) begin
      operation_pending <= operation_write;
      operation_step <= operation_write;
      acknowledge <= !operation_write;
    end else if (apb_write_now) begin
      operation_pending <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

endmodule
