diff -ruN a/rtl/diveq_top.sv b/rtl/diveq_top.sv
--- a/rtl/diveq_top.sv
+++ b/rtl/diveq_top.sv
@@ -107,6 +107,7 @@
     logic [1:0]             force_toggle;
     logic [1:0]             slip_toggle;
     logic                   clear_toggle;
+    logic                   count_clear_toggle;
     logic [3:0][15:0]       snapshot_mse;
     logic [15:0]            snapshot_status;
     logic [15:0]            snapshot_switches;
@@ -123,10 +124,11 @@
     logic [15:0]            cfg_hyst;
     logic [7:0]             cfg_holdoff;
     logic [3:0]             cfg_leak;
-    logic [4:0]             command;
+    logic [5:0]             command;
     logic [1:0]             force_command;
     logic [1:0]             slip_command;
     logic                   clear_command;
+    logic                   count_clear_command;
     logic                   feed_enable;
 
     logic                   ring_node_valid;
@@ -426,6 +428,7 @@
         .figure        (mse_figure),
         .force_request (force_command),
         .clear_flags   (clear_command),
+        .clear_counts  (count_clear_command),
         .arrive        (arrive),
         .next_active   (next_active),
         .next_k        (next_k),
@@ -463,6 +466,7 @@
         .force_toggle  (force_toggle),
         .slip_toggle   (slip_toggle),
         .clear_toggle  (clear_toggle),
+        .count_clear_toggle (count_clear_toggle),
         .core_mse      (snapshot_mse),
         .core_status   (snapshot_status),
         .core_switches (snapshot_switches),
@@ -474,7 +478,7 @@
 
     top_core_bridge #(
         .CONFIG_BITS (CONFIG_BITS),
-        .COMMANDS    (5),
+        .COMMANDS    (6),
         .FEED_START  (FEED_START)
     ) u_core_bridge (
         .core_clk          (core_clk),
@@ -484,7 +488,7 @@
         .config_core       (config_core),
         .config_init       (config_init),
         .ring_running      (ring_reset_n),
-        .command_toggle    ({clear_toggle, slip_toggle, force_toggle}),
+        .command_toggle    ({count_clear_toggle, clear_toggle, slip_toggle, force_toggle}),
         .command           (command),
         .feed_enable       (feed_enable),
         .mse               (mse_figure),
@@ -499,7 +503,7 @@
     assign {cfg_ctrl, cfg_qam[1], cfg_qam[0], cfg_deskew, cfg_fade_thr,
             cfg_conv_thr, cfg_hyst, cfg_holdoff, cfg_leak} = config_core;
 
-    assign {clear_command, slip_command, force_command} = command;
+    assign {count_clear_command, clear_command, slip_command, force_command} = command;
 
     // ------------------------------------------------------------------------
     // Slices
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -26,6 +26,7 @@
     output logic [1:0]        force_toggle,
     output logic [1:0]        slip_toggle,
     output logic              clear_toggle,
+    output logic              count_clear_toggle,
 
     input  logic [3:0][15:0]  core_mse,
     input  logic [15:0]       core_status,
@@ -216,11 +217,15 @@
             force_toggle <= '0;
             slip_toggle  <= '0;
             clear_toggle <= 1'b0;
+            count_clear_toggle <= 1'b0;
         end else if (write_now) begin
             case (address)
                 8'h0d: force_toggle <= force_toggle ^ write_value[1:0];
                 8'h0e: slip_toggle <= slip_toggle ^ write_value[1:0];
-                8'h0f: clear_toggle <= clear_toggle ^ write_value[0];
+                8'h0f: begin
+                    clear_toggle <= clear_toggle ^ write_value[0];
+                    count_clear_toggle <= count_clear_toggle ^ write_value[1];
+                end
                 default: begin
                 end
             endcase
diff -ruN a/rtl/top_switch_ctrl.sv b/rtl/top_switch_ctrl.sv
--- a/rtl/top_switch_ctrl.sv
+++ b/rtl/top_switch_ctrl.sv
@@ -19,6 +19,7 @@
     input  logic [3:0][15:0] figure,
     input  logic [1:0]       force_request,
     input  logic             clear_flags,
+    input  logic             clear_counts,
     input  logic [1:0]       arrive,
 
     output logic [1:0]       next_active,
@@ -76,6 +77,7 @@
         logic        drop_busy;
         logic        drop_timeout;
         logic        take_prev;
+        logic        counted;
 
         // The conditions take the roles of the symbol just measured, which
         // differ from role on the last symbol of a crossfade.
@@ -102,7 +104,6 @@
                 role          <= 1'b0;
                 k             <= '0;
                 faded         <= 1'b0;
-                swaps         <= '0;
                 holdoff_count <= '0;
                 prev_role     <= 1'b0;
                 prev_k        <= '0;
@@ -126,9 +127,8 @@
                 end
 
                 if (swap) begin
-                    role  <= !role;
-                    k     <= '0;
-                    swaps <= swaps + 8'd1;
+                    role <= !role;
+                    k    <= '0;
                 end else if (running) begin
                     k <= k + 7'd1;
                 end else if (start) begin
@@ -137,6 +137,20 @@
             end
         end
 
+        // Role swaps, counted up to 255. A clear in the cycle of a swap
+        // leaves that swap counted.
+        assign counted = !init && decide && swap;
+
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                swaps <= '0;
+            end else if (clear_counts) begin
+                swaps <= {7'd0, counted};
+            end else if (counted && (swaps != 8'hff)) begin
+                swaps <= swaps + 8'd1;
+            end
+        end
+
         // Symbol m takes the state left by the evaluation of symbol m - 2
         always_ff @(posedge clk or negedge rst_n) begin
             if (!rst_n) begin
