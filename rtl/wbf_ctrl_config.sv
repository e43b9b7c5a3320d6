// Configuration delay and slice gate control

module wbf_ctrl_config
  import wbf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Configuration registers of the top
  input  logic [SLICES-1:0]   cfg_enable,
  input  logic [1:0]          cfg_priority,

  // Setting in force and the one that follows it
  output logic [SLICES-1:0]   force_enable,
  output logic [1:0]          force_priority,
  output logic [SLICES-1:0]   ahead_enable,

  // Slice activity and clock gate enables
  input  logic [SLICES-1:0]   work,
  output logic [SLICES-1:0]   gate_enable
);

  logic [SLICES-1:0] new_enable;
  logic [1:0]        new_priority;
  logic [SLICES-1:0] delay_enable;
  logic [1:0]        delay_priority;
  logic [1:0]        ahead_priority;
  logic [SLICES-1:0] last_force_enable;
  logic [SLICES-1:0] last_work;

  // Delay the new setting to the setting in force
  always_ff @(posedge clk) begin
    if (reset) begin
      new_enable <= '1;
      new_priority <= '0;
      delay_enable <= '1;
      delay_priority <= '0;
      ahead_enable <= '1;
      ahead_priority <= '0;
      force_enable <= '1;
      force_priority <= '0;
      last_force_enable <= '1;
    end else begin
      new_enable <= cfg_enable;
      new_priority <= cfg_priority;
      delay_enable <= new_enable;
      delay_priority <= new_priority;
      ahead_enable <= delay_enable;
      ahead_priority <= delay_priority;
      force_enable <= ahead_enable;
      force_priority <= ahead_priority;
      last_force_enable <= force_enable;
    end
  end

  // Keep the clock while any stage from the new setting to the setting in
  // force enables the slice, or while it is busy in this or the last cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      last_work <= '0;
      gate_enable <= '1;
    end else begin
      last_work <= work;
      gate_enable <= new_enable | delay_enable | ahead_enable | force_enable | last_force_enable | work | last_work;
    end
  end

endmodule
