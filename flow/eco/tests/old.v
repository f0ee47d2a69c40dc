module ics_top (a,
    b,
    clk,
    rst_n,
    scan_en,
    scan_in,
    scan_out,
    sel,
    test_mode,
    y);
 input a;
 input b;
 input clk;
 input rst_n;
 input scan_en;
 input scan_in;
 output scan_out;
 input sel;
 input test_mode;
 output y;

 wire _01_;
 wire _02_;
 wire net1;
 wire net2;
 wire \u_core.first ;
 wire \u_core.second ;
 wire clknet_0_clk;

 sg13g2_buf_4 clkbuf_0_clk (.A(clk),
    .X(clknet_0_clk));
 sg13g2_and2_1 _11_ (.A(a),
    .B(b),
    .X(_01_));
 sg13g2_or2_1 _12_ (.A(\u_core.first ),
    .B(sel),
    .X(_02_));
 sg13g2_buf_1 hold1 (.A(_02_),
    .X(net1));
 sg13g2_sdfrbpq_1 \u_core.first$_DFF_PP0_  (.Q(\u_core.first ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(scan_in),
    .D(_01_),
    .SCE(scan_en));
 sg13g2_sdfrbpq_1 \u_core.second$_DFF_PP0_  (.Q(\u_core.second ),
    .CLK(clknet_0_clk),
    .RESET_B(rst_n),
    .SCD(\u_core.first ),
    .D(net1),
    .SCE(scan_en));
 sg13g2_buf_1 output1 (.A(\u_core.second ),
    .X(y));
 sg13g2_buf_1 output2 (.A(\u_core.second ),
    .X(net2));
 sg13g2_antennanp ANTENNA_1 (.A(sel));
 assign scan_out = net2;
endmodule
