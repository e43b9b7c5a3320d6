// Issue, skid and read register

module wbf_ctrl_issue
  import wbf_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,

  // Issue channel
  input  logic                       iss_valid,
  input  logic                       iss_cfg,
  input  logic [PORTS-1:0]           iss_src_valid,
  input  logic [PORTS*TAG_BITS-1:0]  iss_src_tag,
  output logic                       iss_ready,

  // Slice enables in force for a packet presented now
  input  logic [SLICES-1:0]          ahead_enable,

  // Early reads found in this decision cycle
  input  logic [PORTS-1:0]           current_early,
  input  logic [PORTS-1:0]           skid_early_now,

  // Partial-cover wait of the current pass
  input  logic                       wait_pass,

  // Current group and read register
  output logic                       current_valid,
  output logic                       current_fresh,
  output logic [SLICES-1:0]          current_snapshot,
  output logic [PORTS-1:0]           current_ports,
  output logic [PORTS-1:0]           rd_valid,
  output logic [PORTS*TAG_BITS-1:0]  rd_tag,
  output logic                       rd_fresh,
  output logic [PORTS-1:0]           rd_early,
  output logic [PORTS*TAG_BITS-1:0]  hold_tag,
  output logic [PORTS-1:0]           pass_ports,
  output logic [PORTS-1:0]           served,

  // Skid group
  output logic                       skid_valid,
  output logic                       skid_fresh,
  output logic [SLICES-1:0]          skid_snapshot,
  output logic [PORTS-1:0]           skid_ports,
  output logic [PORTS*TAG_BITS-1:0]  skid_tag,

  // Group moves at the end of the cycle
  output logic                       current_keep,
  output logic                       skid_up,
  output logic                       skid_keep
);

  logic             accept;
  logic [PORTS-1:0] packet_ports;
  logic [PORTS-1:0] packet_pass;
  logic             packet_single;
  logic [PORTS-1:0] early;
  logic [PORTS-1:0] pass_copy;
  logic [PORTS-1:0] pass_near;
  logic [PORTS-1:0] later_ports;
  logic             last_pass;
  logic             two_left;
  logic             finish;
  logic             to_current;
  logic             to_skid;
  logic             ready_next;
  logic             skid_single;
  logic [PORTS-1:0] skid_early;

  // Ports of the first pass at the pins: the first two of each bank in port
  // order, with no early reads, because the pins carry no result compare
  function automatic logic [PORTS-1:0] first_pass(input logic [PORTS-1:0] valid,
                                                  input logic [PORTS*TAG_BITS-1:0] tag);
    logic [PORTS-1:0] pass;
    logic one_before;
    logic two_before;
    for (int p = 0; p < PORTS; p++) begin
      one_before = 1'b0;
      two_before = 1'b0;
      for (int q = 0; q < p; q++) begin
        if (valid[q] && tag[q*TAG_BITS +: 2] == tag[p*TAG_BITS +: 2]) begin
          two_before = two_before | one_before;
          one_before = 1'b1;
        end
      end
      pass[p] = valid[p] & ~two_before;
    end
    return pass;
  endfunction

  // Count banks at the pins
  assign accept = iss_valid & iss_ready;
  assign packet_ports = iss_src_valid & {PORTS{~iss_cfg}};
  assign packet_pass = first_pass(packet_ports, iss_src_tag);
  assign packet_single = &(~packet_ports | packet_pass);

  // Order the reads left in each bank, early reads first
  assign rd_fresh = current_fresh;
  assign early = current_fresh ? current_early : rd_early;
  assign {pass_near, pass_copy, pass_ports} = order_reads(rd_valid, rd_tag, early);
  assign later_ports = rd_valid & ~pass_ports;
  assign last_pass = ~|later_ports;
  assign two_left = ~|(rd_valid & ~pass_near);

  // Serve the pass unless it waits
  assign served = pass_ports & {PORTS{~wait_pass}};
  assign finish = current_valid & last_pass & ~wait_pass;
  assign skid_up = finish & skid_valid;
  assign to_current = accept & (~current_valid | finish);
  assign to_skid = accept & current_valid & ~finish;
  assign current_keep = current_valid & ~finish;
  assign skid_keep = skid_valid & ~skid_up;

  // Current group and read register
  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_fresh <= 1'b0;
      current_ports <= '0;
      rd_valid <= '0;
    end else if (skid_up) begin
      current_valid <= 1'b1;
      current_fresh <= 1'b0;
      current_ports <= skid_ports;
      rd_valid <= skid_ports;
    end else if (to_current) begin
      current_valid <= 1'b1;
      current_fresh <= 1'b1;
      current_ports <= packet_ports;
      rd_valid <= packet_ports;
    end else if (finish) begin
      current_valid <= 1'b0;
      current_fresh <= 1'b0;
      current_ports <= '0;
      rd_valid <= '0;
    end else if (!wait_pass) begin
      current_fresh <= 1'b0;
      current_ports <= later_ports;
      rd_valid <= later_ports;
    end else begin
      current_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_up) begin
      rd_tag <= skid_tag;
      current_snapshot <= skid_snapshot;
    end else if (to_current) begin
      rd_tag <= iss_src_tag;
      current_snapshot <= ahead_enable;
    end
  end

  // Keep the early reads with the group
  always_ff @(posedge clk) begin
    if (reset) begin
      rd_early <= '0;
    end else if (skid_up) begin
      rd_early <= skid_fresh ? skid_early_now : skid_early;
    end else if (to_current) begin
      rd_early <= '0;
    end else begin
      rd_early <= early;
    end
  end

  // Copy the tags of a group that is no longer fresh for the holds
  // A fresh group holds nothing, so this copy may lag a new group by one
  // cycle. That keeps it apart from the read register and its many loads.
  always_ff @(posedge clk) begin
    if (skid_up) begin
      hold_tag <= skid_tag;
    end else begin
      hold_tag <= rd_tag;
    end
  end

  // Skid group
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      skid_ports <= '0;
    end else if (to_skid) begin
      skid_valid <= 1'b1;
      skid_fresh <= 1'b1;
      skid_ports <= packet_ports;
    end else if (skid_up) begin
      skid_valid <= 1'b0;
      skid_fresh <= 1'b0;
      skid_ports <= '0;
    end else begin
      skid_fresh <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (to_skid) begin
      skid_tag <= iss_src_tag;
      skid_single <= packet_single;
      skid_snapshot <= ahead_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_fresh) begin
      skid_early <= skid_early_now;
    end
  end

  // Accept again when at most one decision cycle is owed
  always_comb begin
    if (accept) begin
      ready_next = packet_single & (~current_valid | finish);
    end else if (skid_valid) begin
      ready_next = finish & skid_single;
    end else begin
      ready_next = ~current_valid | last_pass | (two_left & ~wait_pass);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      iss_ready <= 1'b0;
    end else begin
      iss_ready <= ready_next;
    end
  end

endmodule
