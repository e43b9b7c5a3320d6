// Source tracking and queue entries

module wbf_ctrl_track
  import wbf_pkg::*;
#(
  parameter int QUEUE_DEPTH = wbf_pkg::QUEUE_DEPTH,
  localparam int ENTRIES = CHANNELS * QUEUE_DEPTH,
  localparam int SOURCES = CHANNELS + ENTRIES,
  localparam int ELEMENTS = SLICES * SLICE_ELEMENTS,
  localparam int ENTRY_BITS = (QUEUE_DEPTH > 2) ? 2 : 1,
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2
) (
  input  logic                                  clk,
  input  logic                                  reset,

  // Results at the pins
  input  logic [CHANNELS-1:0]                   result_valid,
  input  logic [CHANNELS-1:0][TAG_BITS-1:0]     result_tag,
  input  logic [CHANNELS-1:0][31:0]             result_mask,

  // Setting in force
  input  logic [SLICES-1:0]                     force_enable,
  input  logic [1:0]                            force_priority,

  // Current and skid groups
  input  logic [PORTS*TAG_BITS-1:0]             rd_tag,
  input  logic [PORTS*TAG_BITS-1:0]             hold_tag,
  input  logic [PORTS-1:0]                      current_ports,
  input  logic                                  current_fresh,
  input  logic                                  current_keep,
  input  logic [PORTS*TAG_BITS-1:0]             skid_tag,
  input  logic [PORTS-1:0]                      skid_ports,
  input  logic                                  skid_fresh,
  input  logic                                  skid_up,
  input  logic                                  skid_keep,

  // Write slots granted per slice
  input  logic [SLICES-1:0][SOURCES-1:0]        grant,

  // Sources as seen in this decision cycle
  output logic [SOURCES-1:0][PORTS-1:0]         source_match,
  output logic [SOURCES-1:0][SOURCES-1:0]       source_equal,
  output logic [SOURCES-1:0][SOURCES-1:0]       source_younger,
  output logic [SOURCES-1:0][SOURCES-1:0]       source_before,
  output logic [SOURCES-1:0][ELEMENTS-1:0]      source_cover,
  output logic [SOURCES-1:0][ELEMENTS-1:0]      source_half,
  output logic [SOURCES-1:0][SLICES-1:0]        source_live,
  output logic [SOURCES-1:0][SLICES-1:0]        source_pending,
  output logic [SOURCES-1:0][BANKS-1:0]         source_bank,
  output logic [SOURCES-1:0][SOURCES-1:0]       source_precede,
  output logic [SOURCES-1:0]                    source_later,
  output logic [SOURCES-1:0]                    source_held,

  // Ports that read a register of this cycle's input stages
  output logic [PORTS-1:0]                      current_early,
  output logic [PORTS-1:0]                      skid_early_now,

  // Queue allocation and credits due
  output logic [CHANNELS-1:0]                   alloc_valid,
  output logic [CHANNELS-1:0][ENTRY_BITS-1:0]   alloc_entry,
  output logic [CHANNELS-1:0][QUEUE_DEPTH:0]    due
);

  // Input stage
  logic [CHANNELS-1:0]                 input_valid;
  logic [CHANNELS-1:0][TAG_BITS-1:0]   input_tag;
  logic [CHANNELS-1:0][31:0]           input_mask;
  logic [CHANNELS-1:0][31:0]           input_effective;
  logic [CHANNELS-1:0][SLICES-1:0]     input_bytes;
  logic [CHANNELS-1:0][ELEMENTS-1:0]   input_cover;
  logic [CHANNELS-1:0][ELEMENTS-1:0]   input_half;
  logic [CHANNELS-1:0][BANKS-1:0]      input_bank;
  logic [CHANNELS-1:0][CHANNELS-1:0]   input_rank;
  logic [CHANNELS-1:0][PORTS-1:0]      input_match_current;
  logic [CHANNELS-1:0][PORTS-1:0]      input_match_hold;
  logic [CHANNELS-1:0][PORTS-1:0]      input_match_skid;
  logic [CHANNELS-1:0][CHANNELS-1:0]   input_equal;
  logic [CHANNELS-1:0][ENTRIES-1:0]    input_entry_equal;
  logic [CHANNELS-1:0]                 input_held;

  // Queue entries
  logic [ENTRIES-1:0][TAG_BITS-1:0]    entry_tag;
  logic [ENTRIES-1:0][ELEMENTS-1:0]    entry_cover;
  logic [ENTRIES-1:0][ELEMENTS-1:0]    entry_half;
  logic [ENTRIES-1:0][BANKS-1:0]       entry_bank;
  logic [ENTRIES-1:0][CHANNELS-1:0]    entry_rank;
  logic [ENTRIES-1:0][SLICES-1:0]      entry_pending;
  logic [ENTRIES-1:0][SLICES-1:0]      entry_recent;
  logic [ENTRIES-1:0]                  entry_later_current;
  logic [ENTRIES-1:0]                  entry_later_skid;
  logic [ENTRIES-1:0][PORTS-1:0]       entry_read_current;
  logic [ENTRIES-1:0][PORTS-1:0]       entry_read_skid;
  logic [ENTRIES-1:0][PORTS-1:0]       entry_match_current;
  logic [ENTRIES-1:0]                  entry_held;
  logic [ENTRIES-1:0]                  entry_free;
  logic [ENTRIES-1:0]                  entry_open;

  // Entry pairs, upper triangle
  logic [PAIRS-1:0]                    pair_older;
  logic [PAIRS-1:0]                    pair_same;
  logic [PAIRS-1:0]                    pair_equal;
  logic [PAIRS-1:0]                    pair_bank;
  logic [ENTRIES-1:0][CHANNELS-1:0]    same_bank;
  logic [SOURCES-1:0][CHANNELS-1:0]    source_rank;
  logic [SOURCES-1:0][SOURCES-1:0]     rank_lower;

  function automatic int pair_index(input int low, input int high);
    return low * ENTRIES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // Register the results
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= '0;
    end else begin
      input_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_tag <= result_tag;
    input_mask <= result_mask;
  end

  // Apply the slice enables in force
  for (genvar x = 0; x < CHANNELS; x++) begin : g_input
    for (genvar i = 0; i < 32; i++) begin : g_byte
      assign input_effective[x][i] = input_mask[x][i] & force_enable[i / 8];
    end

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign input_bytes[x][s] = input_valid[x] & (|input_effective[x][s*8 +: 8]);
    end

    for (genvar e = 0; e < ELEMENTS; e++) begin : g_element
      assign input_cover[x][e] = input_valid[x] & (input_effective[x][2*e] | input_effective[x][2*e+1]);
      assign input_half[x][e] = input_effective[x][2*e] ^ input_effective[x][2*e+1];
    end

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign input_bank[x][b] = input_tag[x][1:0] == 2'(b);
    end

    for (genvar r = 0; r < CHANNELS; r++) begin : g_rank
      assign input_rank[x][r] = (2'(x) - force_priority) == 2'(r);
    end

    // Compare with the groups and the other sources
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign input_match_current[x][p] = input_tag[x] == rd_tag[p*TAG_BITS +: TAG_BITS];
      assign input_match_hold[x][p] = input_tag[x] == hold_tag[p*TAG_BITS +: TAG_BITS];
      assign input_match_skid[x][p] = input_tag[x] == skid_tag[p*TAG_BITS +: TAG_BITS];
    end

    for (genvar y = 0; y < CHANNELS; y++) begin : g_other
      assign input_equal[x][y] = input_tag[x] == input_tag[y];
    end

    for (genvar q = 0; q < ENTRIES; q++) begin : g_entry
      assign input_entry_equal[x][q] = input_tag[x] == entry_tag[q];
    end

    // Hold a result that a waiting or split group still has to read
    assign input_held[x] = (~current_fresh & (|(input_match_hold[x] & current_ports)))
                         | (~skid_fresh & (|(input_match_skid[x] & skid_ports)));
  end

  // Find the early reads of a group from its acceptance cycle's results
  for (genvar p = 0; p < PORTS; p++) begin : g_early
    logic [CHANNELS-1:0] current_hit;
    logic [CHANNELS-1:0] skid_hit;

    for (genvar x = 0; x < CHANNELS; x++) begin : g_input
      assign current_hit[x] = input_valid[x] & input_match_current[x][p];
      assign skid_hit[x] = input_valid[x] & input_match_skid[x][p];
    end

    assign current_early[p] = |current_hit;
    assign skid_early_now[p] = |skid_hit;
  end

  // Allocate the lowest free entry of each channel
  // That entry takes its input stage every cycle, result or not. It only
  // becomes live with a result that has bytes, and every field is written
  // again when it does, so the loads need no valid and stay off the mask path.
  for (genvar q = 0; q < ENTRIES; q++) begin : g_free
    assign entry_free[q] = ~|(entry_pending[q] | entry_recent[q]);
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_alloc
    logic [QUEUE_DEPTH-1:0] free;
    logic [QUEUE_DEPTH-1:0] first;

    assign free = entry_free[c*QUEUE_DEPTH +: QUEUE_DEPTH];
    assign first = free & ~(free - 1'b1);
    assign alloc_valid[c] = |input_bytes[c];
    assign entry_open[c*QUEUE_DEPTH +: QUEUE_DEPTH] = first;

    always_comb begin
      alloc_entry[c] = '0;
      for (int k = 0; k < QUEUE_DEPTH; k++) begin
        alloc_entry[c] = alloc_entry[c] | (first[k] ? ENTRY_BITS'(k) : '0);
      end
    end
  end

  // Queue entries
  for (genvar q = 0; q < ENTRIES; q++) begin : g_entry
    localparam int C = q / QUEUE_DEPTH;

    always_ff @(posedge clk) begin
      if (entry_open[q]) begin
        entry_tag[q] <= input_tag[C];
        entry_cover[q] <= input_cover[C];
        entry_half[q] <= input_half[C];
        entry_bank[q] <= input_bank[C];
        entry_rank[q] <= input_rank[C];
        entry_read_skid[q] <= input_match_skid[C];
      end
    end

    // Track pending and just-granted slices
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always_ff @(posedge clk) begin
        if (reset) begin
          entry_pending[q][s] <= 1'b0;
          entry_recent[q][s] <= 1'b0;
        end else if (entry_open[q]) begin
          entry_pending[q][s] <= input_bytes[C][s] & ~grant[s][C];
          entry_recent[q][s] <= grant[s][C];
        end else begin
          entry_pending[q][s] <= entry_pending[q][s] & ~grant[s][CHANNELS+q];
          entry_recent[q][s] <= grant[s][CHANNELS+q];
        end
      end
    end

    // Mark results younger than the current and the skid group
    // Compare a younger result with the group's tags once, at allocation, so
    // that its hold comes from registers.
    always_ff @(posedge clk) begin
      if (entry_open[q]) begin
        entry_later_current[q] <= current_keep ? ~current_fresh : (skid_up & ~skid_fresh);
        entry_later_skid[q] <= skid_keep & ~skid_fresh;
        entry_read_current[q] <= current_keep ? input_match_hold[C] : input_match_skid[C];
      end else begin
        entry_later_current[q] <= current_keep ? entry_later_current[q] : (skid_up & entry_later_skid[q]);
        entry_later_skid[q] <= skid_keep & entry_later_skid[q];
        entry_read_current[q] <= skid_up ? entry_read_skid[q] : entry_read_current[q];
      end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign entry_match_current[q][p] = entry_tag[q] == rd_tag[p*TAG_BITS +: TAG_BITS];
    end

    assign entry_held[q] = (entry_later_current[q] & (|(entry_read_current[q] & current_ports)))
                         | (entry_later_skid[q] & (|(entry_read_skid[q] & skid_ports)));
  end

  // Order, cycle and register of entry pairs
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      localparam int PAIR = pair_index(i, j);
      localparam int CI = i / QUEUE_DEPTH;
      localparam int CJ = j / QUEUE_DEPTH;

      always_ff @(posedge clk) begin
        if (entry_open[i] && entry_open[j]) begin
          pair_older[PAIR] <= 1'b1;
          pair_same[PAIR] <= 1'b1;
          pair_equal[PAIR] <= input_equal[CI][CJ];
          pair_bank[PAIR] <= input_tag[CI][1:0] == input_tag[CJ][1:0];
        end else if (entry_open[i]) begin
          pair_older[PAIR] <= 1'b0;
          pair_same[PAIR] <= 1'b0;
          pair_equal[PAIR] <= input_entry_equal[CI][j];
          pair_bank[PAIR] <= input_tag[CI][1:0] == entry_tag[j][1:0];
        end else if (entry_open[j]) begin
          pair_older[PAIR] <= 1'b1;
          pair_same[PAIR] <= 1'b0;
          pair_equal[PAIR] <= input_entry_equal[CJ][i];
          pair_bank[PAIR] <= input_tag[CJ][1:0] == entry_tag[i][1:0];
        end
      end
    end
  end

  // Relate an entry's bank to the input stages
  for (genvar q = 0; q < ENTRIES; q++) begin : g_same_bank
    for (genvar y = 0; y < CHANNELS; y++) begin : g_input
      assign same_bank[q][y] = |(entry_bank[q] & input_bank[y]);
    end
  end

  // Compare calendar ranks, one-hot
  assign source_rank = {entry_rank, input_rank};

  for (genvar x = 0; x < SOURCES; x++) begin : g_rank_row
    for (genvar y = 0; y < SOURCES; y++) begin : g_other
      assign rank_lower[x][y] = |(source_rank[x] & (source_rank[y] - 1'b1));
    end
  end

  // Expand to all sources
  // Before: an earlier cycle to the same bank. Precede: the same cycle and
  // bank, with a channel that comes first in the calendar order.
  for (genvar x = 0; x < SOURCES; x++) begin : g_source
    for (genvar y = 0; y < SOURCES; y++) begin : g_other
      if (x == y) begin : g_self
        assign source_equal[x][y] = 1'b1;
        assign source_younger[x][y] = 1'b0;
        assign source_before[x][y] = 1'b0;
        assign source_precede[x][y] = 1'b0;
      end else if (x < CHANNELS && y < CHANNELS) begin : g_inputs
        assign source_equal[x][y] = input_equal[x][y];
        assign source_younger[x][y] = x > y;
        assign source_before[x][y] = 1'b0;
        assign source_precede[x][y] = rank_lower[x][y] & (|(input_bank[x] & input_bank[y]));
      end else if (x < CHANNELS) begin : g_input_entry
        assign source_equal[x][y] = input_entry_equal[x][y-CHANNELS];
        assign source_younger[x][y] = 1'b1;
        assign source_before[x][y] = 1'b0;
        assign source_precede[x][y] = 1'b0;
      end else if (y < CHANNELS) begin : g_entry_input
        assign source_equal[x][y] = input_entry_equal[y][x-CHANNELS];
        assign source_younger[x][y] = 1'b0;
        assign source_before[x][y] = same_bank[x-CHANNELS][y];
        assign source_precede[x][y] = 1'b0;
      end else if (x < y) begin : g_entry_low
        localparam int PAIR = pair_index(x - CHANNELS, y - CHANNELS);
        assign source_equal[x][y] = pair_equal[PAIR];
        assign source_younger[x][y] = ~pair_older[PAIR];
        assign source_before[x][y] = pair_older[PAIR] & ~pair_same[PAIR] & pair_bank[PAIR];
        assign source_precede[x][y] = pair_same[PAIR] & rank_lower[x][y] & pair_bank[PAIR];
      end else begin : g_entry_high
        localparam int PAIR = pair_index(y - CHANNELS, x - CHANNELS);
        assign source_equal[x][y] = pair_equal[PAIR];
        assign source_younger[x][y] = pair_older[PAIR];
        assign source_before[x][y] = ~pair_older[PAIR] & ~pair_same[PAIR] & pair_bank[PAIR];
        assign source_precede[x][y] = pair_same[PAIR] & rank_lower[x][y] & pair_bank[PAIR];
      end
    end
  end

  assign source_match = {entry_match_current, input_match_current};
  assign source_cover = {entry_cover, input_cover};
  assign source_half = {entry_half, input_half};
  assign source_live = {entry_pending | entry_recent, input_bytes};
  assign source_pending = {entry_pending, input_bytes};
  assign source_bank = {entry_bank, input_bank};
  assign source_later = {entry_later_current, {CHANNELS{~current_fresh}}};
  assign source_held = {entry_held, input_held};

  // Credits fall due when no slice is left pending
  for (genvar c = 0; c < CHANNELS; c++) begin : g_due
    logic [SLICES-1:0] input_left;

    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      assign input_left[s] = input_bytes[c][s] & ~grant[s][c];
    end

    assign due[c][0] = input_valid[c] & ~|input_left;

    for (genvar k = 0; k < QUEUE_DEPTH; k++) begin : g_entry
      localparam int Q = c * QUEUE_DEPTH + k;
      logic [SLICES-1:0] entry_left;

      for (genvar s = 0; s < SLICES; s++) begin : g_slice
        assign entry_left[s] = entry_pending[Q][s] & ~grant[s][CHANNELS+Q];
      end

      assign due[c][k+1] = (|entry_pending[Q]) & ~|entry_left;
    end
  end

endmodule
