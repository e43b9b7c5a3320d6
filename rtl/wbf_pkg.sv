// Fabric parameters and command bus layout

package wbf_pkg;

  // Queue depth per channel and slice
  parameter int QUEUE_DEPTH = 3;

  // Fixed sizes
  localparam int CHANNELS = 4;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int PORTS = 8;
  localparam int SLICE_ELEMENTS = 4;
  localparam int TAG_BITS = 8;
  localparam int CODE_BITS = 5;

  // Channel numbers, oldest first within one cycle
  localparam int CH_FMA0 = 0;
  localparam int CH_FMA1 = 1;
  localparam int CH_PERM = 2;
  localparam int CH_LD = 3;

  // Element select codes: input stages, queue entries, register file, zero
  function automatic int sources(input int depth);
    return CHANNELS + CHANNELS * depth;
  endfunction

  function automatic int code_regfile(input int depth);
    return CHANNELS + CHANNELS * depth;
  endfunction

  localparam logic [CODE_BITS-1:0] CODE_ZERO = 5'd31;

endpackage
