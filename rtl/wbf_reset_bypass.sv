// Reset synchronizer bypass

(* keep_hierarchy *)
module wbf_reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_n_sync,
  output logic rst_n_out
);

  assign rst_n_out = test_mode ? rst_n : rst_n_sync;

endmodule
