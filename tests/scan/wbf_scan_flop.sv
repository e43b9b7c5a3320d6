// Scan flop model

module wbf_scan_flop (
  input  clock,
  input  data,
  input  scan_enable,
  input  scan_input,
  output data_bar
);

  reg state_bar;

  // Capture the scan input in shift, the data otherwise
  always @(posedge clock) begin
    state_bar <= scan_enable ? !scan_input : !data;
  end

  assign data_bar = state_bar;

endmodule
