diff -ruN a/rtl/diveq_top.sv b/rtl/diveq_top.sv
--- a/rtl/diveq_top.sv
+++ b/rtl/diveq_top.sv
@@ -42,7 +42,7 @@
     localparam int STEPS         = 18 / MACS;
     localparam int FEED_START    = 64;
     localparam int FORCE_TIMEOUT = 50000 - 66 * STEPS - 104;
-    localparam int CONFIG_BITS   = 100;
+    localparam int CONFIG_BITS   = 104;
 
     // ------------------------------------------------------------------------
     // Signals
@@ -94,7 +94,7 @@
     logic [1:0]             force_dropped;
     logic [1:0][7:0]        switches;
 
-    logic [1:0]             ring_ctrl;
+    logic [5:0]             ring_ctrl;
     logic [2:0]             ring_qam0;
     logic [2:0]             ring_qam1;
     logic [3:0][7:0]        ring_deskew;
@@ -116,7 +116,7 @@
     logic [CONFIG_BITS-1:0] config_ring;
     logic [CONFIG_BITS-1:0] config_core;
     logic                   config_init;
-    logic [1:0]             cfg_ctrl;
+    logic [5:0]             cfg_ctrl;
     logic [1:0][2:0]        cfg_qam;
     logic [3:0][7:0]        cfg_deskew;
     logic [15:0]            cfg_fade_thr;
@@ -426,7 +426,9 @@
         .rst_n         (core_reset_n),
         .scan_en       (scan_en),
         .init          (config_init),
-        .active_init   (cfg_ctrl),
+        .active_init   (cfg_ctrl[1:0]),
+        .revert        (cfg_ctrl[3:2]),
+        .lockout       (cfg_ctrl[5:4]),
         .fade_thr      (cfg_fade_thr),
         .conv_thr      (cfg_conv_thr),
         .hyst          (cfg_hyst),
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -12,7 +12,7 @@
     output logic              out_valid,
     output logic [7:0]        out_data,
 
-    output logic [1:0]        ctrl,
+    output logic [5:0]        ctrl,
     output logic [2:0]        qam0,
     output logic [2:0]        qam1,
     output logic [3:0][7:0]   deskew,
@@ -34,7 +34,7 @@
     input  logic              core_busy
 );
 
-    localparam logic [15:0] DESIGN_ID = 16'hd1e0;
+    localparam logic [15:0] DESIGN_ID = 16'hd1e1;
 
     logic              wait_idle;
     logic              accept;
@@ -180,7 +180,7 @@
     // Configuration registers
     always_ff @(posedge ring_clk) begin
         if (config_clear) begin
-            ctrl     <= 2'd0;
+            ctrl     <= 6'd0;
             qam0     <= 3'd5;
             qam1     <= 3'd5;
             deskew   <= '0;
@@ -191,7 +191,7 @@
             leak     <= 4'd6;
         end else if (write_now) begin
             case (address)
-                8'h01: ctrl <= write_value[1:0];
+                8'h01: ctrl <= write_value[5:0];
                 8'h02: begin
                     qam0 <= limit_qam(write_value[2:0]);
                     qam1 <= limit_qam(write_value[6:4]);
@@ -258,7 +258,7 @@
     always_comb begin
         case (address)
             8'h00:   read_value = DESIGN_ID;
-            8'h01:   read_value = {14'd0, ctrl};
+            8'h01:   read_value = {10'd0, ctrl};
             8'h02:   read_value = {9'd0, qam1, 1'b0, qam0};
             8'h04:   read_value = {8'd0, deskew[0]};
             8'h05:   read_value = {8'd0, deskew[1]};
diff -ruN a/rtl/top_switch_ctrl.sv b/rtl/top_switch_ctrl.sv
--- a/rtl/top_switch_ctrl.sv
+++ b/rtl/top_switch_ctrl.sv
@@ -11,6 +11,8 @@
 
     input  logic             init,
     input  logic [1:0]       active_init,
+    input  logic [1:0]       revert,
+    input  logic [1:0]       lockout,
     input  logic [15:0]      fade_thr,
     input  logic [15:0]      conv_thr,
     input  logic [15:0]      hyst,
@@ -75,6 +77,8 @@
         logic        busy;
         logic        swap;
         logic        start;
+        logic        start_auto;
+        logic        start_revert;
         logic        accept;
         logic        drop_busy;
         logic        drop_timeout;
@@ -98,7 +102,9 @@
         assign running      = (k != 7'd0);
         assign busy         = running || (prev_k != 7'd0);
         assign swap         = (k == K_FULL);
-        assign start        = !busy && cond_conv && (pending || (cond_fade && cond_margin && holdoff_over));
+        assign start_auto   = !busy && cond_conv && (pending || (cond_fade && cond_margin && holdoff_over));
+        assign start_revert = revert[c] && !lockout[c] && (role != active_init[c]) && !busy && cond_conv && holdoff_over;
+        assign start        = (start_auto && (pending || !lockout[c])) || start_revert;
 
         // Roles, k and fade state for the symbol after next
         always_ff @(posedge clk or negedge rst_n) begin
