diff -ruN a/rtl/trc_cfg_cdc.sv b/rtl/trc_cfg_cdc.sv
--- a/rtl/trc_cfg_cdc.sv
+++ b/rtl/trc_cfg_cdc.sv
@@ -25,6 +25,7 @@
   output logic        status_atb_configured,
   output logic        status_flush_pending,
   output logic [10:0] status_level,
+  output logic [15:0] status_stalls,
 
   // Core side
   output logic        cfg_enable,
@@ -164,6 +165,35 @@
   assign cfg_sync_exponent = cfg_sync_q;
   assign core_cfg_valid = core_cfg_valid_q;
 
+  // STALL COUNTER
+  // The count restarts at the edge at which the copy loads ENABLE = 1 over ENABLE = 0, and counts the cycles of a
+  // stall while the copy holds 1. It stops at 0xFFFF. The shadow from the ring domain is read on the data side
+  // only, qualified by the load, and the gate opens on every load.
+  logic        stall_enable_rise;
+  logic        stall_saturated;
+  logic        stall_counted;
+  logic        stall_count_clk;
+  logic [15:0] stall_count_q;
+
+  assign stall_enable_rise = core_load & core_shadow_enable_q & ~cfg_enable_q;
+  assign stall_saturated = &stall_count_q;
+  assign stall_counted = cfg_enable_q & core_stalled & ~stall_saturated;
+
+  trc_clock_gate u_stall_count_gate (
+    .clk         (core_clk),
+    .enable      (core_rst_q | core_load | stall_counted),
+    .test_enable (scan_en),
+    .gated_clk   (stall_count_clk)
+  );
+
+  always_ff @(posedge stall_count_clk) begin
+    if (core_rst_q | stall_enable_rise) begin
+      stall_count_q <= 16'd0;
+    end else begin
+      stall_count_q <= stall_count_q + 16'(stall_counted);
+    end
+  end
+
   // ATB CONFIGURATION LAUNCH
   logic       atb_pending_q;
   logic       atb_request_q;
@@ -262,6 +292,7 @@
   logic        core_status_stalled_q;
   logic        core_status_configured_q;
   logic [10:0] core_status_level_q;
+  logic [15:0] core_status_stalls_q;
 
   trc_sync u_core_status_acknowledge_sync (
     .clk (core_clk),
@@ -292,6 +323,7 @@
     core_status_stalled_q <= core_stalled;
     core_status_configured_q <= core_cfg_valid_q;
     core_status_level_q <= core_level;
+    core_status_stalls_q <= stall_count_q;
   end
 
   // CORE STATUS SNAPSHOT
@@ -302,6 +334,7 @@
   logic        snapshot_stalled_q;
   logic        snapshot_core_configured_q;
   logic [10:0] snapshot_level_q;
+  logic [15:0] snapshot_stalls_q;
 
   trc_sync u_core_status_request_sync (
     .clk (ring_clk),
@@ -333,11 +366,13 @@
       snapshot_stalled_q <= 1'b0;
       snapshot_core_configured_q <= 1'b0;
       snapshot_level_q <= '0;
+      snapshot_stalls_q <= '0;
     end else begin
       snapshot_enabled_q <= core_status_enabled_q;
       snapshot_stalled_q <= core_status_stalled_q;
       snapshot_core_configured_q <= core_status_configured_q;
       snapshot_level_q <= core_status_level_q;
+      snapshot_stalls_q <= core_status_stalls_q;
     end
   end
 
@@ -345,6 +380,7 @@
   assign status_stalled = snapshot_stalled_q;
   assign status_core_configured = snapshot_core_configured_q;
   assign status_level = snapshot_level_q;
+  assign status_stalls = snapshot_stalls_q;
 
   // ATB STATUS LAUNCH
   logic atb_status_request_q;
diff -ruN a/rtl/trc_regs.sv b/rtl/trc_regs.sv
--- a/rtl/trc_regs.sv
+++ b/rtl/trc_regs.sv
@@ -4,6 +4,7 @@
   input  logic        rst,
   input  logic        scan_en,
   input  logic        write,
+  input  logic        read,
   input  logic [6:0]  address,
   // Bit 7 of the data byte has no register behind it.
   /* verilator lint_off UNUSEDSIGNAL */
@@ -19,7 +20,8 @@
   input  logic        status_core_configured,
   input  logic        status_atb_configured,
   input  logic        status_flush_pending,
-  input  logic [10:0] status_level
+  input  logic [10:0] status_level,
+  input  logic [15:0] status_stalls
 );
 
   // REGISTER MAP
@@ -30,6 +32,8 @@
   localparam logic [6:0] ADDRESS_STATUS = 7'h08;
   localparam logic [6:0] ADDRESS_LEVEL_LO = 7'h09;
   localparam logic [6:0] ADDRESS_LEVEL_HI = 7'h0A;
+  localparam logic [6:0] ADDRESS_STALLS_LO = 7'h0B;
+  localparam logic [6:0] ADDRESS_STALLS_HI = 7'h0C;
 
   localparam logic [7:0] BLOCK_ID = 8'hC7;
   localparam logic [6:0] ATBID_RESET = 7'h10;
@@ -93,6 +97,29 @@
 
   assign config_written = config_written_q;
 
+  // STALLS_HI HOLDING REGISTER
+  // A read of STALLS_LO loads the high byte of the same snapshot, so a read pair gives one value.
+  logic       stalls_low_read;
+  logic       hold_clk;
+  logic [7:0] stalls_hold_q;
+
+  assign stalls_low_read = read & (address == ADDRESS_STALLS_LO);
+
+  trc_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (stalls_low_read | rst_q),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    if (rst_q) begin
+      stalls_hold_q <= 8'd0;
+    end else begin
+      stalls_hold_q <= status_stalls[15:8];
+    end
+  end
+
   // READ MUX
   always_comb begin
     case (address)
@@ -104,6 +131,8 @@
                                    status_stalled, status_enabled};
       ADDRESS_LEVEL_LO: read_data = status_level[7:0];
       ADDRESS_LEVEL_HI: read_data = {5'd0, status_level[10:8]};
+      ADDRESS_STALLS_LO: read_data = status_stalls[7:0];
+      ADDRESS_STALLS_HI: read_data = stalls_hold_q;
       default: read_data = 8'd0;
     endcase
   end
diff -ruN a/rtl/trc_ring_node.sv b/rtl/trc_ring_node.sv
--- a/rtl/trc_ring_node.sv
+++ b/rtl/trc_ring_node.sv
@@ -10,6 +10,7 @@
   output logic       reg_write,
   output logic [6:0] reg_address,
   output logic [7:0] reg_write_data,
+  output logic       reg_read,
   input  logic [7:0] reg_read_data
 );
 
