--- a/model/trc_model_pkg.sv
+++ b/model/trc_model_pkg.sv
@@ -1553,19 +1553,56 @@
     bit  value;
   } copy_window_t;
 
-  class trc_stall_counter;
+  // CORE COPY OF ENABLE
+  // Copies in flight as windows in time, shared by the stall counter and the stall causes.
+  class trc_enable_copy;
 
-    real core_period = 0.68966;
-    stall_span_t span [2];
     bit settled = 1'b0;            // core copy of ENABLE once every copy in flight has arrived
     copy_window_t windows[$];      // copies in flight, oldest first
+    bit ring_held = 1'b0;
+    real ring_reset_end = -1.0e9;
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
+    function void enable_written(real served, bit value);
+      windows.push_back('{served + ENABLE_COPY_MIN_NS, served + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS, value});
+    endfunction
+
+    // A ring reset may drop a copy in flight, so every open window stays open until the copy of the reset values
+    // has arrived.
+    function void ring_reset_begin();
+      ring_held = 1;
+      foreach (windows[i]) windows[i].finish = 1.0e18;
+      windows.push_back('{1.0e18, 1.0e18, 1'b0});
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
+  endclass
+
+  class trc_stall_counter extends trc_enable_copy;
+
+    real core_period = 0.68966;
+    stall_span_t span [2];
     stall_sample_t samples[$];
     bit core_held = 1'b0;
-    bit ring_held = 1'b0;
     bit awaiting_copy = 1'b0;
     real core_reset_start = -1.0e9;
     real core_reset_end = -1.0e9;
-    real ring_reset_end = -1.0e9;
     stall_span_t stale[$];         // snapshots that a core reset may leave in the ring domain
     bit [255:0] hold = 256'd1;     // possible values of the STALLS_HI holding register
 
@@ -1611,42 +1648,16 @@
       while (samples.size() > 0 && samples[0].at < now - STALLS_HISTORY_NS) void'(samples.pop_front());
     endfunction
 
-    // Copies that must have arrived fix the settled value.
-    function void retire_windows(real now);
-      int last = -1;
-      foreach (windows[i]) if (windows[i].finish < now) last = i;
-      if (last < 0) return;
-      settled = windows[last].value;
-      repeat (last + 1) void'(windows.pop_front());
-    endfunction
-
-    // COPIES
-    function void enable_written(real served, bit value);
-      windows.push_back('{served + ENABLE_COPY_MIN_NS, served + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS, value});
-    endfunction
-
-    // A ring reset may drop a copy in flight, so every open window stays open until the copy of the reset values
-    // has arrived. The cleared snapshot stays 0 while the core domain is in reset.
+    // The cleared snapshot stays 0 while the core domain is in reset.
     function void ring_reset_begin();
-      ring_held = 1;
+      super.ring_reset_begin();
       hold = 256'd1;
-      foreach (windows[i]) windows[i].finish = 1.0e18;
-      windows.push_back('{1.0e18, 1.0e18, 1'b0});
       if (core_held) begin
         stale.delete();
         stale.push_back('{1'b1, 16'd0, 16'd0});
       end
     endfunction
 
-    function void ring_reset_finish(real now);
-      ring_held = 0;
-      ring_reset_end = now;
-      foreach (windows[i]) begin
-        if (windows[i].start > 1.0e17) windows[i].start = now - SERVE_SPREAD_NS;
-        if (windows[i].finish > 1.0e17) windows[i].finish = now + RING_RESET_COPY_NS;
-      end
-    endfunction
-
     // CORE EDGES
     // Called at every core_clk edge with retire_stall as it was in the cycle that ends at the edge.
     function void core_edge(real now, bit stall, bit in_reset);
@@ -1783,6 +1794,179 @@
       return text;
     endfunction
 
