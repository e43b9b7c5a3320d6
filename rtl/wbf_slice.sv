// Lane slice

module wbf_slice
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + CHANNELS * QUEUE_DEPTH,
  localparam int ENTRY_BITS = (QUEUE_DEPTH > 2) ? 2 : 1
) (
  input  logic                              clk,
  input  logic                              reset_in,
  input  logic                              gate_enable,

  // Result lanes of this slice
  input  logic                              fma0_valid,
  input  logic [7:0]                        fma0_tag,
  input  logic [7:0]                        fma0_mask,
  input  logic [63:0]                       fma0_data,
  input  logic                              fma1_valid,
  input  logic [7:0]                        fma1_tag,
  input  logic [7:0]                        fma1_mask,
  input  logic [63:0]                       fma1_data,
  input  logic                              perm_valid,
  input  logic [7:0]                        perm_tag,
  input  logic [7:0]                        perm_mask,
  input  logic [63:0]                       perm_data,
  input  logic                              ld_valid,
  input  logic [7:0]                        ld_tag,
  input  logic [7:0]                        ld_mask,
  input  logic [63:0]                       ld_data,

  // Select bus
  input  logic [PORTS-1:0]                  sel_valid,
  input  logic [PORTS*SLICE_ELEMENTS*CODE_BITS-1:0] sel_code,

  // Write bus
  input  logic [BANKS-1:0]                  wr_enable,
  input  logic [BANKS*SOURCES-1:0]          wr_sources,
  input  logic [CHANNELS-1:0]               alloc_valid,
  input  logic [CHANNELS*ENTRY_BITS-1:0]    alloc_entry,

  // Read-tag bus
  input  logic [PORTS-1:0]                  rd_valid,
  input  logic [PORTS*TAG_BITS-1:0]         rd_tag,
  input  logic                              rd_fresh,
  input  logic [PORTS-1:0]                  rd_early,

  // Operand lanes
  output logic [63:0]                       opnd0_data,
  output logic [63:0]                       opnd1_data,
  output logic [63:0]                       opnd2_data,
  output logic [63:0]                       opnd3_data,
  output logic [63:0]                       opnd4_data,
  output logic [63:0]                       opnd5_data,
  output logic [63:0]                       opnd6_data,
  output logic [63:0]                       opnd7_data,

  // Scan
  input  logic                              scan_en,
  input  logic [1:0]                        scan_in,
  output logic [1:0]                        scan_out
);

  localparam int ENTRIES = CHANNELS * QUEUE_DEPTH;

  logic reset_reg;
  logic enable_reg;
  logic gated_clk;

  logic [CHANNELS-1:0][5:0]                    stage_address;
  logic [CHANNELS-1:0][7:0]                    stage_mask;
  logic [CHANNELS-1:0][63:0]                   stage_data;
  logic [CHANNELS-1:0][QUEUE_DEPTH-1:0]        allocate;
  logic [CHANNELS-1:0][QUEUE_DEPTH-1:0][5:0]   entry_address;
  logic [CHANNELS-1:0][QUEUE_DEPTH-1:0][7:0]   entry_mask;
  logic [CHANNELS-1:0][QUEUE_DEPTH-1:0][63:0]  entry_data;
  logic [SOURCES-1:0][5:0]                     source_address;
  logic [SOURCES-1:0][7:0]                     source_mask;
  logic [SOURCES-1:0][63:0]                    source_data;
  logic [ENTRIES-1:0][ENTRIES-1:0]             entry_older;

  logic [BANKS-1:0]                            write_enable;
  logic [BANKS-1:0][5:0]                       write_address;
  logic [BANKS-1:0][7:0]                       write_mask;
  logic [BANKS-1:0][63:0]                      write_data;
  logic [BANKS-1:0][1:0]                       read_enable;
  logic [BANKS-1:0][1:0][5:0]                  read_address;
  logic [BANKS-1:0][1:0][63:0]                 read_data;
  logic [PORTS-1:0][1:0]                       port_bank;
  logic [PORTS-1:0]                            port_copy;
  logic [PORTS-1:0][63:0]                      operand;

  // Reset and enable on the free-running clock
  always_ff @(posedge clk) begin
    reset_reg <= reset_in;
    enable_reg <= reset_reg | gate_enable;
  end

  wbf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable_reg),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Keep only the row of each tag, because the write bus names the bank
  wbf_slice_channel u_fma0 (
    .clk            (gated_clk),
    .result_valid   (fma0_valid),
    .result_address (fma0_tag[7:2]),
    .result_mask    (fma0_mask),
    .result_data    (fma0_data),
    .stage_address  (stage_address[0]),
    .stage_mask     (stage_mask[0]),
    .stage_data     (stage_data[0])
  );

  wbf_slice_channel u_fma1 (
    .clk            (gated_clk),
    .result_valid   (fma1_valid),
    .result_address (fma1_tag[7:2]),
    .result_mask    (fma1_mask),
    .result_data    (fma1_data),
    .stage_address  (stage_address[1]),
    .stage_mask     (stage_mask[1]),
    .stage_data     (stage_data[1])
  );

  wbf_slice_channel u_perm (
    .clk            (gated_clk),
    .result_valid   (perm_valid),
    .result_address (perm_tag[7:2]),
    .result_mask    (perm_mask),
    .result_data    (perm_data),
    .stage_address  (stage_address[2]),
    .stage_mask     (stage_mask[2]),
    .stage_data     (stage_data[2])
  );

  wbf_slice_channel u_ld (
    .clk            (gated_clk),
    .result_valid   (ld_valid),
    .result_address (ld_tag[7:2]),
    .result_mask    (ld_mask),
    .result_data    (ld_data),
    .stage_address  (stage_address[3]),
    .stage_mask     (stage_mask[3]),
    .stage_data     (stage_data[3])
  );

  wbf_slice_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_fma0 (
    .clk           (gated_clk),
    .alloc_valid   (alloc_valid[0]),
    .alloc_entry   (alloc_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .stage_address (stage_address[0]),
    .stage_mask    (stage_mask[0]),
    .stage_data    (stage_data[0]),
    .allocate      (allocate[0]),
    .entry_address (entry_address[0]),
    .entry_mask    (entry_mask[0]),
    .entry_data    (entry_data[0])
  );

  wbf_slice_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_fma1 (
    .clk           (gated_clk),
    .alloc_valid   (alloc_valid[1]),
    .alloc_entry   (alloc_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .stage_address (stage_address[1]),
    .stage_mask    (stage_mask[1]),
    .stage_data    (stage_data[1]),
    .allocate      (allocate[1]),
    .entry_address (entry_address[1]),
    .entry_mask    (entry_mask[1]),
    .entry_data    (entry_data[1])
  );

  wbf_slice_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_perm (
    .clk           (gated_clk),
    .alloc_valid   (alloc_valid[2]),
    .alloc_entry   (alloc_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .stage_address (stage_address[2]),
    .stage_mask    (stage_mask[2]),
    .stage_data    (stage_data[2]),
    .allocate      (allocate[2]),
    .entry_address (entry_address[2]),
    .entry_mask    (entry_mask[2]),
    .entry_data    (entry_data[2])
  );

  wbf_slice_queue #(
    .DEPTH (QUEUE_DEPTH)
  ) u_queue_ld (
    .clk           (gated_clk),
    .alloc_valid   (alloc_valid[3]),
    .alloc_entry   (alloc_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .stage_address (stage_address[3]),
    .stage_mask    (stage_mask[3]),
    .stage_data    (stage_data[3]),
    .allocate      (allocate[3]),
    .entry_address (entry_address[3]),
    .entry_mask    (entry_mask[3]),
    .entry_data    (entry_data[3])
  );

  // Number sources as the select codes do
  assign source_address = {entry_address, stage_address};
  assign source_mask = {entry_mask, stage_mask};
  assign source_data = {entry_data, stage_data};

  wbf_slice_age #(
    .ENTRIES (ENTRIES)
  ) u_age (
    .clk      (gated_clk),
    .allocate (allocate),
    .older    (entry_older)
  );

  wbf_slice_merge #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_merge (
    .clk            (gated_clk),
    .reset          (reset_reg),
    .wr_enable      (wr_enable),
    .wr_sources     (wr_sources),
    .source_address (source_address),
    .source_mask    (source_mask),
    .source_data    (source_data),
    .entry_older    (entry_older),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_mask     (write_mask),
    .write_data     (write_data)
  );

  wbf_slice_read u_read (
    .clk          (gated_clk),
    .result_valid ({ld_valid, perm_valid, fma1_valid, fma0_valid}),
    .result_tag   ({ld_tag, perm_tag, fma1_tag, fma0_tag}),
    .rd_valid     (rd_valid),
    .rd_tag       (rd_tag),
    .rd_fresh     (rd_fresh),
    .rd_early     (rd_early),
    .read_enable  (read_enable),
    .read_address (read_address),
    .port_bank    (port_bank),
    .port_copy    (port_copy)
  );

  wbf_slice_bank u_bank0 (
    .clk           (gated_clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_mask    (write_mask[0]),
    .write_data    (write_data[0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0]),
    .read_data     (read_data[0])
  );

  wbf_slice_bank u_bank1 (
    .clk           (gated_clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_mask    (write_mask[1]),
    .write_data    (write_data[1]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[1]),
    .read_data     (read_data[1])
  );

  wbf_slice_bank u_bank2 (
    .clk           (gated_clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address[2]),
    .write_mask    (write_mask[2]),
    .write_data    (write_data[2]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[2]),
    .read_data     (read_data[2])
  );

  wbf_slice_bank u_bank3 (
    .clk           (gated_clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address[3]),
    .write_mask    (write_mask[3]),
    .write_data    (write_data[3]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[3]),
    .read_data     (read_data[3])
  );

  wbf_slice_bypass #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bypass (
    .clk         (gated_clk),
    .reset       (reset_reg),
    .sel_valid   (sel_valid),
    .sel_code    (sel_code),
    .source_data (source_data),
    .read_data   (read_data),
    .port_bank   (port_bank),
    .port_copy   (port_copy),
    .operand     (operand)
  );

  // Operand lanes
  assign opnd0_data = operand[0];
  assign opnd1_data = operand[1];
  assign opnd2_data = operand[2];
  assign opnd3_data = operand[3];
  assign opnd4_data = operand[4];
  assign opnd5_data = operand[5];
  assign opnd6_data = operand[6];
  assign opnd7_data = operand[7];

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
