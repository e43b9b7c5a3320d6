// Element select and partial-cover wait

module wbf_ctrl_select
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int ENTRIES = CHANNELS * QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + ENTRIES,
  localparam int ELEMENTS = SLICES * SLICE_ELEMENTS
) (
  input  logic [SOURCES-1:0][PORTS-1:0]                match,
  input  logic [SOURCES-1:0][SOURCES-1:0]              equal,
  input  logic [SOURCES-1:0][SOURCES-1:0]              younger,
  input  logic [SOURCES-1:0][ELEMENTS-1:0]             covers,
  input  logic [SOURCES-1:0][ELEMENTS-1:0]             half,
  input  logic [ENTRIES-1:0][SLICES-1:0]               live,
  input  logic [SOURCES-1:0]                           later,
  input  logic [PORTS-1:0]                             pass_ports,
  input  logic [SLICES-1:0]                            snapshot,
  output logic [PORTS-1:0][ELEMENTS-1:0][CODE_BITS-1:0] code,
  output logic                                         wait_pass
);

  localparam logic [CODE_BITS-1:0] CODE_REGFILE = CODE_BITS'(code_regfile(QUEUE_DEPTH));

  logic [SOURCES-1:0][ELEMENTS-1:0] candidate;
  logic [SOURCES-1:0][ELEMENTS-1:0] youngest;
  logic [SOURCES-1:0]               partial;
  logic [SOURCES-1:0]               read;
  logic [ELEMENTS-1:0]              element_enable;

  // Spread the group's slice enables over the elements
  for (genvar e = 0; e < ELEMENTS; e++) begin : g_enable
    assign element_enable[e] = snapshot[e / SLICE_ELEMENTS];
  end

  // Sources live in the element's slice and no younger than the group
  // An input stage's cover already carries its valid, so it needs no live.
  for (genvar x = 0; x < SOURCES; x++) begin : g_candidate
    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      if (x < CHANNELS) begin : g_input
        assign candidate[x][e] = covers[x][e] & ~later[x];
      end else begin : g_entry
        assign candidate[x][e] = covers[x][e] & live[x-CHANNELS][e / SLICE_ELEMENTS] & ~later[x];
      end
    end
  end

  // Drop a candidate behind a younger one of the same register
  // This is the same for every port, because a port only takes sources that
  // carry its tag.
  for (genvar x = 0; x < SOURCES; x++) begin : g_youngest
    logic [SOURCES-1:0] shadow;

    for (genvar y = 0; y < SOURCES; y++) begin : g_other
      assign shadow[y] = younger[y][x] & equal[x][y];
    end

    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      logic [SOURCES-1:0] behind;

      for (genvar y = 0; y < SOURCES; y++) begin : g_other
        assign behind[y] = shadow[y] & candidate[y][e];
      end

      assign youngest[x][e] = candidate[x][e] & ~|behind;
    end

    assign partial[x] = |(youngest[x] & half[x] & element_enable);
    assign read[x] = |(match[x] & pass_ports);
  end

  // Wait while the youngest source of an element read in this pass has one byte
  assign wait_pass = |(partial & read);

  // Encode the source of each port and element
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      logic [SOURCES-1:0] pick;

      for (genvar x = 0; x < SOURCES; x++) begin : g_source
        assign pick[x] = match[x][p] & youngest[x][e];
      end

      always_comb begin
        code[p][e] = |pick ? '0 : CODE_REGFILE;
        for (int x = 0; x < SOURCES; x++) begin
          code[p][e] = code[p][e] | (pick[x] ? CODE_BITS'(x) : '0);
        end
      end
    end
  end

endmodule