+  endclass
+
+  // STALL CAUSES
+  // A set of flag values holds bit v for the value {BUFFER_STALLED, QUEUE_STALLED} = v. The conditions of a cycle
+  // show in retire_stall in the next cycle, so each cycle is completed one edge after it ends.
+  typedef struct {
+    real      at;
+    bit       held;
+    bit [3:0] values;
+  } cause_sample_t;
+
+  class trc_stall_causes extends trc_enable_copy;
+
+    real core_period = 0.68966;
+    bit [3:0] flags [2];           // possible values for each value of the core copy of ENABLE
+    cause_sample_t samples[$];
+    bit [3:0] stale;               // values that a core reset may leave in the ring domain
+    bit core_held = 1'b0;
+    bit awaiting_copy = 1'b0;
+    bit cycle_open = 1'b0;         // a cycle that ended at open_edge waits for its retire_stall
+    real open_edge;
+    bit open_queue_may;
+    bit open_buffer_may;
+    bit open_buffer_certain;
+    real core_reset_start = -1.0e9;
+    real core_reset_end = -1.0e9;
+    int contradictions;
+
+    function new();
+      flags[0] = 4'b0001;
+      flags[1] = 4'b0000;
+    endfunction
+
+    static function bit [3:0] set_by(bit [3:0] values, bit [3:0] conditions);
+      bit [3:0] result = '0;
+      for (int v = 0; v < 4; v++)
+        for (int c = 0; c < 4; c++)
+          if (values[v] && conditions[c]) result[v | c] = 1'b1;
+      return result;
+    endfunction
+
+    // Conditions that can hold in a cycle with the copy at 1, given retire_stall in the cycle after it. The bench
+    // rules a condition out, or makes the buffer condition certain, where the ports show it.
+    static function bit [3:0] conditions(bit stall, bit queue_may, bit buffer_may, bit buffer_certain);
+      if (!stall) return 4'b0001;
+      if (buffer_certain) return {queue_may, 1'b1, 2'b00};
+      return {queue_may & buffer_may, buffer_may, queue_may, 1'b0};
+    endfunction
+
+    function void add_sample(real now, bit held);
+      cause_sample_t sample;
+      sample.at = now;
+      sample.held = held;
+      sample.values = flags[0] | flags[1];
+      samples.push_back(sample);
+      while (samples.size() > 0 && samples[0].at < now - STALLS_HISTORY_NS) void'(samples.pop_front());
+    endfunction
+
+    // Sets of the open cycle, then the copy changes at the edge that ends it.
+    function void close_cycle(bit [3:0] allowed);
+      bit [3:0] next [2];
+      bit [1:0] open;
+      bit [1:0] possible;
+
+      retire_windows(open_edge);
+      flags[1] = set_by(flags[1], allowed);
+
+      open = '0;
+      foreach (windows[i]) if (windows[i].start <= open_edge) open[windows[i].value] = 1'b1;
+      possible = open;
+      possible[settled] = 1'b1;
+      next[0] = possible[0] ? flags[0] : 4'b0000;
+      next[1] = possible[1] ? flags[1] : 4'b0000;
+      if (flags[0] != 0 && (open[1] || !possible[0])) next[1] |= 4'b0001;
+      if (flags[1] != 0 && (open[0] || !possible[1])) next[0] |= flags[1];
+      flags = next;
+
+      // Every value of the copy is ruled out, so the bench was wrong about a condition. Reported once, then open.
+      if (flags[0] == 0 && flags[1] == 0) begin
+        contradictions++;
+        flags[0] = possible[0] ? 4'b1111 : 4'b0000;
+        flags[1] = possible[1] ? 4'b1111 : 4'b0000;
+      end
+      add_sample(open_edge, 0);
+      cycle_open = 0;
+    endfunction
+
+    // The cleared snapshot stays 0 while the core domain is in reset.
+    function void ring_reset_begin();
+      super.ring_reset_begin();
+      if (core_held) stale = 4'b0001;
+    endfunction
+
+    // CORE EDGES
+    // Called at every core_clk edge with retire_stall as it was in the cycle that ends at the edge, and with the
+    // conditions that the bench allows in that cycle.
+    function void core_edge(real now, bit stall, bit in_reset, bit queue_may, bit buffer_may, bit buffer_certain);
+      bit [3:0] allowed;
+      bit [1:0] possible;
+
+      if (in_reset) begin
+        if (!core_held) begin
+          core_held = 1;
+          core_reset_start = now;
+          // retire_stall rose with the reset, so it says nothing about the last cycles before it.
+          if (cycle_open) close_cycle(conditions(1, open_queue_may, open_buffer_may, open_buffer_certain) | 4'b0001);
+          stale = '0;
+          if (!ring_held)
+            foreach (samples[i])
+              if (!samples[i].held && samples[i].at >= now - STALLS_AGE_MAX_NS - SERVE_SPREAD_NS - core_period)
+                stale |= samples[i].values;
+          allowed = conditions(1, queue_may, buffer_may, buffer_certain) | 4'b0001;
+          stale |= flags[0] | set_by(flags[1], allowed);
+          if (ring_held || now < ring_reset_end + SNAPSHOT_RESUME_NS) stale |= 4'b0001;
+        end
+        flags[0] = 4'b0001;
+        flags[1] = 4'b0000;
+        awaiting_copy = 1;
+        cycle_open = 0;
+        add_sample(now, 1);
+        return;
+      end
+      if (core_held) begin
+        core_held = 0;
+        core_reset_end = now;
+      end
+
+      // The queue and the buffer are empty after a core reset, so no condition holds before retire_stall falls.
+      if (cycle_open)
+        close_cycle(awaiting_copy ? 4'b0001 : conditions(stall, open_queue_may, open_buffer_may, open_buffer_certain));
+      if (awaiting_copy && !stall) begin
+        awaiting_copy = 0;
+        retire_windows(now);
+        possible = '0;
+        possible[settled] = 1'b1;
+        foreach (windows[i]) possible[windows[i].value] = 1'b1;
+        flags[0] = possible[0] ? 4'b0001 : 4'b0000;
+        flags[1] = possible[1] ? 4'b0001 : 4'b0000;
+      end
+
+      cycle_open = 1;
+      open_edge = now;
+      open_queue_may = queue_may;
+      open_buffer_may = buffer_may;
+      open_buffer_certain = buffer_certain;
+    endfunction
+
+    // READS
+    // Values that a STATUS read served at the ring edge served may return, with the lag of a STALLS_LO read.
+    function bit [3:0] read_values(real served);
+      bit [3:0] result = '0;
+      foreach (samples[i])
+        if (!samples[i].held && samples[i].at >= served - STALLS_AGE_MAX_NS - core_period
+            && samples[i].at <= served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS)
+          result |= samples[i].values;
+      if (served >= core_reset_start && (core_held || served <= core_reset_end + SNAPSHOT_RESUME_NS)) result |= stale;
+      if (served <= ring_reset_end + SNAPSHOT_RESUME_NS) result |= 4'b0001;
+      return result;
+    endfunction
+
+    function bit status_seen(real served, bit [1:0] value);
+      bit [3:0] values = read_values(served);
+      return values[value];
+    endfunction
+
+    static function string values_text(bit [3:0] values);
+      string text = "";
+      for (int v = 0; v < 4; v++)
+        if (values[v]) text = {text, text.len() > 0 ? " or " : "", $sformatf("%0d%0d", v[1], v[0])};
+      if (text.len() == 0) text = "no value";
+      return text;
+    endfunction
+
   endclass
 
 endpackage
--- a/tb/trc_tb.sv
+++ b/tb/trc_tb.sv
@@ -20,6 +20,8 @@
   localparam int RELEASE_ANSWER_CYCLES = 40;   // atb_clk cycles from a request to atb_afready in the release scan
   localparam real STATUS_MARGIN_NS = 60.0;     // ring snapshot of STATUS behind the ATB side
   localparam real STALL_TIMES_NS = 3000.0;     // stall cycles kept by time for the stall counter run
+  localparam int LEVEL_MARGIN_ROWS = 16;       // trace buffer rows over the reference encoder's byte count
+  localparam real SETTLE_NS = 200.0;           // quiet time before a status read that must give one value
 
   // THROUGHPUT
   // Records of seven requests allow 6/7 records a cycle at the issue rate, and the stall loop brings the design
@@ -137,12 +139,14 @@
   longint beats_taken;
   longint ring_bytes_checked;
   int stalls_reads_checked;
+  int status_reads_checked;
   trc_checker trace_checker;
   random_source sequence_random = new(1);
   random_source core_random = new(2);
   random_source atb_random = new(3);
   random_source ring_random = new(4);
   trc_stall_counter stall_model = new();
+  trc_stall_causes cause_model = new();
 
   function automatic void fail(string text);
     failures++;
@@ -219,6 +223,31 @@
   longint stall_low_buffer_cycles;
   longint rows_start;
 
+  // Stall causes
+  // Outside a core reset and the wait for the first configuration copy after it, retire_stall shows exactly whether
+  // either condition held in the cycle before. The flags are exact where the bench can rule one condition out, and
+  // elsewhere at least one of them must be set by a stall with ENABLE set. The buffer condition is ruled out while the
+  // level read at the start of tracking, plus every row that the records since then can make, stays below STALL_LEVEL
+  // (no drain is credited). The queue condition is ruled out only while the core sends light records or none, which the
+  // back end takes as they come while the buffer has room. A LEVEL read at STALL_LEVEL with the ATB side stopped makes
+  // the buffer condition certain from then on. Reads are judged in the window of a STALLS_LO read, so a change is exact
+  // only once that window has passed.
+  trc_encoder level_model;
+  bit level_tracked;
+  longint level_start;
+  bit queue_may_stall = 1;
+  bit buffer_may_stall = 1;
+  bit buffer_stall_certain;
+  int contradictions_seen;
+
+  function automatic bit buffer_hint();
+    if (!buffer_may_stall)
+      return 0;
+    if (!level_tracked)
+      return 1;
+    return level_start + (level_model.bytes_produced + 31) / 32 + LEVEL_MARGIN_ROWS >= STALL_LEVEL;
+  endfunction
+
   function automatic bit [47:0] make_target(bit first_waypoint);
     int changed;
     int draw;
@@ -384,9 +413,15 @@
     return bus;
   endfunction
 
+  // A queued record is taken in a statement of its own, because Verilator returns 0 for pop_front() of the last
+  // element inside a conditional expression.
   function automatic logic [511:0] next_record(bit allow_valid);
+    logic [511:0] queued;
     if (!allow_valid)
       return '0;
+    queued = '0;
+    if (core_mode == CORE_QUEUE && core_queue.size() > 0)
+      queued = core_queue.pop_front();
     case (core_mode)
       CORE_RANDOM: return random_record(35, 15, 20);
       CORE_MIXED: return mixed_record();
@@ -394,7 +429,7 @@
       CORE_SPARSE: return core_random.chance(3) ? random_record(30, 30, 20) : '0;
       CORE_SHORT: return short_record();
       CORE_WIDE: return wide_record();
-      CORE_QUEUE: return core_queue.size() > 0 ? core_queue.pop_front() : '0;
+      CORE_QUEUE: return queued;
       default: return '0;
     endcase
   endfunction
@@ -438,6 +473,13 @@
       fail("retire_stall low while core_rst_n is asserted");
     core_reset_held = core_rst_n !== 1'b1;
     stall_model.core_edge($realtime, stalled, core_reset_held);
+    if (buffer_stall_certain && !core_reset_held && !stalled)
+      fail("retire_stall low with the trace buffer known to be at STALL_LEVEL");
+    cause_model.core_edge($realtime, stalled, core_reset_held, queue_may_stall, buffer_hint(), buffer_stall_certain);
+    if (cause_model.contradictions != contradictions_seen) begin
+      contradictions_seen = cause_model.contradictions;
+      fail("retire_stall high after a cycle in which neither stall condition can hold with ENABLE set");
+    end
     stall_times.push_back($realtime);
     stall_totals.push_back(stall_cycles);
     while (stall_times[0] < $realtime - STALL_TIMES_NS) begin
@@ -461,6 +503,8 @@
     record_expectation.push_back(trace_forbidden ? UNTRACED : trace_expected ? TRACED : FREE);
     if (measuring)
       byte_model.encode(record);
+    if (level_tracked)
+      level_model.encode(record);
     record_count++;
   end
 
@@ -690,7 +734,8 @@
   typedef enum bit [1:0] {
     PLAIN,
     STALLS_LOW,
-    STALLS_HIGH
+    STALLS_HIGH,
+    STATUS_FLAGS
   } ring_read_kind_t;
 
   typedef struct {
@@ -742,7 +787,10 @@
     expect_value = '{check: 1, valid: 1, data: 8'h00, mask: 8'hFF, kind: PLAIN, served: $realtime};
     case (address)
       REG_ID, REG_CTRL, REG_ATBID, REG_SYNC: expect_value.data = register_shadow[address[1:0]];
-      REG_STATUS: expect_value.mask = 8'hE0;
+      REG_STATUS: begin
+        expect_value.mask = 8'h80;
+        expect_value.kind = STATUS_FLAGS;
+      end
       REG_LEVEL_LO: expect_value.mask = 8'h00;
       REG_LEVEL_HI: expect_value.mask = 8'hF8;
       REG_STALLS_LO: expect_value.kind = STALLS_LOW;
@@ -764,6 +812,16 @@
                      stall_model.hold_text()));
   endfunction
 
+  // Bits 6:5 must be a pair of flags that the snapshot can hold in the window of the read.
+  function automatic void check_status_read(ring_expect_t due, bit [7:0] value);
+    status_reads_checked++;
+    if (value[7] !== 1'b0)
+      fail($sformatf("STATUS 0x%02h with bit 7 set", value));
+    if (!cause_model.status_seen(due.served, value[6:5]))
+      fail($sformatf("STATUS 0x%02h served at %0.3f ns, expected bits 6:5 %s", value, due.served,
+                     trc_stall_causes::values_text(cause_model.read_values(due.served))));
+  endfunction
+
   always @(posedge ring_clk) begin : ring_driver
     bit [8:0] word;
     if (ring_drive.size() > 0)
@@ -783,6 +841,7 @@
       if (ring_reset_edges == 0) begin
         ring_resets++;
         stall_model.ring_reset_begin();
+        cause_model.ring_reset_begin();
       end
       ring_reset_edges++;
       ring_since_reset = 0;
@@ -796,8 +855,10 @@
     end else begin
       ring_reset_edges = 0;
       ring_since_reset++;
-      if (ring_since_reset == 1)
+      if (ring_since_reset == 1) begin
         stall_model.ring_reset_finish($realtime);
+        cause_model.ring_reset_finish($realtime);
+      end
       skip = ring_since_reset <= RING_SKIP;
       if (ring_in_valid !== 1'b1)
         ring_run_dropped = 0;
@@ -826,6 +887,7 @@
             write_shadow(ring_frame_command[6:0], ring_in_data);
             if (ring_frame_command[6:0] == REG_CTRL) begin
               stall_model.enable_written($realtime, ring_in_data[0]);
+              cause_model.enable_written($realtime, ring_in_data[0]);
               control_served = $realtime;
             end
           end else begin
@@ -853,7 +915,9 @@
             fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, due.valid));
             if (due.kind == STALLS_LOW)
               stall_model.low_unseen(due.served);
-          end else if (due.kind != PLAIN)
+          end else if (due.kind == STATUS_FLAGS)
+            check_status_read(due, ring_out_data);
+          else if (due.kind != PLAIN)
             check_stalls_read(due, ring_out_data);
           else if (due.valid && ((ring_out_data ^ due.data) & due.mask) != 8'h00)
             fail($sformatf("ring_out_data 0x%02h, expected 0x%02h under mask 0x%02h", ring_out_data, due.data, due.mask));
@@ -1194,8 +1258,9 @@
     $display("checker: %s", trace_checker.summary());
     $display("rows %0d, rows cut by an ATB reset %0d, core cycles %0d, stall cycles %0d, flushes %0d", rows_received,
              rows_cut, core_cycles, stall_cycles, flushes_done);
-    $display("checked: %0d trace starts, %0d flush closures, %0d held beats, %0d ring cycles, %0d STALLS reads",
-             trace_starts_checked, flush_closures_checked, beats_held, ring_bytes_checked, stalls_reads_checked);
+    $display("checked: %0d trace starts, %0d flush closures, %0d held beats, %0d ring cycles, %0d STALLS and %0d STATUS reads",
+             trace_starts_checked, flush_closures_checked, beats_held, ring_bytes_checked, stalls_reads_checked,
+             status_reads_checked);
     if (failures == 0)
       $display("BENCH PASS");
     else
@@ -2267,6 +2332,303 @@
     check_stalls(0, 0, "after a core reset with ENABLE clear", value);
   endtask
 
+  // STALL CAUSES
+  // Two waypoints to new addresses and two other commits make two requests and 14 bytes.
+  function automatic logic [511:0] light_record();
+    logic [511:0] bus;
+    bus = '0;
+    bus[63:0] = make_lane(3'd0, 0);
+    bus[127:64] = {1'b1, 3'd3, 12'd0, far_target()};
+    bus[191:128] = make_lane(3'd2, 0);
+    bus[255:192] = {1'b1, 3'd4, 12'd0, far_target()};
+    return bus;
+  endfunction
+
+  // LEVEL_HI is read first, so a level that only grows between the frames never reads too high.
+  task automatic read_level(output int level);
+    bit [7:0] low;
+    bit [7:0] high;
+    ring_read(REG_LEVEL_HI, high);
+    ring_read(REG_LEVEL_LO, low);
+    level = {high[2:0], low};
+  endtask
+
+  // Starts the level bound from a read taken while the core is idle, so the level can only fall meanwhile.
+  task automatic track_level();
+    int level;
+    read_level(level);
+    level_model = new();
+    level_model.dry = 1;
+    level_model.set_sync_period(register_shadow[3][3:0]);
+    level_model.enable();
+    level_start = level;
+    level_tracked = 1;
+  endtask
+
+  // Bits 6:5 of a read taken after a quiet time must equal the expected pair, and the ports must fix them to it.
+  task automatic expect_causes(bit [1:0] expected, string what, output bit [7:0] status);
+    bit [3:0] values;
+    ring_read(REG_STATUS, status);
+    values = cause_model.read_values(read_served);
+    if (status[6:5] !== expected)
+      fail($sformatf("STATUS 0x%02h %s, expected bits 6:5 %02b", status, what, expected));
+    if (values != 4'(1 << expected))
+      fail($sformatf("bits 6:5 of STATUS %s are left open by the ports (%s)", what,
+                     trc_stall_causes::values_text(values)));
+  endtask
+
+  task automatic check_causes(bit [1:0] expected, string what);
+    bit [7:0] status;
+    expect_causes(expected, what, status);
+  endtask
+
+  // Seven waypoints of two bytes a record stall on the queue, while the ATB side drains most of what they make.
+  task automatic queue_stall(int cycles);
+    longint stalls_before;
+    bit [7:0] status;
+    core_mode = CORE_IDLE;
+    ready_hold_low = 0;
+    ready_percent = 100;
+    core_wait(200);
+    track_level();
+    queue_may_stall = 1;
+    stalls_before = stall_cycles;
+    core_mode = CORE_SHORT;
+    fork
+      core_wait(cycles);
+      repeat (4) begin
+        ring_wait(sequence_random.range(2, 12));
+        ring_read(REG_STATUS, status);
+      end
+    join
+    core_mode = CORE_IDLE;
+    core_wait(200);
+    if (stall_cycles == stalls_before)
+      fail("seven waypoints a record never stalled the core");
+    queue_may_stall = 0;
+    #(SETTLE_NS);
+  endtask
+
+  // Light records with the ATB side stopped, in steps that cannot pass the target, until LEVEL reads it.
+  task automatic fill_level(int target);
+    int level;
+    int count;
+    core_mode = CORE_QUEUE;
+    read_level(level);
+    while (level < target) begin
+      // A step adds 14 bytes a record, up to 16 bytes of alignment, sync and cycle counts, and the partial row.
+      count = (32 * (target - level) - 16) / 14;
+      if (count < 1)
+        count = 1;
+      repeat (count)
+        core_queue.push_back(light_record());
+      queue_records_and_wait();
+      #(SETTLE_NS);
+      read_level(level);
+    end
+    $display("trace buffer filled to %0d rows", level);
+    if (level != target)
+      fail($sformatf("LEVEL reads %0d rows after filling to %0d", level, target));
+    core_mode = CORE_IDLE;
+  endtask
+
+  // Queue-only stall, then both conditions, with the clears at ENABLE rising and at a core reset.
+  task automatic run_stall_causes();
+    bit [7:0] status;
+    bit [7:0] low;
+    bit [7:0] high;
+    real served;
+    longint start;
+    int level;
+
+    // Reset values, a write ignored
+    set_sync_period(4'd15);
+    check_causes(2'b00, "after reset");
+    ring_write(REG_STATUS, 8'hFF);
+    check_causes(2'b00, "after a write of 0xFF");
+
+    // Queue only
+    // The level bound stays far below STALL_LEVEL, so every stall of this step comes from the queue.
+    enable_trace();
+    queue_stall(600);
+    check_causes(2'b01, "after a stall on the record queue");
+    flush_checked();
+    ring_write(REG_STATUS, 8'h00);
+    check_causes(2'b01, "after a write of 0x00");
+
+    // Held while disabled, cleared when ENABLE rises
+    disable_trace();
+    check_causes(2'b01, "with ENABLE clear");
+    enable_trace();
+    start = stall_cycles;
+    check_causes(2'b00, "after ENABLE rose");
+    core_mode = CORE_QUEUE;
+    repeat (300)
+      core_queue.push_back(light_record());
+    queue_records_and_wait();
+    core_mode = CORE_IDLE;
+    core_wait(200);
+    check_causes(2'b00, "after light records with the ATB side draining");
+
+    // Both conditions
+    // Wide records stall on the queue long before the level bound reaches STALL_LEVEL, and the stopped ATB side
+    // then fills the buffer. From a LEVEL read at STALL_LEVEL on, the buffer condition is certain.
+    track_level();
+    ready_hold_low = 1;
+    core_mode = CORE_WIDE;
+    queue_may_stall = 1;
+    wait_for_stall_streak(600, 40000);
+    read_level(level);
+    $display("both conditions: level %0d rows", level);
+    if (level < STALL_LEVEL)
+      fail($sformatf("LEVEL reads %0d rows after a stall of 600 cycles with the ATB side stopped", level));
+    else
+      buffer_stall_certain = 1;
+    level_tracked = 0;
+
+    // The STALLS pair holds across a STATUS read while the count moves by hundreds.
+    for (int i = 0; i < 4; i++) begin
+      ring_read(REG_STALLS_LO, low);
+      served = read_served;
+      #(real'(sequence_random.range(100, 200)));
+      ring_read(REG_STATUS, status);
+      #(real'(sequence_random.range(100, 200)));
+      ring_read(REG_STALLS_HI, high);
+      check_pair(served, start, low, high, "with a STATUS read between its frames");
+    end
+    #(SETTLE_NS);
+    check_causes(2'b11, "with both conditions held");
+
+    // Held with the conditions still there
+    // The disable flush waits while the buffer is at STALL_LEVEL, so the records after it are neither required nor
+    // forbidden.
+    trace_expected = 0;
+    ring_write(REG_CTRL, 8'h00);
+    #(CONFIG_MARGIN_NS);
+    check_causes(2'b11, "after ENABLE fell with both conditions held");
+    #(300.0);
+    check_causes(2'b11, "with ENABLE clear and the buffer at STALL_LEVEL");
+
+    // Core reset with ENABLE clear, and a ring reset inside it
+    // The copy stays 0 after the reset, so only the reset can clear the flags. No snapshot is sent during the
+    // core reset, so the snapshot that the ring reset cleared must read 0 for the rest of it.
+    buffer_stall_certain = 0;
+    ready_hold_low = 0;
+    ring_drive.delete();
+    fork
+      apply_resets(1, 0, 1, 700.0, 0.0, RESET_MIN_NS);
+      begin
+        #(RESET_MIN_NS + 1.0);
+        ring_wait(RING_SKIP + 1);
+        check_causes(2'b00, "after a ring reset inside a core reset");
+        if (core_rst_n !== 1'b0)
+          fail("STATUS read after the ring reset did not fall inside the core reset");
+      end
+    join
+    #(SETTLE_NS);
+    check_causes(2'b00, "after a core reset with ENABLE clear");
+    core_mode = CORE_RANDOM;
+    core_wait(300);
+  endtask
+
+  // Buffer at one row below STALL_LEVEL, ENABLE cleared by a flush that crosses it, then a buffer-only stall.
+  task automatic run_buffer_stall();
+    bit [7:0] status;
+    int value;
+
+    // Light records only, so the queue condition is ruled out throughout. The buffer condition is ruled out with
+    // ENABLE set until the disable, because LEVEL reads one row short of STALL_LEVEL and only the disable flush
+    // adds a row after it.
+    set_sync_period(4'd15);
+    queue_may_stall = 0;
+    buffer_may_stall = 0;
+    ready_hold_low = 1;
+    enable_trace();
+    check_causes(2'b00, "after reset");
+    fill_level(STALL_LEVEL - 1);
+
+    // Condition with ENABLE clear
+    disable_trace();
+    wait_for_stall_streak(100, 2000);
+    expect_causes(2'b00, "after the disable flush took the buffer to STALL_LEVEL", status);
+    if (status[1] !== 1'b1)
+      fail("STATUS.STALLED clear with the buffer at STALL_LEVEL");
+    check_stalls(0, 0, "after a stall with ENABLE clear", value);
+    #(300.0);
+    check_causes(2'b00, "with ENABLE clear and the buffer at STALL_LEVEL");
+
+    // Buffer only
+    // The enable waits while the buffer is at STALL_LEVEL, so tracing starts only after the drain.
+    buffer_may_stall = 1;
+    trace_forbidden = 0;
+    ring_write(REG_CTRL, 8'h01);
+    #(CONFIG_MARGIN_NS);
+    check_causes(2'b10, "with ENABLE set and the buffer at STALL_LEVEL");
+    stall_drain();
+    core_wait(200);
+    trace_expected = 1;
+    check_causes(2'b10, "after the drain ended the stall");
+    core_mode = CORE_QUEUE;
+    repeat (400)
+      core_queue.push_back(light_record());
+    queue_records_and_wait();
+    check_causes(2'b10, "after light records with the ATB side draining");
+
+    // ATB and ring resets leave the flags
+    reset_one(0, 1, 0, RESET_MIN_NS);
+    #(CONFIG_MARGIN_NS);
+    check_causes(2'b10, "after an ATB reset");
+    reset_one(0, 0, 1, RESET_MIN_NS);
+    #(CONFIG_MARGIN_NS);
+    check_causes(2'b10, "after a ring reset");
+    enable_trace();
+    check_causes(2'b00, "after ENABLE rose again");
+
+    // Core reset
+    // The flags are 0 after it, and STATUS shows the snapshot from before it while it lasts.
+    queue_stall(400);
+    check_causes(2'b01, "after a stall on the record queue");
+    fork
+      reset_one(1, 0, 0, 400.0);
+      begin
+        #(150.0);
+        check_causes(2'b01, "in a core reset");
+        if (core_rst_n !== 1'b0)
+          fail("STATUS read did not fall inside the core reset");
+      end
+    join
+    #(SETTLE_NS);
+    check_causes(2'b00, "after a core reset");
+    queue_may_stall = 1;
+    level_tracked = 0;
+    core_mode = CORE_RANDOM;
+    core_wait(300);
+  endtask
+
+  // Every domain reset together with the bench quiet, so the next part of a run starts as a run of its own.
+  task automatic restart_run();
+    core_mode = CORE_IDLE;
+    core_queue.delete();
+    ready_hold_low = 0;
+    ready_percent = 100;
+    core_wait(200);
+    apply_resets(1, 1, 1, RESET_MIN_NS, RESET_MIN_NS, RESET_MIN_NS);
+    queue_may_stall = 1;
+    buffer_may_stall = 1;
+    buffer_stall_certain = 0;
+    level_tracked = 0;
+    #(CONFIG_MARGIN_NS + SETTLE_NS);
+  endtask
+
+  // Stall count, then the causes of a stall
+  task automatic run_stalls_and_causes();
+    run_stalls();
+    restart_run();
+    run_stall_causes();
+    restart_run();
+    run_buffer_stall();
+  endtask
+
   // MAIN
   initial begin : main
     string text;
@@ -2284,6 +2646,7 @@
     ring_random = new(64'(seed) * 4 + 4);
     trace_checker = new();
     stall_model.core_period = core_period_ns;
+    cause_model.core_period = core_period_ns;
     trace_checker.keep_history = test_name == "workload" || test_name == "directed";
     core_clk = 1'b0;
     atb_clk = 1'b0;
@@ -2295,7 +2658,7 @@
       "workload": watchdog_ns = 80000.0;
       "full": watchdog_ns = 80000.0;
       "flush_release": watchdog_ns = 100000.0;
-      "stalls": watchdog_ns = 150000.0;
+      "stalls": watchdog_ns = 200000.0;
       default: watchdog_ns = 60000.0;
     endcase
     $display("run %s, seed %0d, core_clk %0.5f ns", test_name, seed, core_period_ns);
@@ -2348,7 +2711,9 @@
       "resets": run_resets();
       "directed": run_directed();
       "flush_release": run_flush_release();
-      "stalls": run_stalls();
+      "stalls": run_stalls_and_causes();
+      "stall_causes": run_stall_causes();
+      "buffer_stall": run_buffer_stall();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
