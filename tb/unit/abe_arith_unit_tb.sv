// Unit testbench of abe_fp_add, abe_fp_mul and abe_exp2 against model vectors

module abe_arith_unit_tb;
  import abe_pkg::*;

  localparam int MAX_VECTORS = 100000;
  localparam int OP_ADD = 0;
  localparam int OP_SUB = 1;
  localparam int OP_MUL_FP32 = 2;
  localparam int OP_MUL_BF16 = 3;
  localparam int OP_EXP2 = 4;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // Units under test, all fed the same operands
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] sum;
  logic [31:0] difference;
  logic [31:0] product32;
  logic [15:0] product16;
  logic [31:0] power;

  abe_fp_add add_unit (
    .clk(clk),
    .subtract(1'b0),
    .a(a),
    .b(b),
    .sum(sum)
  );

  abe_fp_add sub_unit (
    .clk(clk),
    .subtract(1'b1),
    .a(a),
    .b(b),
    .sum(difference)
  );

  abe_fp_mul #(
    .BF16_RESULT(1'b0)
  ) mul32_unit (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product32)
  );

  abe_fp_mul #(
    .BF16_RESULT(1'b1)
  ) mul16_unit (
    .clk(clk),
    .a(a),
    .b(b),
    .product(product16)
  );

  abe_exp2 exp2_unit (
    .clk(clk),
    .x(a),
    .result(power)
  );

  // Vectors
  logic [3:0]  vector_op [MAX_VECTORS];
  logic [31:0] vector_a [MAX_VECTORS];
  logic [31:0] vector_b [MAX_VECTORS];
  logic [31:0] vector_expected [MAX_VECTORS];
  int          count;
  int          passed;
  int          failed;

  task automatic load_vectors();
    string path;
    int    handle;
    int    fields;
    logic [3:0]  op;
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] expected;
    if (!$value$plusargs("arith=%s", path)) begin
      $fatal(1, "no +arith=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    count = 0;
    while (!$feof(handle) && count < MAX_VECTORS) begin
      fields = $fscanf(handle, "%h %h %h %h\n", op, x, y, expected);
      if (fields == 4) begin
        vector_op[count] = op;
        vector_a[count] = x;
        vector_b[count] = y;
        vector_expected[count] = expected;
        count++;
      end
    end
    $fclose(handle);
    if (count == 0) begin
      $fatal(1, "no vectors in %s", path);
    end
  endtask

  // Compare the unit that serves a vector, once its depth has passed
  task automatic check(input int index, input int op, input logic [31:0] actual);
    if (index < 0 || index >= count || vector_op[index] != 4'(op)) begin
      return;
    end
    if (actual === vector_expected[index]) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL op %0d a %08x b %08x expected %08x got %08x", op, vector_a[index], vector_b[index], vector_expected[index], actual);
      end
    end
  endtask

  initial begin
    load_vectors();
    passed = 0;
    failed = 0;
    a = '0;
    b = '0;
    for (int t = 0; t < count + 4; t++) begin
      @(negedge clk);
      check(t - FP_ADD_DEPTH, OP_ADD, sum);
      check(t - FP_ADD_DEPTH, OP_SUB, difference);
      check(t - FP_MUL_DEPTH, OP_MUL_FP32, product32);
      check(t - FP_MUL_DEPTH, OP_MUL_BF16, {16'd0, product16});
      check(t - EXP2_DEPTH, OP_EXP2, power);
      if (t < count) begin
        a = vector_a[t];
        b = vector_b[t];
      end
    end
    $display("arith: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != count) begin
      $fatal(1, "arithmetic unit test failed");
    end
    $finish;
  end

endmodule
