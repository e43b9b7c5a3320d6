// Four-state reset check

module wbf_reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic fma0_credit;
  logic fma1_credit;
  logic perm_credit;
  logic ld_credit;
  logic iss_ready;
  logic [7:0] opnd_valid;
  logic [255:0] opnd_data [8];
  logic [11:0] scan_out;

  int errors = 0;

  // Release timing, in edges after rst_n rises
  localparam int RELEASE_EDGE = 12;
  localparam int DEPTH = 3;
  localparam int SETTLED_EDGES = 2 * RELEASE_EDGE;

  always #533 clk = ~clk;

  wbf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fma0_valid    (1'b0),
    .fma0_tag      (8'd0),
    .fma0_mask     (32'd0),
    .fma0_data     (256'd0),
    .fma0_credit   (fma0_credit),
    .fma1_valid    (1'b0),
    .fma1_tag      (8'd0),
    .fma1_mask     (32'd0),
    .fma1_data     (256'd0),
    .fma1_credit   (fma1_credit),
    .perm_valid    (1'b0),
    .perm_tag      (8'd0),
    .perm_mask     (32'd0),
    .perm_data     (256'd0),
    .perm_credit   (perm_credit),
    .ld_valid      (1'b0),
    .ld_tag        (8'd0),
    .ld_mask       (32'd0),
    .ld_data       (256'd0),
    .ld_credit     (ld_credit),
    .iss_valid     (1'b0),
    .iss_cfg       (1'b0),
    .iss_src_valid (8'd0),
    .iss_src_tag   (64'd0),
    .iss_ready     (iss_ready),
    .opnd_valid    (opnd_valid),
    .opnd0_data    (opnd_data[0]),
    .opnd1_data    (opnd_data[1]),
    .opnd2_data    (opnd_data[2]),
    .opnd3_data    (opnd_data[3]),
    .opnd4_data    (opnd_data[4]),
    .opnd5_data    (opnd_data[5]),
    .opnd6_data    (opnd_data[6]),
    .opnd7_data    (opnd_data[7]),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'd0),
    .scan_out      (scan_out)
  );

  // Compare the control outputs with their reset values
  task automatic check_controls(input string phase, input int cycle);
    if ($isunknown({fma0_credit, fma1_credit, perm_credit, ld_credit, iss_ready, opnd_valid})) begin
      $display("FAIL %s cycle %0d: control output unknown (credits %b%b%b%b, iss_ready %b, opnd_valid %b)",
               phase, cycle, fma0_credit, fma1_credit, perm_credit, ld_credit, iss_ready, opnd_valid);
      errors++;
    end
  endtask

  // Compare credits and ready with zero while in reset
  task automatic check_held(input int cycle);
    if ({fma0_credit, fma1_credit, perm_credit, ld_credit, iss_ready} !== 5'b0) begin
      $display("FAIL in reset cycle %0d: credits %b%b%b%b, iss_ready %b, not held low",
               cycle, fma0_credit, fma1_credit, perm_credit, ld_credit, iss_ready);
      errors++;
    end
  endtask

  // Compare the operand lanes with zero
  task automatic check_lanes(input int cycle);
    for (int port = 0; port < 8; port++) begin
      if (opnd_data[port] !== 256'd0) begin
        $display("FAIL cycle %0d: operand port %0d is %h, not zero", cycle, port, opnd_data[port]);
        errors++;
      end
    end
  endtask

  // Compare ready and the credit pulses with the release timing
  task automatic check_release(input int edge_count);
    logic [3:0] credits;
    credits = {fma0_credit, fma1_credit, perm_credit, ld_credit};
    if (iss_ready !== 1'b1) begin
      $display("FAIL edge %0d after release: iss_ready %b, expected 1", edge_count, iss_ready);
      errors++;
    end
    if (credits !== ((edge_count <= RELEASE_EDGE + DEPTH) ? 4'b1111 : 4'b0000)) begin
      $display("FAIL edge %0d after release: credits %b", edge_count, credits);
      errors++;
    end
  endtask

  initial begin
    $display("reset check: holding rst_n low for 8 cycles");
    repeat (8) @(posedge clk);
    for (int cycle = 3; cycle < 8; cycle++) begin
      @(negedge clk);
      check_controls("in reset", cycle);
      check_held(cycle);
    end

    // Release rst_n just after edge 0, then sample after each edge at the falling edge
    $display("reset check: releasing rst_n, logic out of reset at edge %0d", RELEASE_EDGE);
    @(posedge clk);
    #100 rst_n = 1'b1;
    for (int edge_count = 0; edge_count <= RELEASE_EDGE + SETTLED_EDGES; edge_count++) begin
      @(negedge clk);
      check_controls("after release", edge_count);
      check_lanes(edge_count);
      if (edge_count <= RELEASE_EDGE)
        check_held(edge_count);
      else
        check_release(edge_count);
    end
    $display("reset check: %0d edges after release checked", RELEASE_EDGE + SETTLED_EDGES);

    if (errors == 0) begin
      $display("reset check: every control output known, every lane zero, ready and credits from edge %0d", RELEASE_EDGE + 1);
      $display("1 passed, 0 failed");
    end else begin
      $display("reset check: %0d failures", errors);
      $display("0 passed, 1 failed");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
