// Write calendars of one slice

module wbf_ctrl_calendar
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + CHANNELS * QUEUE_DEPTH
) (
  input  logic [SOURCES-1:0]                 pending,
  input  logic [SOURCES-1:0][BANKS-1:0]      bank,
  input  logic [SOURCES-1:0]                 held,
  input  logic [SOURCES-1:0][SOURCES-1:0]    earlier,
  input  logic [SOURCES-1:0][SOURCES-1:0]    equal,
  input  logic [SOURCES-1:0][SOURCES-1:0]    precede,
  output logic [BANKS-1:0]                   write_enable,
  output logic [SOURCES-1:0]                 grant
);

  logic [SOURCES-1:0]                ready;
  logic [SOURCES-1:0]                eligible;
  logic [SOURCES-1:0]                picked;

  assign ready = pending & ~held;

  // Keep the oldest cycle of each bank, held results included
  // The earlier matrix only relates sources of one bank.
  for (genvar x = 0; x < SOURCES; x++) begin : g_oldest
    logic [SOURCES-1:0] older;

    for (genvar y = 0; y < SOURCES; y++) begin : g_other
      assign older[y] = earlier[y][x];
    end

    assign eligible[x] = ready[x] & ~|(pending & older);
  end

  // Pick the first channel of each bank in priority order
  for (genvar x = 0; x < SOURCES; x++) begin : g_pick
    logic [SOURCES-1:0] first;

    for (genvar y = 0; y < SOURCES; y++) begin : g_other
      assign first[y] = precede[y][x];
    end

    assign picked[x] = eligible[x] & ~|(eligible & first);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCES-1:0] in_bank;

    for (genvar x = 0; x < SOURCES; x++) begin : g_source
      assign in_bank[x] = bank[x][b];
    end

    assign write_enable[b] = |(eligible & in_bank);
  end

  // Merge every ready result to a picked register
  // Equal tags share a bank, so one merge serves all four banks.
  for (genvar y = 0; y < SOURCES; y++) begin : g_merge
    logic [SOURCES-1:0] same;

    for (genvar x = 0; x < SOURCES; x++) begin : g_source
      assign same[x] = equal[x][y];
    end

    assign grant[y] = ready[y] & (|(picked & same));
  end

endmodule
