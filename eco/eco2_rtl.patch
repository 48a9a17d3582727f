--- a/rtl/trc_cfg_cdc.sv
+++ b/rtl/trc_cfg_cdc.sv
@@ -26,12 +26,16 @@
   output logic        status_flush_pending,
   output logic [10:0] status_level,
   output logic [15:0] status_stalls,
+  output logic        status_queue_stalled,
+  output logic        status_buffer_stalled,
 
   // Core side
   output logic        cfg_enable,
   output logic [3:0]  cfg_sync_exponent,
   output logic        core_cfg_valid,
   input  logic        core_stalled,
+  input  logic        core_queue_high,
+  input  logic        core_buffer_high,
   input  logic [10:0] core_level,
 
   // ATB side
@@ -194,6 +198,22 @@
     end
   end
 
+  // STALL CAUSES
+  // Each flag is set by a cycle of its own stall condition with the copy at 1 and is cleared with STALLS. The flags
+  // run on the free core clock, because their set does not follow the counter's gate enable.
+  logic queue_stalled_q;
+  logic buffer_stalled_q;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst_q | stall_enable_rise) begin
+      queue_stalled_q <= 1'b0;
+      buffer_stalled_q <= 1'b0;
+    end else begin
+      queue_stalled_q <= queue_stalled_q | (cfg_enable_q & core_queue_high);
+      buffer_stalled_q <= buffer_stalled_q | (cfg_enable_q & core_buffer_high);
+    end
+  end
+
   // ATB CONFIGURATION LAUNCH
   logic       atb_pending_q;
   logic       atb_request_q;
@@ -293,6 +313,8 @@
   logic        core_status_configured_q;
   logic [10:0] core_status_level_q;
   logic [15:0] core_status_stalls_q;
