// Result port and delay stages

module wbf_slice_channel (
  input  logic        clk,
  input  logic        result_valid,
  input  logic [5:0]  result_address,
  input  logic [7:0]  result_mask,
  input  logic [63:0] result_data,
  output logic [5:0]  stage_address,
  output logic [7:0]  stage_mask,
  output logic [63:0] stage_data
);

  logic        port_valid;
  logic [5:0]  port_address;
  logic [7:0]  port_mask;
  logic [63:0] port_data;
  logic        delay_valid;
  logic [5:0]  delay_address;
  logic [7:0]  delay_mask;
  logic [63:0] delay_data;

  // Port register
  always_ff @(posedge clk) begin
    port_valid <= result_valid;
    if (result_valid) begin
      port_address <= result_address;
      port_mask <= result_mask;
      port_data <= result_data;
    end
  end

  // First delay stage
  always_ff @(posedge clk) begin
    delay_valid <= port_valid;
    if (port_valid) begin
      delay_address <= port_address;
      delay_mask <= port_mask;
      delay_data <= port_data;
    end
  end

  // Input stage
  always_ff @(posedge clk) begin
    if (delay_valid) begin
      stage_address <= delay_address;
      stage_mask <= delay_mask;
      stage_data <= delay_data;
    end
  end

endmodule
