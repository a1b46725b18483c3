diff -ruN a/rtl/diveq_top.sv b/rtl/diveq_top.sv
--- a/rtl/diveq_top.sv
+++ b/rtl/diveq_top.sv
@@ -34,7 +34,10 @@
     input  logic        scan_en,
     input  logic        test_mode,
     input  logic [4:0]  scan_in,
-    output logic [4:0]  scan_out
+    output logic [4:0]  scan_out,
+
+    // signals of release 1.3 that a metal-only change rewires
+    output logic [23:0] eco_probe
 );
 
     // The slice is built with its default MACS, which STEPS must follow
@@ -445,7 +448,8 @@
         .fade          (fade),
         .force_pending (force_pending),
         .force_dropped (force_dropped),
-        .switches      (switches)
+        .switches      (switches),
+        .probe         (eco_probe[15:0])
     );
 
     // ------------------------------------------------------------------------
@@ -477,6 +481,7 @@
         .core_mse      (snapshot_mse),
         .core_status   (snapshot_status),
         .core_switches (snapshot_switches),
+        .probe         (eco_probe[23:16]),
         .core_busy     (core_busy)
     );
 
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -31,7 +31,8 @@
     input  logic [3:0][15:0]  core_mse,
     input  logic [15:0]       core_status,
     input  logic [15:0]       core_switches,
-    input  logic              core_busy
+    input  logic              core_busy,
+    output logic [7:0]        probe
 );
 
     localparam logic [15:0] DESIGN_ID = 16'hd1e0;
@@ -166,6 +167,8 @@
         end
     end
 
+    assign probe = {read_value[5:2], read_value[0], write_now && (address == 8'h01), address == 8'h01, address == 8'h00};
+
     // Register writes
     assign write_now   = accept && (word == 2'd3) && mine && write;
     assign write_value = {data_high, in_data};
diff -ruN a/rtl/top_switch_ctrl.sv b/rtl/top_switch_ctrl.sv
--- a/rtl/top_switch_ctrl.sv
+++ b/rtl/top_switch_ctrl.sv
@@ -32,7 +32,8 @@
     output logic [1:0]       fade,
     output logic [1:0]       force_pending,
     output logic [1:0]       force_dropped,
-    output logic [1:0][7:0]  switches
+    output logic [1:0][7:0]  switches,
+    output logic [1:0][7:0]  probe
 );
 
     localparam logic [11:0] HOLDOFF_MAX  = 12'hfff;
@@ -221,6 +222,7 @@
         assign force_pending[c] = pending;
         assign force_dropped[c] = dropped;
         assign switches[c]      = swaps;
+        assign probe[c]         = {1'b0, cond_conv, busy, decide, holdoff_over, !busy && cond_conv, decide && start, start};
 
     end
 
