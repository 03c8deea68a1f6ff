// Drives random bits into every scan chain and checks that each comes out
// of its chain after exactly the chain's length, inverted where the chain
// inverts. Lengths and inversions come from plusargs.
module abe_scan_shifter #(
  parameter int CHAINS = 4,
  parameter int EXTRA = 128
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit invert [CHAINS];
  bit history [CHAINS][$];

  initial begin
    int chains;
    int longest = 0;
    int errors = 0;
    int invert_value;

    scan_in = '0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: the chain list names %0d chains, the design has %0d", chains, CHAINS);
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])
          || !$value$plusargs($sformatf("invert%0d=%%d", k), invert_value)
          || length[k] < 1) begin
        $fatal(1, "SCAN SHIFT FAIL: no length or inversion for chain %0d", k);
      end
      invert[k] = invert_value[0];
      if (length[k] > longest) longest = length[k];
    end

    // The bit driven in cycle c leaves chain k in cycle c + length
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle < length[k] + EXTRA) begin
          if (scan_out[k] !== (history[k][cycle - length[k]] ^ invert[k])) begin
            errors++;
            if (errors <= 10) begin
              $error("chain %0d, cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k],
                     history[k][cycle - length[k]] ^ invert[k]);
            end
          end
        end
        history[k].push_back(1'($urandom));
        scan_in[k] = history[k][cycle];
      end
    end

    if (errors) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d bits came out wrong", errors);
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d bits through %0d flip-flops", k, EXTRA, length[k]);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
