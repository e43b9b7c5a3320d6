// Reset synchronizer bypass

module wbf_reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_n_sync,
  output logic rst_n_out
);

  logic function_mode;

  // Build the select from an AND-OR cell, which has no term that joins rst_n
  // and the synchronizer without test_mode, as a mapped mux can
  INVx1_ASAP7_75t_R u_invert (
    .A (test_mode),
    .Y (function_mode)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (function_mode),
    .B2 (rst_n_sync),
    .Y  (rst_n_out)
  );

endmodule
