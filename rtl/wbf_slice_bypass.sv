// Element bypass and operand registers

module wbf_slice_bypass
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + CHANNELS * QUEUE_DEPTH
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic [PORTS-1:0]                          sel_valid,
  input  logic [PORTS*SLICE_ELEMENTS*CODE_BITS-1:0] sel_code,
  input  logic [SOURCES-1:0][63:0]                  source_data,
  input  logic [2*BANKS-1:0][63:0]                  read_data,
  input  logic [PORTS-1:0][1:0]                     port_bank,
  input  logic [PORTS-1:0]                          port_copy,
  output logic [PORTS-1:0][63:0]                    operand
);

  localparam logic [CODE_BITS-1:0] CODE_REGFILE = CODE_BITS'(SOURCES);

  logic [PORTS-1:0]                                  sel_valid_q;
  logic [PORTS-1:0][SLICE_ELEMENTS-1:0][CODE_BITS-1:0] sel_code_q;
  logic [PORTS-1:0][2*BANKS-1:0]                     copy_pick;
  logic [PORTS-1:0][SLICE_ELEMENTS-1:0][SOURCES-1:0] source_pick;
  logic [PORTS-1:0][SLICE_ELEMENTS-1:0][2*BANKS-1:0] regfile_pick;
  logic [PORTS-1:0][63:0]                            operand_next;

  // Capture the select bus. Reset loads the zero code so that the operand
  // registers clear while the slice is held.
  always_ff @(posedge clk) begin
    if (reset) begin
      sel_valid_q <= '1;
      sel_code_q <= {PORTS*SLICE_ELEMENTS{CODE_ZERO}};
    end else begin
      sel_valid_q <= sel_valid;
      sel_code_q <= sel_code;
    end
  end

  // Decode bank and copy of each port
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < 2 * BANKS; k++) begin
        copy_pick[p][k] = ({port_bank[p], port_copy[p]} == 3'(k));
      end
    end
  end

  // Decode element selects
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < SLICE_ELEMENTS; e++) begin
        for (int i = 0; i < SOURCES; i++) begin
          source_pick[p][e][i] = (sel_code_q[p][e] == CODE_BITS'(i));
        end
        regfile_pick[p][e] = copy_pick[p] & {2*BANKS{sel_code_q[p][e] == CODE_REGFILE}};
      end
    end
  end

  // Select each element, register file data last on the path
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      operand_next[p] = '0;
      for (int e = 0; e < SLICE_ELEMENTS; e++) begin
        for (int i = 0; i < SOURCES; i++) begin
          operand_next[p][16*e +: 16] |= source_data[i][16*e +: 16] & {16{source_pick[p][e][i]}};
        end
        for (int k = 0; k < 2 * BANKS; k++) begin
          operand_next[p][16*e +: 16] |= read_data[k][16*e +: 16] & {16{regfile_pick[p][e][k]}};
        end
      end
    end
  end

  // Operand registers
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (sel_valid_q[p]) begin
        operand[p] <= operand_next[p];
      end
    end
  end

endmodule
