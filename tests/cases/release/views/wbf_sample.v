module wbf_sample (clk, scan_en, data_in, data_out);
  input clk;
  input scan_en;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire data_next;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk_leaf), .D(data_next), .QN(data_out));
  INVx1_ASAP7_75t_R data_invert (.A(data_in), .Y(data_next));
endmodule
