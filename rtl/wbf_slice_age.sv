// Queue entry age matrix

module wbf_slice_age #(
  parameter int ENTRIES = 12
) (
  input  logic                              clk,
  input  logic [ENTRIES-1:0]                allocate,
  output logic [ENTRIES-1:0][ENTRIES-1:0]   older
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // Bit of the pair i < j, set when entry i is older than entry j
  function automatic int pair_index(input int i, input int j);
    return i * ENTRIES - i * (i + 1) / 2 + j - i - 1;
  endfunction

  logic [PAIRS-1:0] older_pair;

  // Make each new entry the youngest. Entries allocated together are ordered
  // by channel, which is the index order, so a set j wins over a set i.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = i + 1; j < ENTRIES; j++) begin
        if (allocate[j]) begin
          older_pair[pair_index(i, j)] <= 1'b1;
        end else if (allocate[i]) begin
          older_pair[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  // Expand to the full matrix
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (i < j) begin
          older[i][j] = older_pair[pair_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~older_pair[pair_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

endmodule
