// Plain flop model

module wbf_plain_flop (
  input  clock,
  input  data,
  output data_bar
);

  reg state_bar;

  always @(posedge clock) begin
    state_bar <= !data;
  end

  assign data_bar = state_bar;

endmodule
