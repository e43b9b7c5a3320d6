// Clock gate cell model

module wbf_gate_cell (
  input  clock,
  input  enable,
  input  test_enable,
  output gated_clock
);

  reg open;

  // Follow the enables while the clock is low
  always @(clock or enable or test_enable) begin
    if (!clock) begin
      open <= enable | test_enable;
    end
  end

  assign gated_clock = clock & open;

endmodule
