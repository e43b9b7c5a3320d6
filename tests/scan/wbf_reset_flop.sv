// Flop with asynchronous clear and preset

module wbf_reset_flop (
  input  clock,
  input  data,
  input  clear_n,
  input  preset_n,
  output data_bar
);

  reg state_bar;

  // Preset wins when both are asserted, as in the kit's Liberty
  always @(posedge clock or negedge clear_n or negedge preset_n) begin
    if (!preset_n) begin
      state_bar <= 1'b0;
    end else if (!clear_n) begin
      state_bar <= 1'b1;
    end else begin
      state_bar <= !data;
    end
  end

  assign data_bar = state_bar;

endmodule
