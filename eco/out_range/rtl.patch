--- a/rtl/ics_params.vh
+++ b/rtl/ics_params.vh
@@ -26,4 +26,4 @@
 
 // Release of the design, read from VERSION: the base layers' release, and the metal revision on them
 localparam [7:0] RELEASE_BASE = 8'd2;
-localparam [7:0] RELEASE_METAL = 8'd0;
+localparam [7:0] RELEASE_METAL = 8'd1;
--- a/rtl/ics_receive_pipe.v
+++ b/rtl/ics_receive_pipe.v
@@ -24,7 +24,8 @@
     output reg  [13:0] out1_i,
     output reg  [13:0] out1_q,
     output reg         out_strobe,
-    output wire [1:0]  port_clip
+    output wire [1:0]  port_clip,
+    output wire [1:0]  out_range
 );
 
     reg [11:0] port0_i;
@@ -103,4 +104,11 @@
         end
     end
 
+    // Flag each cancelled value loaded into a branch's output registers with bits 13 and 12 differing (4096 or
+    // more, or below -4096), once for each load
+    wire out_load = error_slot & ~quiet;
+    wire range0 = (error0_i[13] ^ error0_i[12]) | (error0_q[13] ^ error0_q[12]);
+    wire range1 = (error1_i[13] ^ error1_i[12]) | (error1_q[13] ^ error1_q[12]);
+    assign out_range = {out_load & range1, out_load & range0};
+
 endmodule
--- a/rtl/ics_sample_registers.v
+++ b/rtl/ics_sample_registers.v
@@ -14,6 +14,7 @@
     input  wire        tx_error,
     input  wire        overrun,
     input  wire [1:0]  rx_clip,
+    input  wire [1:0]  out_range,
     input  wire        settings_pending,
     input  wire        enable_requested,
     input  wire        sweep_busy,
@@ -44,6 +45,7 @@
     reg        tx_sticky;
     reg        overrun_sticky;
     reg [1:0]  rx_clip_sticky;
+    reg [1:0]  out_range_sticky;
     reg [15:0] block_count;
     reg [15:0] solve_count;
     reg        coef_upper;
@@ -59,7 +61,7 @@
     wire is_bist = (word == BIST_WORD);
     wire is_coef = (acc_addr[11:10] == 2'b01) & (index < COEFFICIENTS);
 
-    wire [31:0] status_value = {25'd0, rx_clip_sticky, bist_busy, settings_pending, overrun_sticky, tx_sticky, rx_sticky};
+    wire [31:0] status_value = {23'd0, out_range_sticky, rx_clip_sticky, bist_busy, settings_pending, overrun_sticky, tx_sticky, rx_sticky};
     wire [31:0] blocks_value = {solve_count, block_count};
     wire [31:0] bist_value = {15'd0, bist_failing, 5'd0, bist_fail, bist_done, bist_busy};
 
@@ -80,11 +82,13 @@
             tx_sticky <= 1'b0;
             overrun_sticky <= 1'b0;
             rx_clip_sticky <= 2'd0;
+            out_range_sticky <= 2'd0;
         end else begin
             rx_sticky <= rx_error | (rx_sticky & ~(status_clear & acc_wdata[0]));
             tx_sticky <= tx_error | (tx_sticky & ~(status_clear & acc_wdata[1]));
             overrun_sticky <= overrun | (overrun_sticky & ~(status_clear & acc_wdata[2]));
             rx_clip_sticky <= rx_clip | (rx_clip_sticky & ~({2{status_clear}} & acc_wdata[6:5]));
+            out_range_sticky <= out_range | (out_range_sticky & ~({2{status_clear}} & acc_wdata[8:7]));
         end
     end
 
--- a/rtl/ics_top.v
+++ b/rtl/ics_top.v
@@ -93,6 +93,7 @@
 
     wire        rx_port_strobe;
     wire [1:0]  rx_port_clip;
+    wire [1:0]  out_range;
     wire        tx_port_strobe;
     wire [11:0] hub0_i;
     wire [11:0] hub0_q;
@@ -287,7 +288,8 @@
         .out1_i      (out1_i),
         .out1_q      (out1_q),
         .out_strobe  (out_strobe),
-        .port_clip   (rx_port_clip)
+        .port_clip   (rx_port_clip),
+        .out_range   (out_range)
     );
 
     ics_transmit_pipe u_transmit (
@@ -666,6 +668,7 @@
         .tx_error         (tx_error),
         .overrun          (overrun),
         .rx_clip          (rx_port_clip),
+        .out_range        (out_range),
         .settings_pending (settings_pending),
         .enable_requested (enable_requested),
         .sweep_busy       (sweep_busy),
