module wbf_slice (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire n1;
 wire n2;

 DFFHQNx1_ASAP7_75t_R \u_read.rd_tag_q[0]$_DFF_P_  (.CLK(clknet_leaf_0_clk),
    .D(n2),
    .QN(n1));
 BUFx12f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 BUFx12f_ASAP7_75t_R clkbuf_leaf_0_clk (.A(clknet_0_clk),
    .Y(clknet_leaf_0_clk));
 BUFx6f_ASAP7_75t_R sram_clock1 (.A(clknet_0_clk),
    .Y(sram_clock1));
 BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(n2));
 fakeregfile_64x64 \u_bank0.u_copy_a.u_macro  (.clk(sram_clock1),
    .rdata_out(q));
endmodule
