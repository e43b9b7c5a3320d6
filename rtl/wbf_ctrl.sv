// Writeback control

module wbf_ctrl
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + CHANNELS * QUEUE_DEPTH,
  localparam int ENTRY_BITS = (QUEUE_DEPTH > 2) ? 2 : 1
) (
  input  logic                              clk,
  input  logic                              reset_in,

  // Result tags and masks
  input  logic                              fma0_valid,
  input  logic [7:0]                        fma0_tag,
  input  logic [31:0]                       fma0_mask,
  output logic                              fma0_credit,
  input  logic                              fma1_valid,
  input  logic [7:0]                        fma1_tag,
  input  logic [31:0]                       fma1_mask,
  output logic                              fma1_credit,
  input  logic                              perm_valid,
  input  logic [7:0]                        perm_tag,
  input  logic [31:0]                       perm_mask,
  output logic                              perm_credit,
  input  logic                              ld_valid,
  input  logic [7:0]                        ld_tag,
  input  logic [31:0]                       ld_mask,
  output logic                              ld_credit,

  // Issue channel
  input  logic                              iss_valid,
  input  logic                              iss_cfg,
  input  logic [PORTS-1:0]                  iss_src_valid,
  input  logic [PORTS*TAG_BITS-1:0]         iss_src_tag,
  output logic                              iss_ready,

  // Configuration from the top
  input  logic [SLICES-1:0]                 cfg_enable,
  input  logic [1:0]                        cfg_priority,

  // Operand valids
  output logic [PORTS-1:0]                  opnd_valid,

  // Command buses, slice s in bits [s*W +: W]
  output logic [SLICES-1:0]                 gate_enable,
  output logic [SLICES*PORTS-1:0]           sel_valid,
  output logic [SLICES*PORTS*SLICE_ELEMENTS*CODE_BITS-1:0] sel_code,
  output logic [SLICES*BANKS-1:0]           wr_enable,
  output logic [SLICES*BANKS*SOURCES-1:0]   wr_sources,
  output logic [SLICES*CHANNELS-1:0]        alloc_valid,
  output logic [SLICES*CHANNELS*ENTRY_BITS-1:0] alloc_entry,
  output logic [PORTS-1:0]                  rd_valid,
  output logic [PORTS*TAG_BITS-1:0]         rd_tag,
  output logic                              rd_fresh,
  output logic [PORTS-1:0]                  rd_early,

  // Scan
  input  logic                              scan_en,
  input  logic [1:0]                        scan_in,
  output logic [1:0]                        scan_out
);


  localparam int ELEMENTS = SLICES * SLICE_ELEMENTS;

  logic reset;

  logic [SLICES-1:0] force_enable;
  logic [1:0]        force_priority;
  logic [SLICES-1:0] ahead_enable;
  logic [SLICES-1:0] work;

  logic                      wait_pass;
  logic                      current_valid;
  logic                      current_fresh;
  logic [SLICES-1:0]         current_snapshot;
  logic [PORTS-1:0]          current_ports;
  logic [PORTS-1:0]          pass_ports;
  logic [PORTS-1:0]          served;
  logic [PORTS-1:0]          current_early;
  logic [PORTS-1:0]          skid_early_now;
  logic                      skid_valid;
  logic                      skid_fresh;
  logic [SLICES-1:0]         skid_snapshot;
  logic [PORTS-1:0]          skid_ports;
  logic [PORTS*TAG_BITS-1:0] skid_tag;
  logic [PORTS*TAG_BITS-1:0] hold_tag;
  logic                      current_keep;
  logic                      skid_up;
  logic                      skid_keep;

  logic [SOURCES-1:0][PORTS-1:0]    source_match;
  logic [SOURCES-1:0][SOURCES-1:0]  source_equal;
  logic [SOURCES-1:0][SOURCES-1:0]  source_younger;
  logic [SOURCES-1:0][SOURCES-1:0]  source_before;
  logic [SOURCES-1:0][ELEMENTS-1:0] source_cover;
  logic [SOURCES-1:0][ELEMENTS-1:0] source_half;
  logic [SOURCES-1:0][SLICES-1:0]   source_live;
  logic [SOURCES-1:0][SLICES-1:0]   source_pending;
  logic [SOURCES-1:0][BANKS-1:0]    source_bank;
  logic [SOURCES-1:0][SOURCES-1:0]  source_precede;
  logic [SOURCES-1:0]               source_later;
  logic [SOURCES-1:0]               source_held;

  logic [CHANNELS-1:0]                 entry_alloc;
  logic [CHANNELS-1:0][ENTRY_BITS-1:0] entry_index;
  logic [CHANNELS-1:0][QUEUE_DEPTH:0]  due;
  logic [CHANNELS-1:0]                 credit;

  logic [SLICES-1:0][SOURCES-1:0]             grant;
  logic [SLICES-1:0][BANKS-1:0]               write_enable;
  logic [SLICES-1:0][BANKS-1:0][SOURCES-1:0]  write_sources;

  logic [PORTS-1:0][ELEMENTS-1:0][CODE_BITS-1:0] code;
  logic [PORTS-1:0]                              operand_delay [2];

  // Register the reset
  always_ff @(posedge clk) begin
    reset <= reset_in;
  end

  // Configuration and slice clock gates
  wbf_ctrl_config u_config (
    .clk            (clk),
    .reset          (reset),
    .cfg_enable     (cfg_enable),
    .cfg_priority   (cfg_priority),
    .force_enable   (force_enable),
    .force_priority (force_priority),
    .ahead_enable   (ahead_enable),
    .work           (work),
    .gate_enable    (gate_enable)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_work
    logic [SOURCES-1:0] live;

    for (genvar x = 0; x < SOURCES; x++) begin : g_source
      assign live[x] = source_live[x][s];
    end

    assign work[s] = (|live) | (current_valid & current_snapshot[s]) | (skid_valid & skid_snapshot[s]);
  end

  // Issue channel and read register
  wbf_ctrl_issue u_issue (
    .clk              (clk),
    .reset            (reset),
    .iss_valid        (iss_valid),
    .iss_cfg          (iss_cfg),
    .iss_src_valid    (iss_src_valid),
    .iss_src_tag      (iss_src_tag),
    .iss_ready        (iss_ready),
    .ahead_enable     (ahead_enable),
    .current_early    (current_early),
    .skid_early_now   (skid_early_now),
    .wait_pass        (wait_pass),
    .current_valid    (current_valid),
    .current_fresh    (current_fresh),
    .current_snapshot (current_snapshot),
    .current_ports    (current_ports),
    .rd_valid         (rd_valid),
    .rd_tag           (rd_tag),
    .rd_fresh         (rd_fresh),
    .rd_early         (rd_early),
    .hold_tag         (hold_tag),
    .pass_ports       (pass_ports),
    .served           (served),
    .skid_valid       (skid_valid),
    .skid_fresh       (skid_fresh),
    .skid_snapshot    (skid_snapshot),
    .skid_ports       (skid_ports),
    .skid_tag         (skid_tag),
    .current_keep     (current_keep),
    .skid_up          (skid_up),
    .skid_keep        (skid_keep)
  );

  // Sources and queue entries
  wbf_ctrl_track #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_track (
    .clk            (clk),
    .reset          (reset),
    .result_valid   ({ld_valid, perm_valid, fma1_valid, fma0_valid}),
    .result_tag     ({ld_tag, perm_tag, fma1_tag, fma0_tag}),
    .result_mask    ({ld_mask, perm_mask, fma1_mask, fma0_mask}),
    .force_enable   (force_enable),
    .force_priority (force_priority),
    .rd_tag         (rd_tag),
    .hold_tag       (hold_tag),
    .current_ports  (current_ports),
    .current_fresh  (current_fresh),
    .current_keep   (current_keep),
    .skid_tag       (skid_tag),
    .skid_ports     (skid_ports),
    .skid_fresh     (skid_fresh),
    .skid_up        (skid_up),
    .skid_keep      (skid_keep),
    .grant          (grant),
    .source_match   (source_match),
    .source_equal   (source_equal),
    .source_younger (source_younger),
    .source_before  (source_before),
    .source_cover   (source_cover),
    .source_half    (source_half),
    .source_live    (source_live),
    .source_pending (source_pending),
    .source_bank    (source_bank),
    .source_precede (source_precede),
    .source_later   (source_later),
    .source_held    (source_held),
    .current_early  (current_early),
    .skid_early_now (skid_early_now),
    .alloc_valid    (entry_alloc),
    .alloc_entry    (entry_index),
    .due            (due)
  );

  // Element selects
  wbf_ctrl_select #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_select (
    .match     (source_match),
    .equal     (source_equal),
    .younger   (source_younger),
    .covers    (source_cover),
    .half      (source_half),
    .live      (source_live[SOURCES-1:CHANNELS]),
    .later     (source_later),
    .pass_ports (pass_ports),
    .snapshot  (current_snapshot),
    .code      (code),
    .wait_pass (wait_pass)
  );

  // Calendars, one per slice and bank
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [SOURCES-1:0] slice_pending;

    for (genvar x = 0; x < SOURCES; x++) begin : g_source
      assign slice_pending[x] = source_pending[x][s];
    end

    wbf_ctrl_calendar #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_calendar (
      .pending      (slice_pending),
      .bank         (source_bank),
      .held         (source_held),
      .earlier      (source_before),
      .equal        (source_equal),
      .precede      (source_precede),
      .write_enable (write_enable[s]),
      .grant        (grant[s])
    );

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar x = 0; x < SOURCES; x++) begin : g_source
        assign write_sources[s][b][x] = grant[s][x] & source_bank[x][b];
      end
    end
  end

  // Credit counters
  for (genvar c = 0; c < CHANNELS; c++) begin : g_credit
    wbf_ctrl_credit #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_credit (
      .clk    (clk),
      .reset  (reset),
      .due    (due[c]),
      .credit (credit[c])
    );
  end

  assign fma0_credit = credit[CH_FMA0];
  assign fma1_credit = credit[CH_FMA1];
  assign perm_credit = credit[CH_PERM];
  assign ld_credit = credit[CH_LD];

  // Select bus
  // A slice that the setting in force disables gets the zero code on every
  // port that no group with the slice enabled is served on, so its operand
  // registers hold zero when its clock stops.
  for (genvar s = 0; s < SLICES; s++) begin : g_select_bus
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      logic use_code;

      assign use_code = served[p] & current_snapshot[s];

      always_ff @(posedge clk) begin
        if (reset) begin
          sel_valid[s*PORTS+p] <= 1'b1;
        end else begin
          sel_valid[s*PORTS+p] <= served[p] | ~force_enable[s];
        end
      end

      for (genvar j = 0; j < SLICE_ELEMENTS; j++) begin : g_element
        localparam int FIELD = ((s * PORTS + p) * SLICE_ELEMENTS + j) * CODE_BITS;

        always_ff @(posedge clk) begin
          if (reset) begin
            sel_code[FIELD +: CODE_BITS] <= CODE_ZERO;
          end else begin
            sel_code[FIELD +: CODE_BITS] <= code[p][s*SLICE_ELEMENTS+j] | {CODE_BITS{~use_code}};
          end
        end
      end
    end
  end

  // Write bus
  always_ff @(posedge clk) begin
    if (reset) begin
      wr_enable <= '0;
    end else begin
      wr_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    wr_sources <= write_sources;
  end

  // Queue allocation, one copy per slice
  for (genvar s = 0; s < SLICES; s++) begin : g_alloc
    always_ff @(posedge clk) begin
      if (reset) begin
        alloc_valid[s*CHANNELS +: CHANNELS] <= '0;
      end else begin
        alloc_valid[s*CHANNELS +: CHANNELS] <= entry_alloc;
      end
    end

    always_ff @(posedge clk) begin
      alloc_entry[s*CHANNELS*ENTRY_BITS +: CHANNELS*ENTRY_BITS] <= entry_index;
    end
  end

  // Operand valids three cycles after the decision
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_delay[0] <= '0;
      operand_delay[1] <= '0;
      opnd_valid <= '0;
    end else begin
      operand_delay[0] <= served;
      operand_delay[1] <= operand_delay[0];
      opnd_valid <= operand_delay[1];
    end
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
