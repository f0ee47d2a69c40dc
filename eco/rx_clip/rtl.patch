diff -ru a/rtl/ics_receive_pipe.v b/rtl/ics_receive_pipe.v
--- a/rtl/ics_receive_pipe.v
+++ b/rtl/ics_receive_pipe.v
@@ -23,7 +23,8 @@
     output reg  [13:0] out0_q,
     output reg  [13:0] out1_i,
     output reg  [13:0] out1_q,
-    output reg         out_strobe
+    output reg         out_strobe,
+    output wire [1:0]  port_clip
 );
 
     reg [11:0] port0_i;
@@ -49,6 +50,11 @@
         end
     end
 
+    // Flag a full-scale sample of each branch in the port registers
+    wire port0_full = (port0_i == 12'h800) | (port0_i == 12'h7ff) | (port0_q == 12'h800) | (port0_q == 12'h7ff);
+    wire port1_full = (port1_i == 12'h800) | (port1_i == 12'h7ff) | (port1_q == 12'h800) | (port1_q == 12'h7ff);
+    assign port_clip = {port_strobe & port1_full, port_strobe & port0_full};
+
     // E1 in the hub
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
diff -ru a/rtl/ics_sample_registers.v b/rtl/ics_sample_registers.v
--- a/rtl/ics_sample_registers.v
+++ b/rtl/ics_sample_registers.v
@@ -13,6 +13,7 @@
     input  wire        rx_error,
     input  wire        tx_error,
     input  wire        overrun,
+    input  wire [1:0]  rx_clip,
     input  wire        settings_pending,
     input  wire        enable_requested,
     input  wire        sweep_busy,
@@ -42,6 +43,7 @@
     reg        rx_sticky;
     reg        tx_sticky;
     reg        overrun_sticky;
+    reg [1:0]  rx_clip_sticky;
     reg [15:0] block_count;
     reg [15:0] solve_count;
     reg        coef_upper;
@@ -57,7 +59,7 @@
     wire is_bist = (word == BIST_WORD);
     wire is_coef = (acc_addr[11:10] == 2'b01) & (index < COEFFICIENTS);
 
-    wire [31:0] status_value = {27'd0, bist_busy, settings_pending, overrun_sticky, tx_sticky, rx_sticky};
+    wire [31:0] status_value = {25'd0, rx_clip_sticky, bist_busy, settings_pending, overrun_sticky, tx_sticky, rx_sticky};
     wire [31:0] blocks_value = {solve_count, block_count};
     wire [31:0] bist_value = {15'd0, bist_failing, 5'd0, bist_fail, bist_done, bist_busy};
 
@@ -77,10 +79,12 @@
             rx_sticky <= 1'b0;
             tx_sticky <= 1'b0;
             overrun_sticky <= 1'b0;
+            rx_clip_sticky <= 2'd0;
         end else begin
             rx_sticky <= rx_error | (rx_sticky & ~(status_clear & acc_wdata[0]));
             tx_sticky <= tx_error | (tx_sticky & ~(status_clear & acc_wdata[1]));
             overrun_sticky <= overrun | (overrun_sticky & ~(status_clear & acc_wdata[2]));
+            rx_clip_sticky <= rx_clip | (rx_clip_sticky & ~({2{status_clear}} & acc_wdata[6:5]));
         end
     end
 
diff -ru a/rtl/ics_top.v b/rtl/ics_top.v
--- a/rtl/ics_top.v
+++ b/rtl/ics_top.v
@@ -90,6 +90,7 @@
     wire        acc_err;
 
     wire        rx_port_strobe;
+    wire [1:0]  rx_port_clip;
     wire        tx_port_strobe;
     wire [11:0] hub0_i;
     wire [11:0] hub0_q;
@@ -269,7 +270,8 @@
         .out0_q      (out0_q),
         .out1_i      (out1_i),
         .out1_q      (out1_q),
-        .out_strobe  (out_strobe)
+        .out_strobe  (out_strobe),
+        .port_clip   (rx_port_clip)
     );
 
     ics_transmit_pipe u_transmit (
@@ -647,6 +649,7 @@
         .rx_error         (rx_error),
         .tx_error         (tx_error),
         .overrun          (overrun),
+        .rx_clip          (rx_port_clip),
         .settings_pending (settings_pending),
         .enable_requested (enable_requested),
         .sweep_busy       (sweep_busy),
