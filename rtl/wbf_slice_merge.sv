// Write slots and byte merge

module wbf_slice_merge
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + CHANNELS * QUEUE_DEPTH,
  localparam int ENTRIES = CHANNELS * QUEUE_DEPTH
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic [BANKS-1:0]                  wr_enable,
  input  logic [BANKS*SOURCES-1:0]          wr_sources,
  input  logic [SOURCES-1:0][5:0]           source_address,
  input  logic [SOURCES-1:0][7:0]           source_mask,
  input  logic [SOURCES-1:0][63:0]          source_data,
  input  logic [ENTRIES-1:0][ENTRIES-1:0]   entry_older,
  output logic [BANKS-1:0]                  write_enable,
  output logic [BANKS-1:0][5:0]             write_address,
  output logic [BANKS-1:0][7:0]             write_mask,
  output logic [BANKS-1:0][63:0]            write_data
);

  localparam int PAIRS = SOURCES * (SOURCES - 1) / 2;

  // Bit of the source pair q < p
  function automatic int pair_index(input int q, input int p);
    return q * SOURCES - q * (q + 1) / 2 + p - q - 1;
  endfunction

  logic [BANKS-1:0]                wr_enable_q;
  logic [BANKS-1:0][SOURCES-1:0]   participant;
  logic [PAIRS-1:0]                same_slot;
  logic [SOURCES-1:0][SOURCES-1:0] younger;
  logic [SOURCES-1:0][SOURCES-1:0] beats;
  logic [SOURCES-1:0][7:0]         beaten;
  logic [BANKS-1:0][SOURCES-1:0][7:0] pick;

  // Capture the write bus, with the sources of idle banks cleared
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_enable_q <= '0;
    end else begin
      wr_enable_q <= wr_enable;
    end
    for (int b = 0; b < BANKS; b++) begin
      participant[b] <= wr_sources[b*SOURCES +: SOURCES] & {SOURCES{wr_enable[b]}};
    end
  end

  // Pair the sources of each slot on entry, to keep the bank OR out of the
  // merge path into the SRAMs
  always_ff @(posedge clk) begin
    for (int q = 0; q < SOURCES; q++) begin
      for (int p = q + 1; p < SOURCES; p++) begin
        same_slot[pair_index(q, p)] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (wr_enable[b] & wr_sources[b*SOURCES+q] & wr_sources[b*SOURCES+p]) begin
            same_slot[pair_index(q, p)] <= 1'b1;
          end
        end
      end
    end
  end

  // Order sources: input stages after every entry, by channel among themselves
  always_comb begin
    for (int q = 0; q < SOURCES; q++) begin
      for (int p = 0; p < SOURCES; p++) begin
        if (q < CHANNELS && p < CHANNELS) begin
          younger[q][p] = (q > p);
        end else if (q < CHANNELS) begin
          younger[q][p] = 1'b1;
        end else if (p < CHANNELS) begin
          younger[q][p] = 1'b0;
        end else begin
          younger[q][p] = entry_older[p-CHANNELS][q-CHANNELS];
        end
      end
    end
  end

  // Find younger participants of the same slot. A source takes part in at
  // most one bank, so one byte contest serves all four banks.
  always_comb begin
    for (int q = 0; q < SOURCES; q++) begin
      for (int p = 0; p < SOURCES; p++) begin
        if (q < p) begin
          beats[q][p] = same_slot[pair_index(q, p)] & younger[q][p];
        end else if (q > p) begin
          beats[q][p] = same_slot[pair_index(p, q)] & younger[q][p];
        end else begin
          beats[q][p] = 1'b0;
        end
      end
    end
  end

  // Mark bytes set by a younger participant
  always_comb begin
    for (int p = 0; p < SOURCES; p++) begin
      beaten[p] = '0;
      for (int q = 0; q < SOURCES; q++) begin
        beaten[p] |= source_mask[q] & {8{beats[q][p]}};
      end
    end
  end

  // Pick the youngest participant of each byte
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < SOURCES; p++) begin
        pick[b][p] = source_mask[p] & ~beaten[p] & {8{participant[b][p]}};
      end
    end
  end

  // Merge data, mask and address of each slot
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_enable[b] = wr_enable_q[b];
      write_address[b] = '0;
      write_mask[b] = '0;
      write_data[b] = '0;
      for (int p = 0; p < SOURCES; p++) begin
        write_address[b] |= source_address[p] & {6{participant[b][p]}};
        write_mask[b] |= source_mask[p] & {8{participant[b][p]}};
        for (int y = 0; y < 8; y++) begin
          write_data[b][8*y +: 8] |= source_data[p][8*y +: 8] & {8{pick[b][p][y]}};
        end
      end
    end
  end

endmodule