@@ -96,6 +97,7 @@
 
   // REGISTER ACCESS
   assign reg_write = at_data & serve_q & write_q;
+  assign reg_read = at_data & serve_q & ~write_q;
   assign reg_address = address_q;
   assign reg_write_data = in_data_q;
 
diff -ruN a/rtl/trc_top.sv b/rtl/trc_top.sv
--- a/rtl/trc_top.sv
+++ b/rtl/trc_top.sv
@@ -306,6 +306,7 @@
   logic [6:0]  reg_address;
   logic [7:0]  reg_write_data;
   logic [7:0]  reg_read_data;
+  logic        reg_read;
   logic        ring_cfg_enable;
   logic [6:0]  ring_cfg_atb_id;
   logic [3:0]  ring_cfg_sync_exponent;
@@ -316,6 +317,7 @@
   logic        status_atb_configured;
   logic        status_flush_pending;
   logic [10:0] status_level;
+  logic [15:0] status_stalls;
 
   trc_ring_node u_ring (
     .clk            (ring_clk),
@@ -328,6 +330,7 @@
     .reg_write      (reg_write),
     .reg_address    (reg_address),
     .reg_write_data (reg_write_data),
+    .reg_read       (reg_read),
     .reg_read_data  (reg_read_data)
   );
 
@@ -336,6 +339,7 @@
     .rst                    (ring_rst),
     .scan_en                (scan_en),
     .write                  (reg_write),
+    .read                   (reg_read),
     .address                (reg_address),
     .write_data             (reg_write_data),
     .read_data              (reg_read_data),
@@ -348,7 +352,8 @@
     .status_core_configured (status_core_configured),
     .status_atb_configured  (status_atb_configured),
     .status_flush_pending   (status_flush_pending),
-    .status_level           (status_level)
+    .status_level           (status_level),
+    .status_stalls          (status_stalls)
   );
 
   trc_cfg_cdc u_cfg (
@@ -373,6 +378,7 @@
     .status_atb_configured  (status_atb_configured),
     .status_flush_pending   (status_flush_pending),
     .status_level           (status_level),
+    .status_stalls          (status_stalls),
     .cfg_enable             (cfg_enable),
     .cfg_sync_exponent      (cfg_sync_exponent),
     .core_cfg_valid         (core_cfg_valid),
