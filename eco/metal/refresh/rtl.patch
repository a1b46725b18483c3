diff -ruN a/rtl/top_core_bridge.sv b/rtl/top_core_bridge.sv
--- a/rtl/top_core_bridge.sv
+++ b/rtl/top_core_bridge.sv
@@ -42,6 +42,7 @@
     logic                   config_busy_sync;
     logic                   config_pending;
     logic                   config_load;
+    logic                   config_refresh;
     logic                   config_clk;
     logic                   config_valid;
     logic [AGE_BITS-1:0]    age;
@@ -104,15 +105,18 @@
     // Configuration copy
     // The ring changes config_ring only while its busy flag is up, a ring
     // cycle or more after the flag rises, and the synchronized flag follows
-    // within three core cycles. The copy can therefore change only in the
-    // first cycle after the flag falls, and is clocked only then. This needs
-    // core_clk running during ring writes, with three core periods shorter
-    // than one ring period.
-    assign config_load = !config_busy_sync && config_pending;
+    // within three core cycles. With core_clk running, the copy can change
+    // only in the first cycle after the flag falls. A write made while
+    // core_clk is stopped leaves no fall to see, so the copy is also clocked
+    // once every 64 cycles and when a command toggle arrives, both only with
+    // the flag low. Three core periods must still be shorter than one ring
+    // period while the ring writes.
+    assign config_load    = !config_busy_sync && config_pending;
+    assign config_refresh = !config_busy_sync && ((phase == SNAPSHOT) || (toggle_sync != toggle_late));
 
     clock_gate u_config_gate (
         .clk       (core_clk),
-        .enable    (config_load || !core_rst_n),
+        .enable    (config_load || config_refresh || !core_rst_n),
         .scan_en   (scan_en),
         .gated_clk (config_clk)
     );
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -34,7 +34,7 @@
     input  logic              core_busy
 );
 
-    localparam logic [15:0] DESIGN_ID = 16'hd200;
+    localparam logic [15:0] DESIGN_ID = 16'hd201;
 
     logic              wait_idle;
     logic              accept;
