diff -ruN a/rtl/diveq_top.sv b/rtl/diveq_top.sv
--- a/rtl/diveq_top.sv
+++ b/rtl/diveq_top.sv
@@ -36,7 +36,10 @@
     input  logic        scan_en,
     input  logic        test_mode,
     input  logic [4:0]  scan_in,
-    output logic [4:0]  scan_out
+    output logic [4:0]  scan_out,
+
+    // signals of release 2.0 that a metal-only change rewires
+    output logic [8:0]  eco_probe
 );
 
     // The slice is built with its default MACS, which STEPS must follow
@@ -529,7 +532,8 @@
         .core_mse      (snapshot_mse),
         .core_status   (snapshot_status),
         .core_switches (snapshot_switches),
-        .core_busy     (core_busy)
+        .core_busy     (core_busy),
+        .probe         (eco_probe[8:7])
     );
 
     assign config_ring = {ring_ctrl, ring_qam1, ring_qam0, ring_deskew, ring_fade_thr,
@@ -557,7 +561,8 @@
         .snapshot_mse      (snapshot_mse),
         .snapshot_status   (snapshot_status),
         .snapshot_switches (snapshot_switches),
-        .core_busy         (core_busy)
+        .core_busy         (core_busy),
+        .probe             (eco_probe[6:0])
     );
 
     assign {cfg_ctrl, cfg_qam[1], cfg_qam[0], cfg_deskew, cfg_fade_thr,
diff -ruN a/rtl/top_core_bridge.sv b/rtl/top_core_bridge.sv
--- a/rtl/top_core_bridge.sv
+++ b/rtl/top_core_bridge.sv
@@ -28,7 +28,8 @@
     output logic [3:0][15:0]       snapshot_mse,
     output logic [15:0]            snapshot_status,
     output logic [15:0]            snapshot_switches,
-    output logic                   core_busy
+    output logic                   core_busy,
+    output logic [6:0]             probe
 );
 
     localparam int AGE_BITS = $clog2(FEED_START + 1);
@@ -110,6 +111,10 @@
     // than one ring period.
     assign config_load = !config_busy_sync && config_pending;
 
+    assign probe = {config_busy_sync, toggle_sync[5] == toggle_late[5], toggle_sync[0] == toggle_late[0],
+                    toggle_sync[4:1] != toggle_late[4:1], phase[5:2] != SNAPSHOT[5:2],
+                    phase[1:0] != SNAPSHOT[1:0], config_load || !core_rst_n};
+
     clock_gate u_config_gate (
         .clk       (core_clk),
         .enable    (config_load || !core_rst_n),
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -31,7 +31,8 @@
     input  logic [3:0][15:0]  core_mse,
     input  logic [15:0]       core_status,
     input  logic [15:0]       core_switches,
-    input  logic              core_busy
+    input  logic              core_busy,
+    output logic [1:0]        probe
 );
 
     localparam logic [15:0] DESIGN_ID = 16'hd200;
@@ -172,6 +173,8 @@
         end
     end
 
+    assign probe = {read_value[0], address == 8'h00};
+
     // Register writes
     assign write_now   = accept && (word == 2'd3) && mine && write;
     assign write_value = {data_high, in_data};
