module ics_top(clk, rst_n, a, b, sel, y, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input a;
  input b;
  input sel;
  output y;
  input scan_en;
  input test_mode;
  input scan_in;
  output scan_out;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire \u_core.first ;
  wire \u_core.flag ;
  sg13g2_and2_1 _11_ (
    .A(a),
    .B(b),
    .X(_01_)
  );
  sg13g2_xor2_1 _12_ (
    .A(a),
    .B(\u_core.first ),
    .X(_02_)
  );
  sg13g2_or2_1 _16_ (
    .A(\u_core.first ),
    .B(sel),
    .X(_05_)
  );
  sg13g2_a21oi_1 _13_ (
    .A1(\u_core.flag ),
    .A2(b),
    .B1(_05_),
    .Y(_03_)
  );
  sg13g2_dfrbpq_1 \u_core.first$_DFF_PP0_  (
    .Q(\u_core.first ),
    .CLK(clk),
    .D(_01_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.flag$_DFF_PP0_  (
    .Q(\u_core.flag ),
    .CLK(clk),
    .D(_02_),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_core.second$_DFF_PP0_  (
    .Q(y),
    .CLK(clk),
    .D(_04_),
    .RESET_B(rst_n)
  );
  sg13g2_inv_1 _14_ (
    .A(_03_),
    .Y(_04_)
  );
  sg13g2_tielo _15_ (
    .L_LO(scan_out)
  );
endmodule
