module wbf (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 DFFHQNx1_ASAP7_75t_R \reset_stages[0]$_SDFF_PP1_  (.CLK(clknet_leaf_0_clk),
    .D(n2),
    .QN(n1));
 BUFx2_ASAP7_75t_R eco_top_hold1 (.A(d),
    .Y(n2));
 wbf_ctrl u_ctrl (.clk(clknet_0_clk),
    .d(n1));
 wbf_slice u_slice0 (.clk(clknet_0_clk));
 wbf_slice u_slice1 (.clk(clknet_0_clk));
 wbf_slice u_slice2 (.clk(clknet_0_clk));
 wbf_slice u_slice3 (.clk(clknet_0_clk),
    .q(q));
endmodule
