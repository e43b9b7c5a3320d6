// Scan shift testbench

`timescale 1ps/1ps

module wbf_scan_tb;

  `include "scan_chains.svh"

  localparam int SHIFT_PERIOD = 10000;
  localparam int PATTERN = 96;
  localparam int FLUSH = LONGEST + 8;
  localparam int CYCLES = FLUSH + LONGEST + PATTERN + 8;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0] lfsr [CHAINS];
  int failures = 0;

  wbf_scan_dut dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(SHIFT_PERIOD / 2) clk = !clk;

  // Zeros to flush every chain, then a one and a pseudo-random pattern
  function automatic logic pattern_bit(int chain, int cycle);
    logic [31:0] next;
    if (cycle < FLUSH) begin
      return 1'b0;
    end
    if (cycle == FLUSH) begin
      lfsr[chain] = 32'h1234_5677 + 32'(chain) * 32'h0101_0101;
      return 1'b1;
    end
    next = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    lfsr[chain] = next;
    return next[0];
  endfunction

  // Measure one chain and compare it with its stitch record
  task automatic judge(int chain);
    logic steady;
    int length;
    int reproduced;
    steady = seen[FLUSH][chain];
    if ($isunknown(steady)) begin
      $error("scan: chain %0d: scan_out[%0d] is %b after %0d flush cycles", chain, chain, steady, FLUSH);
      failures++;
      return;
    end
    length = -1;
    for (int cycle = FLUSH; cycle < CYCLES; cycle++) begin
      if ($isunknown(seen[cycle][chain])) begin
        $error("scan: chain %0d: scan_out[%0d] is unknown in shift cycle %0d", chain, chain, cycle);
        failures++;
        return;
      end
      if (seen[cycle][chain] !== steady) begin
        length = cycle - FLUSH;
        break;
      end
    end
    if (length < 0) begin
      $error("scan: chain %0d: the pattern never reached scan_out[%0d]", chain, chain);
      failures++;
      return;
    end
    reproduced = 0;
    for (int cycle = FLUSH + length; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ steady)) begin
        $error("scan: chain %0d: bit %0d of the pattern is wrong at scan_out[%0d]", chain, reproduced, chain);
        failures++;
        return;
      end
      reproduced++;
    end
    $display("scan: chain %0d: length %0d (stitched %0d), %s (expected %s), %0d pattern bits reproduced",
             chain, length, LENGTH[chain], steady ? "inverted" : "not inverted",
             INVERTED[chain] ? "inverted" : "not inverted", reproduced);
    if (length != LENGTH[chain]) begin
      $error("scan: chain %0d: length %0d, stitched with %0d flops", chain, length, LENGTH[chain]);
      failures++;
    end
    if (steady != INVERTED[chain]) begin
      $error("scan: chain %0d: polarity differs from the chain's inversions", chain);
      failures++;
    end
  endtask

  // Sample the outputs and drive the next bits between rising edges
  initial begin
    $display("scan: %0d chains, longest %0d, %0d shift cycles at %0d ps", CHAINS, LONGEST, CYCLES, SHIFT_PERIOD);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = pattern_bit(chain, cycle);
      end
      scan_in = sent[cycle];
      if (cycle % 1000 == 0) begin
        $display("scan: shift cycle %0d", cycle);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
    end
    if (failures == 0) begin
      $display("scan: PASS, %0d chains shift their patterns", CHAINS);
    end else begin
      $display("scan: FAIL, %0d faults", failures);
    end
    $finish;
  end

endmodule
