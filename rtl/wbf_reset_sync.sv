// Reset synchronizer

module wbf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Assert at once and release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Pass the pin straight through in test mode so that scan controls the reset
  // The select stays an instance of its own, so that synthesis cannot fold
  // the pin into the logic of the release stages behind it.
  wbf_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_n      (rst_n),
    .rst_n_sync (stage2),
    .rst_n_out  (rst_n_sync)
  );

endmodule
