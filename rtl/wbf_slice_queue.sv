// Queue of one channel

module wbf_slice_queue #(
  parameter int DEPTH = 3,
  localparam int ENTRY_BITS = (DEPTH > 2) ? 2 : 1
) (
  input  logic                        clk,
  input  logic                        alloc_valid,
  input  logic [ENTRY_BITS-1:0]       alloc_entry,
  input  logic [5:0]                  stage_address,
  input  logic [7:0]                  stage_mask,
  input  logic [63:0]                 stage_data,
  output logic [DEPTH-1:0]            allocate,
  output logic [DEPTH-1:0][5:0]       entry_address,
  output logic [DEPTH-1:0][7:0]       entry_mask,
  output logic [DEPTH-1:0][63:0]      entry_data
);

  logic                  alloc_valid_q;
  logic [ENTRY_BITS-1:0] alloc_entry_q;

  // Capture allocation
  always_ff @(posedge clk) begin
    alloc_valid_q <= alloc_valid;
    alloc_entry_q <= alloc_entry;
  end

  // Decode entry
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      allocate[k] = alloc_valid_q & (alloc_entry_q == ENTRY_BITS'(k));
    end
  end

  // Write entries from the input stage
  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (allocate[k]) begin
        entry_address[k] <= stage_address;
        entry_mask[k] <= stage_mask;
        entry_data[k] <= stage_data;
      end
    end
  end

endmodule