+  logic        core_status_queue_stalled_q;
+  logic        core_status_buffer_stalled_q;
 
   trc_sync u_core_status_acknowledge_sync (
     .clk (core_clk),
@@ -324,6 +346,8 @@
     core_status_configured_q <= core_cfg_valid_q;
     core_status_level_q <= core_level;
     core_status_stalls_q <= stall_count_q;
+    core_status_queue_stalled_q <= queue_stalled_q;
+    core_status_buffer_stalled_q <= buffer_stalled_q;
   end
 
   // CORE STATUS SNAPSHOT
@@ -335,6 +359,8 @@
   logic        snapshot_core_configured_q;
   logic [10:0] snapshot_level_q;
   logic [15:0] snapshot_stalls_q;
+  logic        snapshot_queue_stalled_q;
+  logic        snapshot_buffer_stalled_q;
 
   trc_sync u_core_status_request_sync (
     .clk (ring_clk),
@@ -367,12 +393,16 @@
       snapshot_core_configured_q <= 1'b0;
       snapshot_level_q <= '0;
       snapshot_stalls_q <= '0;
+      snapshot_queue_stalled_q <= 1'b0;
+      snapshot_buffer_stalled_q <= 1'b0;
     end else begin
       snapshot_enabled_q <= core_status_enabled_q;
       snapshot_stalled_q <= core_status_stalled_q;
       snapshot_core_configured_q <= core_status_configured_q;
       snapshot_level_q <= core_status_level_q;
       snapshot_stalls_q <= core_status_stalls_q;
+      snapshot_queue_stalled_q <= core_status_queue_stalled_q;
+      snapshot_buffer_stalled_q <= core_status_buffer_stalled_q;
     end
   end
 
@@ -381,6 +411,8 @@
   assign status_core_configured = snapshot_core_configured_q;
   assign status_level = snapshot_level_q;
   assign status_stalls = snapshot_stalls_q;
+  assign status_queue_stalled = snapshot_queue_stalled_q;
+  assign status_buffer_stalled = snapshot_buffer_stalled_q;
 
   // ATB STATUS LAUNCH
   logic atb_status_request_q;
--- a/rtl/trc_regs.sv
+++ b/rtl/trc_regs.sv
@@ -21,7 +21,9 @@
   input  logic        status_atb_configured,
   input  logic        status_flush_pending,
   input  logic [10:0] status_level,
-  input  logic [15:0] status_stalls
+  input  logic [15:0] status_stalls,
+  input  logic        status_queue_stalled,
+  input  logic        status_buffer_stalled
 );
 
   // REGISTER MAP
@@ -127,8 +129,8 @@
       ADDRESS_CTRL: read_data = {7'd0, enable_q};
       ADDRESS_ATBID: read_data = {1'b0, atb_id_q};
       ADDRESS_SYNC: read_data = {4'd0, sync_q};
-      ADDRESS_STATUS: read_data = {3'd0, status_flush_pending, status_atb_configured, status_core_configured,
-                                   status_stalled, status_enabled};
+      ADDRESS_STATUS: read_data = {1'b0, status_buffer_stalled, status_queue_stalled, status_flush_pending,
+                                   status_atb_configured, status_core_configured, status_stalled, status_enabled};
       ADDRESS_LEVEL_LO: read_data = status_level[7:0];
       ADDRESS_LEVEL_HI: read_data = {5'd0, status_level[10:8]};
       ADDRESS_STALLS_LO: read_data = status_stalls[7:0];
--- a/rtl/trc_stall.sv
+++ b/rtl/trc_stall.sv
@@ -8,6 +8,8 @@
   input  logic        core_cfg_valid,
   input  logic [4:0]  queue_count,
   input  logic [10:0] level,
+  output logic        queue_high,      // record queue at its stall threshold
+  output logic        level_high,      // trace buffer at its stall level
   output logic        retire_stall
 );
 
@@ -32,8 +34,6 @@
   // STALL FLOP
   // The asynchronous set is released while rst_q still holds the D input high, so the
   // release never meets a changing input.
-  logic queue_high;
-  logic level_high;
   logic stall_next;
   logic stall_q;
 
--- a/rtl/trc_top.sv
+++ b/rtl/trc_top.sv
@@ -291,6 +291,9 @@
     .core_sync_request  (sync_request)
   );
 
+  logic queue_high;
+  logic level_high;
+
   trc_stall u_stall (
     .clk            (core_clk),
     .rst            (core_rst),
@@ -298,6 +301,8 @@
     .core_cfg_valid (core_cfg_valid),
     .queue_count    (queue_count),
     .level          (trace_level),
+    .queue_high     (queue_high),
+    .level_high     (level_high),
     .retire_stall   (retire_stall)
   );
 
@@ -318,6 +323,8 @@
   logic        status_flush_pending;
   logic [10:0] status_level;
   logic [15:0] status_stalls;
+  logic        status_queue_stalled;
+  logic        status_buffer_stalled;
 
   trc_ring_node u_ring (
     .clk            (ring_clk),
@@ -353,7 +360,9 @@
     .status_atb_configured  (status_atb_configured),
     .status_flush_pending   (status_flush_pending),
     .status_level           (status_level),
-    .status_stalls          (status_stalls)
+    .status_stalls          (status_stalls),
+    .status_queue_stalled   (status_queue_stalled),
+    .status_buffer_stalled  (status_buffer_stalled)
   );
 
   trc_cfg_cdc u_cfg (
@@ -379,10 +388,14 @@
     .status_flush_pending   (status_flush_pending),
     .status_level           (status_level),
     .status_stalls          (status_stalls),
+    .status_queue_stalled   (status_queue_stalled),
+    .status_buffer_stalled  (status_buffer_stalled),
     .cfg_enable             (cfg_enable),
     .cfg_sync_exponent      (cfg_sync_exponent),
     .core_cfg_valid         (core_cfg_valid),
     .core_stalled           (retire_stall),
+    .core_queue_high        (queue_high),
+    .core_buffer_high       (level_high),
     .core_level             (trace_level),
     .atb_cfg_id             (atb_cfg_id),
     .atb_cfg_valid          (atb_cfg_valid),
