module wbf_ctrl (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;

 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 DFFHQNx1_ASAP7_75t_R \sel_code[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(n1),
    .QN(q));
 BUFx2_ASAP7_75t_L hold1 (.A(d),
    .Y(n1));
endmodule
