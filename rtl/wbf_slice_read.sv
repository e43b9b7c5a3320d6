// Read register and copy allocation

module wbf_slice_read
  import wbf_pkg::*;
(
  input  logic                          clk,
  input  logic [PORTS-1:0]              rd_valid,
  input  logic [PORTS*TAG_BITS-1:0]     rd_tag,
  output logic [BANKS-1:0][1:0]         read_enable,
  output logic [BANKS-1:0][1:0][5:0]    read_address,
  output logic [PORTS-1:0][1:0]         port_bank,
  output logic [PORTS-1:0]              port_copy
);

  logic [PORTS-1:0]                rd_valid_q;
  logic [PORTS-1:0][TAG_BITS-1:0]  rd_tag_q;
  logic [PORTS-1:0][BANKS-1:0]     hit;
  logic [BANKS-1:0]                seen;
  logic [PORTS-1:0]                second;

  // Capture the read-tag bus
  always_ff @(posedge clk) begin
    rd_valid_q <= rd_valid;
    rd_tag_q <= rd_tag;
  end

  // Decode banks
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        hit[p][b] = rd_valid_q[p] & (rd_tag_q[p][1:0] == 2'(b));
      end
    end
  end

  // Give copy B to the second port of a bank in port order
  always_comb begin
    seen = '0;
    for (int p = 0; p < PORTS; p++) begin
      second[p] = |(hit[p] & seen);
      seen |= hit[p];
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
