// Read register and copy allocation

module wbf_slice_read
  import wbf_pkg::*;
(
  input  logic                          clk,
  input  logic [CHANNELS-1:0]           result_valid,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0] result_tag,
  input  logic [PORTS-1:0]              rd_valid,
  input  logic [PORTS*TAG_BITS-1:0]     rd_tag,
  input  logic                          rd_fresh,
  input  logic [PORTS-1:0]              rd_early,
  output logic [BANKS-1:0][1:0]         read_enable,
  output logic [BANKS-1:0][1:0][5:0]    read_address,
  output logic [PORTS-1:0][1:0]         port_bank,
  output logic [PORTS-1:0]              port_copy
);

  logic [CHANNELS-1:0]                port_valid;
  logic [CHANNELS-1:0][TAG_BITS-1:0]  port_tag;
  logic [PORTS-1:0]                   fresh_match;
  logic [PORTS-1:0]                   fresh_early;
  logic [PORTS-1:0]                   rd_valid_q;
  logic [PORTS-1:0][TAG_BITS-1:0]     rd_tag_q;
  logic                               rd_fresh_q;
  logic [PORTS-1:0]                   rd_early_q;
  logic [PORTS-1:0]                   early;
  logic [PORTS-1:0]                   in_pass;
  logic [PORTS-1:0]                   second;
  logic [3*PORTS-1:0]                 order;
  logic [PORTS-1:0][BANKS-1:0]        hit;

  // Register the result tags
  always_ff @(posedge clk) begin
    port_valid <= result_valid;
    port_tag <= result_tag;
  end

  // Compare the arriving read tags with the results of the cycle before
  // These are the results that the control's decision in this cycle sees at
  // its input stages, so the compare is registered with the read tags and
  // stays off the SRAM address path.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      fresh_match[p] = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        fresh_match[p] |= port_valid[c] & (port_tag[c] == rd_tag[p*TAG_BITS +: TAG_BITS]);
      end
    end
  end

  // Capture the read-tag bus
  always_ff @(posedge clk) begin
    rd_valid_q <= rd_valid;
    rd_tag_q <= rd_tag;
    rd_fresh_q <= rd_fresh;
    rd_early_q <= rd_early;
    fresh_early <= fresh_match;
  end

  // Order the reads of each bank as the control does
  assign early = rd_fresh_q ? fresh_early : rd_early_q;
  assign order = order_reads(rd_valid_q, rd_tag_q, early);
  assign in_pass = order[PORTS-1:0];
  assign second = order[2*PORTS-1:PORTS];

  // Decode banks
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        hit[p][b] = in_pass[p] & (rd_tag_q[p][1:0] == 2'(b));
      end
    end
  end

  // Drive the SRAM read addresses
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_enable[b] = '0;
      read_address[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        read_enable[b][0] |= hit[p][b] & ~second[p];
        read_enable[b][1] |= hit[p][b] & second[p];
        read_address[b][0] |= rd_tag_q[p][7:2] & {6{hit[p][b] & ~second[p]}};
        read_address[b][1] |= rd_tag_q[p][7:2] & {6{hit[p][b] & second[p]}};
      end
    end
  end

  // Keep bank and copy for the copy mux
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      port_bank[p] <= rd_tag_q[p][1:0];
      port_copy[p] <= second[p];
    end
  end

endmodule
