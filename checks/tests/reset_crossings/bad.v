// Reset crossing, failing case

module ics_top (rst_n, presetn, pclk, test_mode, scan_en, apb_psel, apb_pready, ready_seen);
  input rst_n;
  input presetn;
  input pclk;
  input test_mode;
  input scan_en;
  input apb_psel;
  output apb_pready;
  output ready_seen;

  wire one;
  wire main_stage1;
  wire main_stage2;
  wire main_reset_n;
  wire bus_stage1;
  wire bus_stage2;
  wire bus_reset_n;
  wire done;
  wire ready_next;
  wire ready_stage1;

  sg13g2_tiehi u_tie (.L_HI(one));

  // rst_n synchronizer on pclk
  sg13g2_dfrbpq_1 \u_bus_main_reset.stage1$_DFF_PN0_  (.CLK(pclk), .RESET_B(rst_n), .D(one), .Q(main_stage1));
  sg13g2_dfrbpq_1 \u_bus_main_reset.stage2$_DFF_PN0_  (.CLK(pclk), .RESET_B(rst_n), .D(main_stage1), .Q(main_stage2));
  sg13g2_mux2_1 u_bus_main_bypass (.A0(main_stage2), .A1(rst_n), .S(test_mode), .X(main_reset_n));

  // presetn synchronizer on pclk
  sg13g2_dfrbpq_1 \u_bus_reset.stage1$_DFF_PN0_  (.CLK(pclk), .RESET_B(presetn), .D(one), .Q(bus_stage1));
  sg13g2_dfrbpq_1 \u_bus_reset.stage2$_DFF_PN0_  (.CLK(pclk), .RESET_B(presetn), .D(bus_stage1), .Q(bus_stage2));
  sg13g2_mux2_1 u_bus_bypass (.A0(bus_stage2), .A1(presetn), .S(test_mode), .X(bus_reset_n));

  // Bus flag in the rst_n domain
  sg13g2_dfrbpq_1 \u_apb.u_access_bus.done$_DFF_PN0_  (.CLK(pclk), .RESET_B(main_reset_n), .D(apb_psel), .Q(done));

  // Slave registers in the presetn domain
  sg13g2_nand2_1 u_ready_gate (.A(done), .B(apb_psel), .Y(ready_next));
  sg13g2_dfrbpq_1 \u_apb.u_slave.apb_pready$_DFF_PN0_  (.CLK(pclk), .RESET_B(bus_reset_n), .D(ready_next), .Q(apb_pready));
  sg13g2_dfrbpq_1 \u_apb.u_slave.u_ready_sync.stage1$_DFF_PN0_  (.CLK(pclk), .RESET_B(bus_reset_n), .D(done), .Q(ready_stage1));
  sg13g2_dfrbpq_1 \u_apb.u_slave.u_ready_sync.stage2$_DFF_PN0_  (.CLK(pclk), .RESET_B(bus_reset_n), .D(ready_stage1), .Q(ready_seen));
endmodule
