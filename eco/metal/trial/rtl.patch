diff -ruN a/rtl/diveq_top.sv b/rtl/diveq_top.sv
--- a/rtl/diveq_top.sv
+++ b/rtl/diveq_top.sv
@@ -108,6 +108,7 @@
     logic [1:0]             slip_toggle;
     logic                   clear_toggle;
     logic                   count_clear_toggle;
+    logic                   holdoff_toggle;
     logic [3:0][15:0]       snapshot_mse;
     logic [15:0]            snapshot_status;
     logic [15:0]            snapshot_switches;
@@ -124,11 +125,12 @@
     logic [15:0]            cfg_hyst;
     logic [7:0]             cfg_holdoff;
     logic [3:0]             cfg_leak;
-    logic [5:0]             command;
+    logic [6:0]             command;
     logic [1:0]             force_command;
     logic [1:0]             slip_command;
     logic                   clear_command;
     logic                   count_clear_command;
+    logic                   holdoff_command;
     logic                   feed_enable;
 
     logic                   ring_node_valid;
@@ -436,6 +438,7 @@
         .force_request (force_command),
         .clear_flags   (clear_command),
         .clear_counts  (count_clear_command),
+        .restart_holdoff (holdoff_command),
         .arrive        (arrive),
         .next_active   (next_active),
         .next_k        (next_k),
@@ -474,6 +477,7 @@
         .slip_toggle   (slip_toggle),
         .clear_toggle  (clear_toggle),
         .count_clear_toggle (count_clear_toggle),
+        .holdoff_toggle (holdoff_toggle),
         .core_mse      (snapshot_mse),
         .core_status   (snapshot_status),
         .core_switches (snapshot_switches),
@@ -485,7 +489,7 @@
 
     top_core_bridge #(
         .CONFIG_BITS (CONFIG_BITS),
-        .COMMANDS    (6),
+        .COMMANDS    (7),
         .FEED_START  (FEED_START)
     ) u_core_bridge (
         .core_clk          (core_clk),
@@ -496,7 +500,7 @@
         .config_core       (config_core),
         .config_init       (config_init),
         .ring_running      (ring_reset_n),
-        .command_toggle    ({count_clear_toggle, clear_toggle, slip_toggle, force_toggle}),
+        .command_toggle    ({holdoff_toggle, count_clear_toggle, clear_toggle, slip_toggle, force_toggle}),
         .command           (command),
         .feed_enable       (feed_enable),
         .mse               (mse_figure),
@@ -511,7 +515,7 @@
     assign {cfg_ctrl, cfg_qam[1], cfg_qam[0], cfg_deskew, cfg_fade_thr,
             cfg_conv_thr, cfg_hyst, cfg_holdoff, cfg_leak} = config_core;
 
-    assign {count_clear_command, clear_command, slip_command, force_command} = command;
+    assign {holdoff_command, count_clear_command, clear_command, slip_command, force_command} = command;
 
     // ------------------------------------------------------------------------
     // Slices
diff -ruN a/rtl/top_ring_node.sv b/rtl/top_ring_node.sv
--- a/rtl/top_ring_node.sv
+++ b/rtl/top_ring_node.sv
@@ -27,6 +27,7 @@
     output logic [1:0]        slip_toggle,
     output logic              clear_toggle,
     output logic              count_clear_toggle,
+    output logic              holdoff_toggle,
 
     input  logic [3:0][15:0]  core_mse,
     input  logic [15:0]       core_status,
@@ -218,6 +219,7 @@
             slip_toggle  <= '0;
             clear_toggle <= 1'b0;
             count_clear_toggle <= 1'b0;
+            holdoff_toggle <= 1'b0;
         end else if (write_now) begin
             case (address)
                 8'h0d: force_toggle <= force_toggle ^ write_value[1:0];
@@ -225,6 +227,7 @@
                 8'h0f: begin
                     clear_toggle <= clear_toggle ^ write_value[0];
                     count_clear_toggle <= count_clear_toggle ^ write_value[1];
+                    holdoff_toggle <= holdoff_toggle ^ write_value[2];
                 end
                 default: begin
                 end
diff -ruN a/rtl/top_switch_ctrl.sv b/rtl/top_switch_ctrl.sv
--- a/rtl/top_switch_ctrl.sv
+++ b/rtl/top_switch_ctrl.sv
@@ -21,6 +21,7 @@
     input  logic [1:0]       force_request,
     input  logic             clear_flags,
     input  logic             clear_counts,
+    input  logic             restart_holdoff,
     input  logic [1:0]       arrive,
 
     output logic [1:0]       next_active,
@@ -106,7 +107,6 @@
                 role          <= 1'b0;
                 k             <= '0;
                 faded         <= 1'b0;
-                holdoff_count <= '0;
                 prev_role     <= 1'b0;
                 prev_k        <= '0;
                 prev_faded    <= 1'b0;
@@ -120,13 +120,6 @@
                 prev_faded    <= faded;
                 eval_parity   <= !eval_parity;
                 faded         <= cond_fade;
-                holdoff_count <= holdoff_next;
-
-                // The hold-off counts from the first symbol with the new
-                // roles, so it restarts after the symbol with k = 64.
-                if (prev_k == K_FULL) begin
-                    holdoff_count <= '0;
-                end
 
                 if (swap) begin
                     role <= !role;
@@ -139,6 +132,19 @@
             end
         end
 
+        // The hold-off counts from the first symbol with the new roles, so
+        // it restarts after the symbol with k = 64. CLEAR bit 2 restarts it
+        // at once.
+        always_ff @(posedge clk or negedge rst_n) begin
+            if (!rst_n) begin
+                holdoff_count <= '0;
+            end else if (restart_holdoff) begin
+                holdoff_count <= '0;
+            end else if (!init && decide) begin
+                holdoff_count <= (prev_k == K_FULL) ? '0 : holdoff_next;
+            end
+        end
+
         // Role swaps, counted up to 255. A clear in the cycle of a swap
         // leaves that swap counted.
         assign counted = !init && decide && swap;
