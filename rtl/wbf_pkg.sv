// Fabric parameters and command bus layout

package wbf_pkg;

  // Queue depth per channel and slice
  parameter int QUEUE_DEPTH = 3;

  // Fixed sizes
  localparam int CHANNELS = 4;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int PORTS = 8;
  localparam int SLICE_ELEMENTS = 4;
  localparam int TAG_BITS = 8;
  localparam int CODE_BITS = 5;

  // Channel numbers, oldest first within one cycle
  localparam int CH_FMA0 = 0;
  localparam int CH_FMA1 = 1;
  localparam int CH_PERM = 2;
  localparam int CH_LD = 3;

  // Element select codes: input stages, queue entries, register file, zero
  function automatic int sources(input int depth);
    return CHANNELS + CHANNELS * depth;
  endfunction

  function automatic int code_regfile(input int depth);
    return CHANNELS + CHANNELS * depth;
  endfunction

  localparam logic [CODE_BITS-1:0] CODE_ZERO = 5'd31;

  // Bank order of a group's remaining reads
  // Returns {near, copy_b, in_pass}: in_pass for the first two reads of a
  // bank, copy_b for the second, near for the first four. Early ports of one
  // register share the read of the lowest such port. The order is built from
  // pairwise compares rather than counts, because it sits ahead of the SRAM
  // address setup in the slice.
  function automatic logic [3*PORTS-1:0] order_reads(input logic [PORTS-1:0]          valid,
                                                      input logic [PORTS*TAG_BITS-1:0] tag,
                                                      input logic [PORTS-1:0]          early);
    logic [PORTS-1:0]            own;
    logic [PORTS-1:0]            lead;
    logic [PORTS-1:0][PORTS-1:0] same_tag;
    logic [PORTS-1:0][PORTS-1:0] same_bank;
    logic [PORTS-1:0][PORTS-1:0] ahead;
    logic [PORTS-1:0]            in_pass;
    logic [PORTS-1:0]            copy_b;
    logic [PORTS-1:0]            near;
    logic                        any;
    logic                        two;

    // Compare the ports pairwise
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        same_tag[p][q] = tag[q*TAG_BITS +: TAG_BITS] == tag[p*TAG_BITS +: TAG_BITS];
        same_bank[p][q] = tag[q*TAG_BITS +: 2] == tag[p*TAG_BITS +: 2];
      end
    end

    // Find the first early port of each register
    own = valid & early;
    for (int p = 0; p < PORTS; p++) begin
      lead[p] = own[p] & ~|(own & same_tag[p] & ((PORTS'(1) << p) - PORTS'(1)));
    end

    // Mark the reads ahead of each port in its bank
    // An early port sees the early reads of registers first named before its
    // own, any other port every early read and the other ports before it.
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < PORTS; q++) begin
        if (q == p) begin
          ahead[p][q] = 1'b0;
        end else if (own[p]) begin
          ahead[p][q] = lead[q] & (q < p) & same_bank[p][q]
                      & ~|(own & same_tag[p] & ((PORTS'(2) << q) - PORTS'(1)));
        end else begin
          ahead[p][q] = same_bank[p][q] & (lead[q] | (valid[q] & ~own[q] & (q < p)));
        end
      end
    end

    // Take the first two reads of each bank, and note the first four
    for (int p = 0; p < PORTS; p++) begin
      any = |ahead[p];
      two = 1'b0;
      for (int q = 0; q < PORTS; q++) begin
        for (int r = q + 1; r < PORTS; r++) begin
          two |= ahead[p][q] & ahead[p][r];
        end
      end
      in_pass[p] = valid[p] & ~two;
      copy_b[p] = any & ~two;
      near[p] = $countones(ahead[p]) < 4;
    end
    return {near, copy_b, in_pass};
  endfunction

endpackage
