module power_case (clk,
    rst_n,
    scan_en,
    scan_in,
    en,
    d,
    q);
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 input en;
 input d;
 output q;

 wire clknet_leaf_0_clk;
 wire gclk;
 wire n0;
 wire n1;
 wire \u_unit.data_q[0] ;
 wire \u_unit.data_q[1] ;
 wire \u_unit.block_q ;

 sg13g2_buf_16 clkbuf_leaf_0_clk (.A(clk),
    .X(clknet_leaf_0_clk));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(en),
    .SCE(scan_en),
    .CLK(clknet_leaf_0_clk),
    .GCLK(gclk));
 sg13g2_mux2_1 _1_ (.A0(\u_unit.data_q[0] ),
    .A1(d),
    .S(en),
    .X(n0));
 sg13g2_mux2_1 _2_ (.A0(\u_unit.data_q[1] ),
    .A1(\u_unit.data_q[0] ),
    .S(en),
    .X(n1));
 sg13g2_sdfrbpq_1 \u_unit.data_q[0]$_DFFE_PP_  (.Q(\u_unit.data_q[0] ),
    .CLK(clknet_leaf_0_clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(n0),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_unit.data_q[1]$_DFFE_PP_  (.Q(\u_unit.data_q[1] ),
    .CLK(clknet_leaf_0_clk),
    .RESET_B(rst_n),
    .SCD(\u_unit.data_q[0] ),
    .D(n1),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_unit.block_q$_DFF_P_  (.Q(\u_unit.block_q ),
    .CLK(gclk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(\u_unit.block_q ),
    .SCE(scan_en));
 sg13g2_buf_1 _3_ (.A(\u_unit.block_q ),
    .X(q));
endmodule
