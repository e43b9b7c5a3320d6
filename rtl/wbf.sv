// Writeback and bypass fabric top

module wbf
  import wbf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Pipe results and load return
  input  logic          fma0_valid,
  input  logic [7:0]    fma0_tag,
  input  logic [31:0]   fma0_mask,
  input  logic [255:0]  fma0_data,
  output logic          fma0_credit,
  input  logic          fma1_valid,
  input  logic [7:0]    fma1_tag,
  input  logic [31:0]   fma1_mask,
  input  logic [255:0]  fma1_data,
  output logic          fma1_credit,
  input  logic          perm_valid,
  input  logic [7:0]    perm_tag,
  input  logic [31:0]   perm_mask,
  input  logic [255:0]  perm_data,
  output logic          perm_credit,
  input  logic          ld_valid,
  input  logic [7:0]    ld_tag,
  input  logic [31:0]   ld_mask,
  input  logic [255:0]  ld_data,
  output logic          ld_credit,

  // Issue channel
  input  logic          iss_valid,
  input  logic          iss_cfg,
  input  logic [7:0]    iss_src_valid,
  input  logic [63:0]   iss_src_tag,
  output logic          iss_ready,

  // Operand ports
  output logic [7:0]    opnd_valid,
  output logic [255:0]  opnd0_data,
  output logic [255:0]  opnd1_data,
  output logic [255:0]  opnd2_data,
  output logic [255:0]  opnd3_data,
  output logic [255:0]  opnd4_data,
  output logic [255:0]  opnd5_data,
  output logic [255:0]  opnd6_data,
  output logic [255:0]  opnd7_data,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [11:0]   scan_in,
  output logic [11:0]   scan_out
);

  localparam int SOURCES = wbf_pkg::sources(QUEUE_DEPTH);
  localparam int ENTRY_BITS = (QUEUE_DEPTH > 2) ? 2 : 1;
  localparam int SELECT_BITS = PORTS * SLICE_ELEMENTS * CODE_BITS;

  localparam int RELEASE_STAGES = 9;

  logic                                 rst_n_sync;
  logic [RELEASE_STAGES-1:0]            reset_stages;
  logic                                 reset_pipe;
  logic [SLICES-1:0]                    cfg_enable;
  logic [1:0]                           cfg_priority;

  logic [SLICES-1:0]                    gate_enable;
  logic [SLICES*PORTS-1:0]              sel_valid;
  logic [SLICES*SELECT_BITS-1:0]        sel_code;
  logic [SLICES*BANKS-1:0]              wr_enable;
  logic [SLICES*BANKS*SOURCES-1:0]      wr_sources;
  logic [SLICES*CHANNELS-1:0]           alloc_valid;
  logic [SLICES*CHANNELS*ENTRY_BITS-1:0] alloc_entry;
  logic [PORTS-1:0]                     rd_valid;
  logic [PORTS*TAG_BITS-1:0]            rd_tag;
  logic                                 rd_fresh;
  logic [PORTS-1:0]                     rd_early;

  wbf_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Pipeline the reset to the partitions
  // Assertion takes one edge, release nine: the first credit pulse then
  // comes after every producer's credit counter has left its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      reset_stages <= '1;
    end else begin
      reset_stages <= {reset_stages[RELEASE_STAGES-2:0], 1'b0};
    end
  end

  assign reset_pipe = reset_stages[RELEASE_STAGES-1];

  // Configuration registers
  always_ff @(posedge clk) begin
    if (reset_pipe) begin
      cfg_enable <= 4'b1111;
      cfg_priority <= 2'b00;
    end else if (iss_valid & iss_cfg & iss_ready) begin
      cfg_enable <= iss_src_tag[3:0];
      cfg_priority <= iss_src_tag[5:4];
    end
  end

  wbf_ctrl u_ctrl (
    .clk           (clk),
    .reset_in      (reset_pipe),
    .fma0_valid    (fma0_valid),
    .fma0_tag      (fma0_tag),
    .fma0_mask     (fma0_mask),
    .fma0_credit   (fma0_credit),
    .fma1_valid    (fma1_valid),
    .fma1_tag      (fma1_tag),
    .fma1_mask     (fma1_mask),
    .fma1_credit   (fma1_credit),
    .perm_valid    (perm_valid),
    .perm_tag      (perm_tag),
    .perm_mask     (perm_mask),
    .perm_credit   (perm_credit),
    .ld_valid      (ld_valid),
    .ld_tag        (ld_tag),
    .ld_mask       (ld_mask),
    .ld_credit     (ld_credit),
    .iss_valid     (iss_valid),
    .iss_cfg       (iss_cfg),
    .iss_src_valid (iss_src_valid),
    .iss_src_tag   (iss_src_tag),
    .iss_ready     (iss_ready),
    .cfg_enable    (cfg_enable),
    .cfg_priority  (cfg_priority),
    .opnd_valid    (opnd_valid),
    .gate_enable   (gate_enable),
    .sel_valid     (sel_valid),
    .sel_code      (sel_code),
    .wr_enable     (wr_enable),
    .wr_sources    (wr_sources),
    .alloc_valid   (alloc_valid),
    .alloc_entry   (alloc_entry),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_fresh      (rd_fresh),
    .rd_early      (rd_early),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4])
  );

  wbf_slice u_slice0 (
    .clk         (clk),
    .reset_in    (reset_pipe),
    .gate_enable (gate_enable[0]),
    .fma0_valid  (fma0_valid),
    .fma0_tag    (fma0_tag),
    .fma0_mask   (fma0_mask[7:0]),
    .fma0_data   (fma0_data[63:0]),
    .fma1_valid  (fma1_valid),
    .fma1_tag    (fma1_tag),
    .fma1_mask   (fma1_mask[7:0]),
    .fma1_data   (fma1_data[63:0]),
    .perm_valid  (perm_valid),
    .perm_tag    (perm_tag),
    .perm_mask   (perm_mask[7:0]),
    .perm_data   (perm_data[63:0]),
    .ld_valid    (ld_valid),
    .ld_tag      (ld_tag),
    .ld_mask     (ld_mask[7:0]),
    .ld_data     (ld_data[63:0]),
    .sel_valid   (sel_valid[0 +: PORTS]),
    .sel_code    (sel_code[0 +: SELECT_BITS]),
    .wr_enable   (wr_enable[0 +: BANKS]),
    .wr_sources  (wr_sources[0 +: BANKS*SOURCES]),
    .alloc_valid (alloc_valid[0 +: CHANNELS]),
    .alloc_entry (alloc_entry[0 +: CHANNELS*ENTRY_BITS]),
    .rd_valid    (rd_valid),
    .rd_tag      (rd_tag),
    .rd_fresh    (rd_fresh),
    .rd_early    (rd_early),
    .opnd0_data  (opnd0_data[63:0]),
    .opnd1_data  (opnd1_data[63:0]),
    .opnd2_data  (opnd2_data[63:0]),
    .opnd3_data  (opnd3_data[63:0]),
    .opnd4_data  (opnd4_data[63:0]),
    .opnd5_data  (opnd5_data[63:0]),
    .opnd6_data  (opnd6_data[63:0]),
    .opnd7_data  (opnd7_data[63:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  wbf_slice u_slice1 (
    .clk         (clk),
    .reset_in    (reset_pipe),
    .gate_enable (gate_enable[1]),
    .fma0_valid  (fma0_valid),
    .fma0_tag    (fma0_tag),
    .fma0_mask   (fma0_mask[15:8]),
    .fma0_data   (fma0_data[127:64]),
    .fma1_valid  (fma1_valid),
    .fma1_tag    (fma1_tag),
    .fma1_mask   (fma1_mask[15:8]),
    .fma1_data   (fma1_data[127:64]),
    .perm_valid  (perm_valid),
    .perm_tag    (perm_tag),
    .perm_mask   (perm_mask[15:8]),
    .perm_data   (perm_data[127:64]),
    .ld_valid    (ld_valid),
    .ld_tag      (ld_tag),
    .ld_mask     (ld_mask[15:8]),
    .ld_data     (ld_data[127:64]),
    .sel_valid   (sel_valid[PORTS +: PORTS]),
    .sel_code    (sel_code[SELECT_BITS +: SELECT_BITS]),
    .wr_enable   (wr_enable[BANKS +: BANKS]),
    .wr_sources  (wr_sources[BANKS*SOURCES +: BANKS*SOURCES]),
    .alloc_valid (alloc_valid[CHANNELS +: CHANNELS]),
    .alloc_entry (alloc_entry[CHANNELS*ENTRY_BITS +: CHANNELS*ENTRY_BITS]),
    .rd_valid    (rd_valid),
    .rd_tag      (rd_tag),
    .rd_fresh    (rd_fresh),
    .rd_early    (rd_early),
    .opnd0_data  (opnd0_data[127:64]),
    .opnd1_data  (opnd1_data[127:64]),
    .opnd2_data  (opnd2_data[127:64]),
    .opnd3_data  (opnd3_data[127:64]),
    .opnd4_data  (opnd4_data[127:64]),
    .opnd5_data  (opnd5_data[127:64]),
    .opnd6_data  (opnd6_data[127:64]),
    .opnd7_data  (opnd7_data[127:64]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  wbf_slice u_slice2 (
    .clk         (clk),
    .reset_in    (reset_pipe),
    .gate_enable (gate_enable[2]),
    .fma0_valid  (fma0_valid),
    .fma0_tag    (fma0_tag),
    .fma0_mask   (fma0_mask[23:16]),
    .fma0_data   (fma0_data[191:128]),
    .fma1_valid  (fma1_valid),
    .fma1_tag    (fma1_tag),
    .fma1_mask   (fma1_mask[23:16]),
    .fma1_data   (fma1_data[191:128]),
    .perm_valid  (perm_valid),
    .perm_tag    (perm_tag),
    .perm_mask   (perm_mask[23:16]),
    .perm_data   (perm_data[191:128]),
    .ld_valid    (ld_valid),
    .ld_tag      (ld_tag),
    .ld_mask     (ld_mask[23:16]),
    .ld_data     (ld_data[191:128]),
    .sel_valid   (sel_valid[2*PORTS +: PORTS]),
    .sel_code    (sel_code[2*SELECT_BITS +: SELECT_BITS]),
    .wr_enable   (wr_enable[2*BANKS +: BANKS]),
    .wr_sources  (wr_sources[2*BANKS*SOURCES +: BANKS*SOURCES]),
    .alloc_valid (alloc_valid[2*CHANNELS +: CHANNELS]),
    .alloc_entry (alloc_entry[2*CHANNELS*ENTRY_BITS +: CHANNELS*ENTRY_BITS]),
    .rd_valid    (rd_valid),
    .rd_tag      (rd_tag),
    .rd_fresh    (rd_fresh),
    .rd_early    (rd_early),
    .opnd0_data  (opnd0_data[191:128]),
    .opnd1_data  (opnd1_data[191:128]),
    .opnd2_data  (opnd2_data[191:128]),
    .opnd3_data  (opnd3_data[191:128]),
    .opnd4_data  (opnd4_data[191:128]),
    .opnd5_data  (opnd5_data[191:128]),
    .opnd6_data  (opnd6_data[191:128]),
    .opnd7_data  (opnd7_data[191:128]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  wbf_slice u_slice3 (
    .clk         (clk),
    .reset_in    (reset_pipe),
    .gate_enable (gate_enable[3]),
    .fma0_valid  (fma0_valid),
    .fma0_tag    (fma0_tag),
    .fma0_mask   (fma0_mask[31:24]),
    .fma0_data   (fma0_data[255:192]),
    .fma1_valid  (fma1_valid),
    .fma1_tag    (fma1_tag),
    .fma1_mask   (fma1_mask[31:24]),
    .fma1_data   (fma1_data[255:192]),
    .perm_valid  (perm_valid),
    .perm_tag    (perm_tag),
    .perm_mask   (perm_mask[31:24]),
    .perm_data   (perm_data[255:192]),
    .ld_valid    (ld_valid),
    .ld_tag      (ld_tag),
    .ld_mask     (ld_mask[31:24]),
    .ld_data     (ld_data[255:192]),
    .sel_valid   (sel_valid[3*PORTS +: PORTS]),
    .sel_code    (sel_code[3*SELECT_BITS +: SELECT_BITS]),
    .wr_enable   (wr_enable[3*BANKS +: BANKS]),
    .wr_sources  (wr_sources[3*BANKS*SOURCES +: BANKS*SOURCES]),
    .alloc_valid (alloc_valid[3*CHANNELS +: CHANNELS]),
    .alloc_entry (alloc_entry[3*CHANNELS*ENTRY_BITS +: CHANNELS*ENTRY_BITS]),
    .rd_valid    (rd_valid),
    .rd_tag      (rd_tag),
    .rd_fresh    (rd_fresh),
    .rd_early    (rd_early),
    .opnd0_data  (opnd0_data[255:192]),
    .opnd1_data  (opnd1_data[255:192]),
    .opnd2_data  (opnd2_data[255:192]),
    .opnd3_data  (opnd3_data[255:192]),
    .opnd4_data  (opnd4_data[255:192]),
    .opnd5_data  (opnd5_data[255:192]),
    .opnd6_data  (opnd6_data[255:192]),
    .opnd7_data  (opnd7_data[255:192]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:8]),
    .scan_out    (scan_out[9:8])
  );

  // Top chains are stitched after placement
  assign scan_out[11:10] = '0;

endmodule
