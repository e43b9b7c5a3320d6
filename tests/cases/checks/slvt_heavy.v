// Control netlist with 3 of 10 cells in SLVT

module wbf_ctrl (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  BUFx2_ASAP7_75t_R b1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_L b3 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_SL b4 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_R b5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_SL b6 (.A(n5), .Y(n6));
  BUFx2_ASAP7_75t_R b7 (.A(n6), .Y(n7));
  BUFx2_ASAP7_75t_R b8 (.A(n7), .Y(n8));
  BUFx2_ASAP7_75t_L b9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_R b10 (.A(n9), .Y(y));
endmodule
