// Shift test of every scan chain of a gate-level netlist at once.
`timescale 1ns / 1ps

`ifndef DUT
`define DUT tqr_slice
`endif

module scan_flush_tb;

  parameter int CHAINS = 2;
  localparam int REPORTS = 4;                 // mismatches printed per chain

  logic              clk = 1'b1;              // first edge after the first bit is driven
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int edges = 0;

  always #5 clk = ~clk;
  always @(posedge clk) edges <= edges + 1;

  // The functional inputs stay unconnected. With scan_en high every flop takes SI, and every
  // clock gate is open through its test enable.
  `DUT dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int errors [CHAINS];

  // Bit that a chain takes at a cycle: alternating, a walking one, a walking zero, then random.
  // Each chain starts at its own place in every pattern, so that two chains of the same length
  // crossed over do not pass.
  function automatic bit pattern(int chain, int cycle, int phase_cycles);
    int phase = cycle / phase_cycles;
    int offset = cycle % phase_cycles;
    case (phase)
      0: return bit'((offset + chain) % 2);
      1: return offset == chain;
      2: return offset != chain;
      default: return bit'($urandom);
    endcase
  endfunction

  initial begin
    string table_file;
    int file;
    int longest = 0;
    int seed = 1;
    int phase_cycles;
    int total_cycles;
    int failed = 0;
    bit expected;

    // CHAIN TABLE
    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "no +chains=FILE");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    file = $fopen(table_file, "r");
    if (file == 0) $fatal(1, "cannot open %s", table_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%h %h", length[chain], inverted[chain]) != 2) $fatal(1, "%s holds fewer than %0d chains", table_file, CHAINS);
      if (length[chain] > longest) longest = length[chain];
    end
    $fclose(file);
    phase_cycles = longest + CHAINS;
    total_cycles = 4 * phase_cycles + longest;

    // SHIFT AND COMPARE
    // After an edge, a chain of length L shows the bit driven L edges before, inverted once
    // for each flop and inverter on the way.
    while (edges <= total_cycles) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          expected = sent[chain][edges - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORTS) $display("MISMATCH chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            errors[chain]++;
          end
        end
        sent[chain].push_back(pattern(chain, edges, phase_cycles));
        scan_in[chain] = sent[chain][edges];
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %0d bits compared, %0d mismatches", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 4 * phase_cycles) failed++;
    end
    if (failed != 0) $fatal(1, "FAIL: %0d of %0d chains", failed, CHAINS);
    $display("PASS: %0d chains, %0d cycles", CHAINS, total_cycles);
    $finish;
  end

endmodule
