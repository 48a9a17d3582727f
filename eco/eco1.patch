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
diff --git a/model/trc_model_pkg.sv b/model/trc_model_pkg.sv
index 5378d4a..c1b0711 100644
--- a/model/trc_model_pkg.sv
+++ b/model/trc_model_pkg.sv
@@ -1523,4 +1523,266 @@ package trc_model_pkg;
 
   endclass
 
+  // STALL COUNTER
+  localparam real STALLS_AGE_MIN_NS = 30.0;       // age of the snapshot that a STALLS_LO read returns
+  localparam real STALLS_AGE_MAX_NS = 90.0;
+  localparam real ENABLE_COPY_MIN_NS = 20.0;      // served CTRL write to the core copy of ENABLE
+  localparam real ENABLE_COPY_MAX_NS = 70.0;
+  // The interface specification gives no figure for these three, so they are our own bounds.
+  localparam real SERVE_SPREAD_NS = 10.0;         // the node may take a register value at either of its two stages
+  localparam real RING_RESET_COPY_NS = 100.0;     // ring_rst_n release to the core copy of the reset values
+  localparam real SNAPSHOT_RESUME_NS = 90.0;      // release of a core or ring reset to the next snapshot
+  localparam real STALLS_HISTORY_NS = 400.0;
+
+  // Possible counts, kept apart for each value that the core copy of ENABLE may hold.
+  typedef struct packed {
+    bit        valid;
+    bit [15:0] low;
+    bit [15:0] high;
+  } stall_span_t;
+
+  typedef struct {
+    real         at;
+    bit          held;      // core domain in reset, so no snapshot is taken
+    stall_span_t span [2];
+  } stall_sample_t;
+
+  typedef struct {
+    real start;
+    real finish;
+    bit  value;
+  } copy_window_t;
+
+  class trc_stall_counter;
+
+    real core_period = 0.68966;
+    stall_span_t span [2];
+    bit settled = 1'b0;            // core copy of ENABLE once every copy in flight has arrived
+    copy_window_t windows[$];      // copies in flight, oldest first
+    stall_sample_t samples[$];
+    bit core_held = 1'b0;
+    bit ring_held = 1'b0;
+    bit awaiting_copy = 1'b0;
+    real core_reset_start = -1.0e9;
+    real core_reset_end = -1.0e9;
+    real ring_reset_end = -1.0e9;
+    stall_span_t stale[$];         // snapshots that a core reset may leave in the ring domain
+    bit [255:0] hold = 256'd1;     // possible values of the STALLS_HI holding register
+
+    function new();
+      span[0] = '{1'b1, 16'd0, 16'd0};
+      span[1] = '{1'b0, 16'd0, 16'd0};
+    endfunction
+
+    static function stall_span_t merge_span(stall_span_t first, stall_span_t second);
+      if (!first.valid) return second;
+      if (!second.valid) return first;
+      return '{1'b1, first.low < second.low ? first.low : second.low, first.high > second.high ? first.high : second.high};
+    endfunction
+
+    static function bit [15:0] add_one(bit [15:0] value);
+      return value == 16'hFFFF ? value : value + 16'd1;
+    endfunction
+
+    // High bytes h with {h, value} inside the span, or every high byte of the span when the low byte is unknown.
+    static function bit [255:0] high_bytes(stall_span_t span, bit [7:0] value, bit known);
+      bit [255:0] result = '0;
+      int first;
+      int last;
+      if (!span.valid) return result;
+      if (known) begin
+        first = (int'(span.low) - int'(value) + 255) >>> 8;
+        last = (int'(span.high) - int'(value)) >>> 8;
+      end else begin
+        first = span.low[15:8];
+        last = span.high[15:8];
+      end
+      if (first < 0) first = 0;
+      for (int h = first; h <= last; h++) result[h] = 1'b1;
+      return result;
+    endfunction
+
+    function void add_sample(real now, bit held);
+      stall_sample_t sample;
+      sample.at = now;
+      sample.held = held;
+      sample.span = span;
+      samples.push_back(sample);
+      while (samples.size() > 0 && samples[0].at < now - STALLS_HISTORY_NS) void'(samples.pop_front());
+    endfunction
+
+    // Copies that must have arrived fix the settled value.
+    function void retire_windows(real now);
+      int last = -1;
+      foreach (windows[i]) if (windows[i].finish < now) last = i;
+      if (last < 0) return;
+      settled = windows[last].value;
+      repeat (last + 1) void'(windows.pop_front());
+    endfunction
+
+    // COPIES
+    function void enable_written(real served, bit value);
+      windows.push_back('{served + ENABLE_COPY_MIN_NS, served + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS, value});
+    endfunction
+
+    // A ring reset may drop a copy in flight, so every open window stays open until the copy of the reset values
+    // has arrived. The cleared snapshot stays 0 while the core domain is in reset.
+    function void ring_reset_begin();
+      ring_held = 1;
+      hold = 256'd1;
+      foreach (windows[i]) windows[i].finish = 1.0e18;
+      windows.push_back('{1.0e18, 1.0e18, 1'b0});
+      if (core_held) begin
+        stale.delete();
+        stale.push_back('{1'b1, 16'd0, 16'd0});
+      end
+    endfunction
+
+    function void ring_reset_finish(real now);
+      ring_held = 0;
+      ring_reset_end = now;
+      foreach (windows[i]) begin
+        if (windows[i].start > 1.0e17) windows[i].start = now - SERVE_SPREAD_NS;
+        if (windows[i].finish > 1.0e17) windows[i].finish = now + RING_RESET_COPY_NS;
+      end
+    endfunction
+
+    // CORE EDGES
+    // Called at every core_clk edge with retire_stall as it was in the cycle that ends at the edge.
+    function void core_edge(real now, bit stall, bit in_reset);
+      stall_span_t next [2];
+      bit [1:0] open;
+      bit [1:0] possible;
+      int last;
+
+      if (in_reset) begin
+        if (!core_held) begin
+          core_held = 1;
+          core_reset_start = now;
+          stale.delete();
+          if (!ring_held)
+            foreach (samples[i])
+              if (!samples[i].held && samples[i].at >= now - STALLS_AGE_MAX_NS - SERVE_SPREAD_NS - core_period) begin
+                if (samples[i].span[0].valid) stale.push_back(samples[i].span[0]);
+                if (samples[i].span[1].valid) stale.push_back(samples[i].span[1]);
+              end
+          if (ring_held || now < ring_reset_end + SNAPSHOT_RESUME_NS) stale.push_back('{1'b1, 16'd0, 16'd0});
+        end
+        span[0] = '{1'b1, 16'd0, 16'd0};
+        span[1] = '{1'b0, 16'd0, 16'd0};
+        awaiting_copy = 1;
+        add_sample(now, 1);
+        return;
+      end
+      if (core_held) begin
+        core_held = 0;
+        core_reset_end = now;
+      end
+      retire_windows(now);
+
+      // The copy that ends a core reset shows only when retire_stall falls, two edges after it. With ENABLE set,
+      // the two cycles in between were counted, so the last two samples are completed here.
+      if (awaiting_copy) begin
+        if (!stall) begin
+          awaiting_copy = 0;
+          possible = '0;
+          possible[settled] = 1'b1;
+          foreach (windows[i]) possible[windows[i].value] = 1'b1;
+          last = samples.size() - 1;
+          if (possible[1]) begin
+            span[1] = '{1'b1, 16'd2, 16'd2};
+            if (last >= 1) begin
+              samples[last].span[1] = '{1'b1, 16'd2, 16'd2};
+              samples[last - 1].span[1] = '{1'b1, 16'd1, 16'd1};
+            end
+          end
+          if (!possible[0]) begin
+            span[0].valid = 1'b0;
+            if (last >= 1) begin
+              samples[last].span[0].valid = 1'b0;
+              samples[last - 1].span[0].valid = 1'b0;
+            end
+          end
+        end
+        add_sample(now, 0);
+        return;
+      end
+
+      // Count
+      if (stall && span[1].valid) span[1] = '{1'b1, add_one(span[1].low), add_one(span[1].high)};
+
+      // Copy changes at this edge
+      open = '0;
+      foreach (windows[i]) if (windows[i].start <= now) open[windows[i].value] = 1'b1;
+      possible = open;
+      possible[settled] = 1'b1;
+      next[0] = possible[0] ? span[0] : '0;
+      next[1] = possible[1] ? span[1] : '0;
+      if (span[0].valid && (open[1] || !possible[0])) next[1] = merge_span(next[1], '{1'b1, 16'd0, 16'd0});
+      if (span[1].valid && (open[0] || !possible[1])) next[0] = merge_span(next[0], span[1]);
+      span = next;
+      add_sample(now, 0);
+    endfunction
+
+    // READS
+    // High bytes that a STALLS_LO read of this value may load, for a read whose data byte reached the node at
+    // the ring edge served. An empty result means the value is not possible.
+    function bit [255:0] low_read(real served, bit [7:0] value, bit known);
+      bit [255:0] result = '0;
+      foreach (samples[i])
+        if (!samples[i].held && samples[i].at >= served - STALLS_AGE_MAX_NS - core_period
+            && samples[i].at <= served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS)
+          for (int copy = 0; copy < 2; copy++) result |= high_bytes(samples[i].span[copy], value, known);
+      if (served >= core_reset_start && (core_held || served <= core_reset_end + SNAPSHOT_RESUME_NS))
+        foreach (stale[i]) result |= high_bytes(stale[i], value, known);
+      if (served <= ring_reset_end + SNAPSHOT_RESUME_NS) result |= high_bytes('{1'b1, 16'd0, 16'd0}, value, known);
+      return result;
+    endfunction
+
+    // A served read whose value was not seen may have loaded any of them.
+    function void low_unseen(real served);
+      hold |= low_read(served, 8'h00, 0);
+    endfunction
+
+    function bit low_seen(real served, bit [7:0] value);
+      bit [255:0] highs = low_read(served, value, 1);
+      if (highs == '0) begin
+        hold = low_read(served, 8'h00, 0);
+        return 0;
+      end
+      hold = highs;
+      return 1;
+    endfunction
+
+    function bit high_seen(bit [7:0] value);
+      return hold[value];
+    endfunction
+
+    function string window_text(real served);
+      stall_span_t both = '0;
+      foreach (samples[i])
+        if (!samples[i].held && samples[i].at >= served - STALLS_AGE_MAX_NS - core_period
+            && samples[i].at <= served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS)
+          both = merge_span(both, merge_span(samples[i].span[0], samples[i].span[1]));
+      if (served >= core_reset_start && (core_held || served <= core_reset_end + SNAPSHOT_RESUME_NS))
+        foreach (stale[i]) both = merge_span(both, stale[i]);
+      if (served <= ring_reset_end + SNAPSHOT_RESUME_NS) both = merge_span(both, '{1'b1, 16'd0, 16'd0});
+      if (!both.valid) return "no count";
+      return $sformatf("0x%04h to 0x%04h", both.low, both.high);
+    endfunction
+
+    function string hold_text();
+      string text = "";
+      int count = 0;
+      for (int h = 0; h < 256; h++)
+        if (hold[h]) begin
+          count++;
+          if (count <= 4) text = {text, count > 1 ? " " : "", $sformatf("0x%02h", h)};
+        end
+      if (count > 4) text = {text, $sformatf(" and %0d more", count - 4)};
+      return text;
+    endfunction
+
+  endclass
+
 endpackage
diff --git a/tb/trc_tb.sv b/tb/trc_tb.sv
index fb7c2fd..0ccb11f 100644
--- a/tb/trc_tb.sv
+++ b/tb/trc_tb.sv
@@ -19,6 +19,7 @@ module trc_tb;
   localparam int RING_SKIP = 6;                // ring cycles after ring_rst_n release left unchecked
   localparam int RELEASE_ANSWER_CYCLES = 40;   // atb_clk cycles from a request to atb_afready in the release scan
   localparam real STATUS_MARGIN_NS = 60.0;     // ring snapshot of STATUS behind the ATB side
+  localparam real STALL_TIMES_NS = 3000.0;     // stall cycles kept by time for the stall counter run
 
   // THROUGHPUT
   // Records of seven requests allow 6/7 records a cycle at the issue rate, and the stall loop brings the design
@@ -34,6 +35,8 @@ module trc_tb;
   localparam bit [6:0] REG_STATUS = 7'h08;
   localparam bit [6:0] REG_LEVEL_LO = 7'h09;
   localparam bit [6:0] REG_LEVEL_HI = 7'h0A;
+  localparam bit [6:0] REG_STALLS_LO = 7'h0B;
+  localparam bit [6:0] REG_STALLS_HI = 7'h0C;
 
   // RECORD EXPECTATIONS
   localparam byte unsigned FREE = 0;
@@ -133,11 +136,13 @@ module trc_tb;
   longint beats_held;
   longint beats_taken;
   longint ring_bytes_checked;
+  int stalls_reads_checked;
   trc_checker trace_checker;
   random_source sequence_random = new(1);
   random_source core_random = new(2);
   random_source atb_random = new(3);
   random_source ring_random = new(4);
+  trc_stall_counter stall_model = new();
 
   function automatic void fail(string text);
     failures++;
@@ -195,6 +200,8 @@ module trc_tb;
   longint stall_cycles;
   longint records_committing;
   longint stall_streak;
+  real stall_times[$];                 // recent core edges and stall_cycles after each
+  longint stall_totals[$];
   int stall_run;
   int stall_latency;
   bit core_reset_held;
@@ -430,6 +437,13 @@ module trc_tb;
     if (checks_armed && core_reset_held && core_rst_n !== 1'b1 && retire_stall !== 1'b1)
       fail("retire_stall low while core_rst_n is asserted");
     core_reset_held = core_rst_n !== 1'b1;
+    stall_model.core_edge($realtime, stalled, core_reset_held);
+    stall_times.push_back($realtime);
+    stall_totals.push_back(stall_cycles);
+    while (stall_times[0] < $realtime - STALL_TIMES_NS) begin
+      void'(stall_times.pop_front());
+      void'(stall_totals.pop_front());
+    end
 
     if (measuring && stalled) begin
       level = real'(byte_model.bytes_produced) / 32.0 - real'(rows_received - rows_start);
@@ -673,11 +687,19 @@ module trc_tb;
   end
 
   // RING MASTER
-  typedef struct packed {
-    bit       check;
-    bit       valid;
-    bit [7:0] data;
-    bit [7:0] mask;
+  typedef enum bit [1:0] {
+    PLAIN,
+    STALLS_LOW,
+    STALLS_HIGH
+  } ring_read_kind_t;
+
+  typedef struct {
+    bit              check;
+    bit              valid;
+    bit [7:0]        data;
+    bit [7:0]        mask;
+    ring_read_kind_t kind;
+    real             served;
   } ring_expect_t;
 
   bit [7:0] register_shadow [4];
@@ -695,6 +717,8 @@ module trc_tb;
   int ring_resets;
   bit ring_run_dropped;
   int ring_dropped_checked;
+  real read_served;                    // ring edge of the last served read and CTRL write
+  real control_served;
 
   function automatic void reset_shadow();
     register_shadow[0] = 8'hC7;
@@ -715,17 +739,31 @@ module trc_tb;
   // Status registers follow the design, so only their constant bits are compared.
   function automatic ring_expect_t read_expect(bit [6:0] address);
     ring_expect_t expect_value;
-    expect_value = '{check: 1, valid: 1, data: 8'h00, mask: 8'hFF};
+    expect_value = '{check: 1, valid: 1, data: 8'h00, mask: 8'hFF, kind: PLAIN, served: $realtime};
     case (address)
       REG_ID, REG_CTRL, REG_ATBID, REG_SYNC: expect_value.data = register_shadow[address[1:0]];
       REG_STATUS: expect_value.mask = 8'hE0;
       REG_LEVEL_LO: expect_value.mask = 8'h00;
       REG_LEVEL_HI: expect_value.mask = 8'hF8;
+      REG_STALLS_LO: expect_value.kind = STALLS_LOW;
+      REG_STALLS_HI: expect_value.kind = STALLS_HIGH;
       default: ;
     endcase
     return expect_value;
   endfunction
 
+  // STALLS_LO must be the low byte of a count in its window, and STALLS_HI must match the last STALLS_LO read.
+  function automatic void check_stalls_read(ring_expect_t due, bit [7:0] value);
+    stalls_reads_checked++;
+    if (due.kind == STALLS_LOW) begin
+      if (!stall_model.low_seen(due.served, value))
+        fail($sformatf("STALLS_LO 0x%02h served at %0.3f ns, expected the low byte of a count in %s", value,
+                       due.served, stall_model.window_text(due.served)));
+    end else if (!stall_model.high_seen(value))
+      fail($sformatf("STALLS_HI 0x%02h, expected the byte held by the last STALLS_LO read (%s)", value,
+                     stall_model.hold_text()));
+  endfunction
+
   always @(posedge ring_clk) begin : ring_driver
     bit [8:0] word;
     if (ring_drive.size() > 0)
@@ -742,8 +780,10 @@ module trc_tb;
     bit skip;
 
     if (ring_rst_n !== 1'b1) begin
-      if (ring_reset_edges == 0)
+      if (ring_reset_edges == 0) begin
         ring_resets++;
+        stall_model.ring_reset_begin();
+      end
       ring_reset_edges++;
       ring_since_reset = 0;
       if (checks_armed && ring_reset_edges > 2 && ring_out_valid !== 1'b0)
@@ -756,15 +796,18 @@ module trc_tb;
     end else begin
       ring_reset_edges = 0;
       ring_since_reset++;
+      if (ring_since_reset == 1)
+        stall_model.ring_reset_finish($realtime);
       skip = ring_since_reset <= RING_SKIP;
       if (ring_in_valid !== 1'b1)
         ring_run_dropped = 0;
 
       // Expected output for this input
       // A run under way at the reset is dropped to its end, or the next node would take its tail for a frame.
-      expect_value = '{check: !skip, valid: ring_in_valid, data: ring_in_data, mask: ring_in_valid ? 8'hFF : 8'h00};
+      expect_value = '{check: !skip, valid: ring_in_valid, data: ring_in_data, mask: ring_in_valid ? 8'hFF : 8'h00,
+                       kind: PLAIN, served: 0.0};
       if (ring_run_dropped) begin
-        expect_value = '{check: 1, valid: 0, data: 8'h00, mask: 8'h00};
+        expect_value = '{check: 1, valid: 0, data: 8'h00, mask: 8'h00, kind: PLAIN, served: 0.0};
         ring_dropped_checked++;
       end else if (ring_in_valid) begin
         if (ring_position == 0) begin
@@ -775,12 +818,20 @@ module trc_tb;
         end else if (ring_position == 1)
           ring_frame_command = ring_in_data;
         else if (ring_position == 2 && ring_frame_served) begin
-          if (!ring_frame_checked)
+          if (!ring_frame_checked) begin
             expect_value.check = 0;
-          else if (ring_frame_command[7])
+            if (ring_frame_command == {1'b0, REG_STALLS_LO})
+              stall_model.low_unseen($realtime);
+          end else if (ring_frame_command[7]) begin
             write_shadow(ring_frame_command[6:0], ring_in_data);
-          else
+            if (ring_frame_command[6:0] == REG_CTRL) begin
+              stall_model.enable_written($realtime, ring_in_data[0]);
+              control_served = $realtime;
+            end
+          end else begin
             expect_value = read_expect(ring_frame_command[6:0]);
+            read_served = $realtime;
+          end
         end
         if (!ring_frame_checked)
           expect_value.check = 0;
@@ -798,11 +849,16 @@ module trc_tb;
         due = ring_expect.pop_front();
         if (due.check && checks_armed) begin
           ring_bytes_checked++;
-          if (ring_out_valid !== due.valid)
+          if (ring_out_valid !== due.valid) begin
             fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, due.valid));
+            if (due.kind == STALLS_LOW)
+              stall_model.low_unseen(due.served);
+          end else if (due.kind != PLAIN)
+            check_stalls_read(due, ring_out_data);
           else if (due.valid && ((ring_out_data ^ due.data) & due.mask) != 8'h00)
             fail($sformatf("ring_out_data 0x%02h, expected 0x%02h under mask 0x%02h", ring_out_data, due.data, due.mask));
-        end
+        end else if (due.kind == STALLS_LOW)
+          stall_model.low_unseen(due.served);
       end
 
       if (ring_out_valid === 1'b1) begin
@@ -1138,8 +1194,8 @@ module trc_tb;
     $display("checker: %s", trace_checker.summary());
     $display("rows %0d, rows cut by an ATB reset %0d, core cycles %0d, stall cycles %0d, flushes %0d", rows_received,
              rows_cut, core_cycles, stall_cycles, flushes_done);
-    $display("checked: %0d trace starts, %0d flush closures, %0d held beats, %0d ring cycles", trace_starts_checked,
-             flush_closures_checked, beats_held, ring_bytes_checked);
+    $display("checked: %0d trace starts, %0d flush closures, %0d held beats, %0d ring cycles, %0d STALLS reads",
+             trace_starts_checked, flush_closures_checked, beats_held, ring_bytes_checked, stalls_reads_checked);
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -1902,6 +1958,315 @@ module trc_tb;
     decode_offsets(30);
   endtask
 
+  // STALL COUNTER
+  function automatic longint stall_cycles_at(real at);
+    for (int i = stall_times.size() - 1; i >= 0; i--)
+      if (stall_times[i] <= at)
+        return stall_totals[i];
+    fail($sformatf("no stall count kept for %0.3f ns", at));
+    return 0;
+  endfunction
+
+  task automatic read_stalls(output int value);
+    bit [7:0] low;
+    bit [7:0] high;
+    ring_read(REG_STALLS_LO, low);
+    ring_read(REG_STALLS_HI, high);
+    value = {high, low};
+  endtask
+
+  task automatic check_stalls(longint low_bound, longint high_bound, string what, output int value);
+    read_stalls(value);
+    if (value < low_bound || value > high_bound) begin
+      if (low_bound == high_bound)
+        fail($sformatf("STALLS reads %0d %s, expected %0d", value, what, low_bound));
+      else
+        fail($sformatf("STALLS reads %0d %s, expected %0d to %0d", value, what, low_bound, high_bound));
+    end
+  endtask
+
+  // While the count is stall_cycles - start, a read pair must give a count from the window of its STALLS_LO read.
+  function automatic void check_pair(real served, longint start, bit [7:0] low, bit [7:0] high, string what);
+    longint low_bound;
+    longint high_bound;
+    low_bound = stall_cycles_at(served - STALLS_AGE_MAX_NS - core_period_ns) - start;
+    high_bound = stall_cycles_at(served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS) - start;
+    if ({high, low} < low_bound || {high, low} > high_bound)
+      fail($sformatf("STALLS pair %02h%02h %s, expected a count from %0d to %0d", high, low, what, low_bound,
+                     high_bound));
+  endfunction
+
+  task automatic stall_fill(longint cycles);
+    core_mode = CORE_WIDE;
+    ready_hold_low = 1;
+    wait_for_stall_streak(cycles, 40000);
+  endtask
+
+  task automatic stall_drain();
+    int waited;
+    core_mode = CORE_IDLE;
+    ready_hold_low = 0;
+    ready_percent = 100;
+    waited = 0;
+    while (retire_stall !== 1'b0 && waited < 20000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (retire_stall !== 1'b0)
+      fail("retire_stall still high 20000 cycles after the drain began");
+    #(STALLS_AGE_MAX_NS);
+  endtask
+
+  task automatic run_stalls();
+    int value;
+    int first;
+    int second;
+    bit [7:0] low;
+    bit [7:0] other_low;
+    bit [7:0] high;
+    bit [7:0] held;
+    bit [7:0] response;
+    bit [255:0] highs;
+    longint start;
+    longint count;
+    longint low_bound;
+    longint high_bound;
+    longint streak_start;
+    real served;
+    real rise;
+    real fall;
+    real edge_time;
+    int moved;
+    int captured;
+    longint first_record;
+    bit answered;
+
+    // Reset values, writes ignored
+    check_register(REG_STALLS_LO, 8'h00);
+    check_register(REG_STALLS_HI, 8'h00);
+    ring_write(REG_STALLS_LO, 8'h5A);
+    ring_write(REG_STALLS_HI, 8'hA5);
+    check_register(REG_STALLS_HI, 8'h00);
+    check_register(REG_STALLS_LO, 8'h00);
+
+    // Count from a stopped drain
+    ready_percent = 100;
+    enable_trace();
+    start = stall_cycles;
+    stall_fill(600);
+
+    // Pairs while the count moves, every third with 200 ns between its frames
+    moved = 0;
+    for (int i = 0; i < 12; i++) begin
+      ring_read(REG_STALLS_LO, low);
+      served = read_served;
+      if (i % 3 == 2)
+        #(200.0);
+      ring_read(REG_STALLS_HI, high);
+      check_pair(served, start, low, high, "read while counting");
+      if (8'((stall_cycles_at(read_served - STALLS_AGE_MAX_NS - core_period_ns) - start) >> 8) != high)
+        moved++;
+      ring_wait(sequence_random.range(0, 12));
+    end
+    if (moved == 0)
+      fail("no STALLS_HI read came after the count had left the byte of its STALLS_LO read");
+
+    // STALLS_HI alone
+    ring_read(REG_STALLS_LO, low);
+    ring_read(REG_STALLS_HI, held);
+    for (int i = 0; i < 3; i++) begin
+      #(200.0);
+      ring_read(i == 1 ? REG_STATUS : REG_LEVEL_LO, response);
+      ring_read(REG_STALLS_HI, high);
+      if (high !== held)
+        fail($sformatf("STALLS_HI 0x%02h without a STALLS_LO read, expected 0x%02h as held", high, held));
+    end
+
+    // Two STALLS_LO reads, then STALLS_HI
+    ring_read(REG_STALLS_LO, other_low);
+    #(250.0);
+    ring_read(REG_STALLS_LO, low);
+    served = read_served;
+    ring_read(REG_STALLS_HI, high);
+    check_pair(served, start, low, high, "after two STALLS_LO reads");
+
+    // Writes leave the holding register alone
+    ring_read(REG_STALLS_LO, low);
+    ring_read(REG_STALLS_HI, held);
+    #(250.0);
+    ring_write(REG_STALLS_LO, 8'h5A);
+    ring_write(REG_STALLS_HI, ~held);
+    ring_read(REG_STALLS_HI, high);
+    if (high !== held)
+      fail($sformatf("STALLS_HI 0x%02h after writes to 0x0B and 0x0C, expected 0x%02h as held", high, held));
+
+    // Short runs and passing frames leave it alone too
+    ring_read(REG_STALLS_LO, low);
+    ring_read(REG_STALLS_HI, held);
+    #(250.0);
+    ring_frame(8'h00, {1'b0, REG_STALLS_LO}, 8'h00, 1, response);
+    ring_frame(8'h00, {1'b0, REG_STALLS_LO}, 8'h00, 2, response);
+    ring_frame(8'h02, {1'b0, REG_STALLS_LO}, 8'h00, 3, response);
+    ring_frame(8'h80, {1'b0, REG_STALLS_LO}, 8'h00, 3, response);
+    ring_read(REG_ID, response);
+    ring_read(REG_STALLS_HI, high);
+    if (high !== held)
+      fail($sformatf("STALLS_HI 0x%02h after short runs and passing frames, expected 0x%02h as held", high, held));
+
+    // Exact count once the drain ends the stall
+    stall_drain();
+    count = stall_cycles - start;
+    $display("stall counter: %0d stall cycles counted", count);
+    if (count < 600 || count > 16'hFFFF)
+      fail($sformatf("%0d stall cycles in the counting step, expected 600 to 65535", count));
+    check_stalls(count, count, "after a stall that the drain ended", value);
+
+    // Saturation
+    start = stall_cycles - count;
+    stall_fill(600);
+    while (stall_cycles - start < 32'h10000 + 1000 && $realtime < 130000.0)
+      core_wait(64);
+    check_stalls(16'hFFFF, 16'hFFFF, $sformatf("after %0d stall cycles", stall_cycles - start), value);
+    core_wait(1500);
+    check_stalls(16'hFFFF, 16'hFFFF, $sformatf("after %0d stall cycles", stall_cycles - start), value);
+
+    // ENABLE falls at 0xFFFF, then rises and falls again, all in one stall
+    trace_expected = 0;
+    streak_start = stall_streak;
+    ring_write(REG_CTRL, 8'h00);
+    #(150.0);
+    check_stalls(16'hFFFF, 16'hFFFF, "after ENABLE fell at 0xFFFF", value);
+    ring_write(REG_CTRL, 8'h01);
+    rise = control_served;
+    #(400.0);
+    ring_write(REG_CTRL, 8'h00);
+    fall = control_served;
+    #(150.0);
+    low_bound = stall_cycles_at(fall + ENABLE_COPY_MIN_NS) - stall_cycles_at(rise + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS);
+    high_bound = stall_cycles_at(fall + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS) - stall_cycles_at(rise + ENABLE_COPY_MIN_NS);
+    check_stalls(low_bound, high_bound, "counted between ENABLE rising and falling in a stall", first);
+    #(300.0);
+    read_stalls(second);
+    if (second != first)
+      fail($sformatf("STALLS moved from %0d to %0d with ENABLE clear", first, second));
+    if (stall_streak < streak_start + longint'(($realtime - rise) / core_period_ns) - 10)
+      fail("the stall broke while ENABLE changed");
+
+    // Core reset in mid-count
+    // The STALLS_LO read before the reset pairs with the STALLS_HI read in it, and the STALLS_LO read in it with
+    // the STALLS_HI read in the first ring cycle after it.
+    ring_write(REG_CTRL, 8'h01);
+    rise = control_served;
+    core_wait(800);
+    core_mode = CORE_IDLE;
+    if (stall_cycles - stall_cycles_at(rise + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS) < 512)
+      fail("fewer than 512 stalls counted ahead of the core reset");
+    ring_read(REG_STALLS_LO, low);
+    highs = stall_model.hold;
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    fork
+      reset_one(1, 0, 0, 299.5);
+      begin
+        #(20.0);
+        ring_read(REG_STALLS_HI, high);
+        if (!highs[high])
+          fail($sformatf("STALLS_HI 0x%02h in a core reset does not pair with the STALLS_LO read before it", high));
+        ring_read(REG_STALLS_LO, low);
+        highs = stall_model.hold;
+        #(edge_time + 265.0 - $realtime);
+        ring_read(REG_STALLS_HI, high);
+        if (read_served < core_release_time || read_served > core_release_time + RING_PERIOD_NS)
+          fail("STALLS_HI read not served in the first ring cycle after the core reset");
+        if (!highs[high])
+          fail($sformatf("STALLS_HI 0x%02h after a core reset does not pair with the STALLS_LO read in it", high));
+      end
+    join
+    read_stalls(value);
+    stall_drain();
+    check_stalls(2, 2, "after a core reset with ENABLE set", value);
+
+    // ATB reset in mid-count
+    start = stall_cycles - 2;
+    stall_fill(600);
+    read_stalls(first);
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    fork
+      reset_one(0, 1, 0, 99.5);
+      begin
+        #(65.0);
+        ring_read(REG_STALLS_LO, low);
+        if (read_served < edge_time + 99.5 || read_served > edge_time + 99.5 + RING_PERIOD_NS)
+          fail("STALLS_LO read not served in the first ring cycle after the ATB reset");
+      end
+    join
+    ring_read(REG_STALLS_HI, high);
+    if ({high, low} < first)
+      fail($sformatf("STALLS went from %0d to %0d across an ATB reset", first, {high, low}));
+    stall_fill(300);
+    stall_drain();
+    count = stall_cycles - start;
+    check_stalls(count, count, "counted across an ATB reset", value);
+
+    // Ring reset in mid-count
+    stall_fill(600);
+    read_stalls(first);
+    first_record = record_count;
+    ring_drive.delete();
+    @(posedge ring_clk);
+    edge_time = $realtime;
+    captured = ring_captured_count;
+    fork
+      reset_one(0, 0, 1, 59.5);
+      begin
+        #(55.0);
+        ring_drive.push_back({1'b1, 8'h00});
+        ring_drive.push_back({1'b1, 1'b0, REG_STALLS_HI});
+        ring_drive.push_back({1'b1, 8'h00});
+        ring_drive.push_back({1'b0, 8'h00});
+      end
+    join
+    ring_wait(16);
+    if (ring_captured_count != captured && ring_captured !== 8'h00)
+      fail($sformatf("STALLS_HI 0x%02h in the first cycle after a ring reset, expected 0x00", ring_captured));
+    check_register(REG_STALLS_HI, 8'h00);
+    read_stalls(value);
+    #(RING_RESET_COPY_NS + STALLS_AGE_MAX_NS);
+    read_stalls(value);
+    if (value <= first)
+      fail($sformatf("STALLS went from %0d to %0d across a ring reset while stalled", first, value));
+    #(300.0);
+    read_stalls(second);
+    if (second != value)
+      fail($sformatf("STALLS moved from %0d to %0d after a ring reset cleared ENABLE", value, second));
+
+    // The flush of the disable waits while the trace buffer is full, so records stay traced until the drain.
+    trace_forbidden = 0;
+    for (longint index = first_record; index < record_count; index++)
+      if (record_expectation[index] == UNTRACED)
+        record_expectation[index] = FREE;
+    stall_drain();
+    flush(answered);
+
+    // Ring reset inside a core reset with ENABLE clear
+    // No snapshot is sent until the core reset ends, so the cleared snapshot reads 0 for the rest of it.
+    ring_drive.delete();
+    fork
+      apply_resets(1, 0, 1, 500.0, 0.0, RESET_MIN_NS);
+      begin
+        #(RESET_MIN_NS + 1.0);
+        ring_wait(RING_SKIP + 1);
+        check_register(REG_STALLS_LO, 8'h00);
+        check_register(REG_STALLS_HI, 8'h00);
+        if (core_rst_n !== 1'b0)
+          fail("STALLS reads after the ring reset did not fall inside the core reset");
+      end
+    join
+    stall_drain();
+    check_stalls(0, 0, "after a core reset with ENABLE clear", value);
+  endtask
+
   // MAIN
   initial begin : main
     string text;
@@ -1918,6 +2283,7 @@ module trc_tb;
     atb_random = new(64'(seed) * 4 + 3);
     ring_random = new(64'(seed) * 4 + 4);
     trace_checker = new();
+    stall_model.core_period = core_period_ns;
     trace_checker.keep_history = test_name == "workload" || test_name == "directed";
     core_clk = 1'b0;
     atb_clk = 1'b0;
@@ -1929,6 +2295,7 @@ module trc_tb;
       "workload": watchdog_ns = 80000.0;
       "full": watchdog_ns = 80000.0;
       "flush_release": watchdog_ns = 100000.0;
+      "stalls": watchdog_ns = 150000.0;
       default: watchdog_ns = 60000.0;
     endcase
     $display("run %s, seed %0d, core_clk %0.5f ns", test_name, seed, core_period_ns);
@@ -1981,6 +2348,7 @@ module trc_tb;
       "resets": run_resets();
       "directed": run_directed();
       "flush_release": run_flush_release();
+      "stalls": run_stalls();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
