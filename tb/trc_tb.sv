// Top-level self-checking testbench of the trace encoder.
module trc_tb;

  import trc_model_pkg::*;

  // SIZES
  localparam int BUFFER_ROWS = 1280;
  localparam int STALL_LEVEL = 1152;
  localparam real RESET_MIN_NS = 40.0;
  localparam real ATB_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;

  // MARGINS
  // A flush request reaches the front end a few cycles after it is raised and joins the record then in S3, so only
  // records older than atb_afvalid by this many core cycles are held to be closed at atb_afready.
  localparam int FLUSH_MARGIN = 6;
  localparam int RESTART_MARGIN = 32;          // core cycles from atb_rst_n release to a traced record
  localparam real CONFIG_MARGIN_NS = 300.0;    // ring response to both configuration copies
  localparam int RING_SKIP = 6;                // ring cycles after ring_rst_n release left unchecked
  localparam int RELEASE_ANSWER_CYCLES = 40;   // atb_clk cycles from a request to atb_afready in the release scan
  localparam real STATUS_MARGIN_NS = 60.0;     // ring snapshot of STATUS behind the ATB side
  localparam real STALL_TIMES_NS = 3000.0;     // stall cycles kept by time for the stall counter run

  // THROUGHPUT
  // Records of seven requests allow 6/7 records a cycle at the issue rate, and the stall loop brings the design
  // to 0.73. A queue that runs dry before the core resumes reaches only about 0.65.
  localparam real SHORT_RATE_MIN = 0.70;
  localparam real DRAIN_RATE_MIN = 0.95;       // ATB beats a cycle while the buffer holds rows

  // REGISTERS
  localparam bit [6:0] REG_ID = 7'h00;
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_ATBID = 7'h02;
  localparam bit [6:0] REG_SYNC = 7'h03;
  localparam bit [6:0] REG_STATUS = 7'h08;
  localparam bit [6:0] REG_LEVEL_LO = 7'h09;
  localparam bit [6:0] REG_LEVEL_HI = 7'h0A;
  localparam bit [6:0] REG_STALLS_LO = 7'h0B;
  localparam bit [6:0] REG_STALLS_HI = 7'h0C;

  // RECORD EXPECTATIONS
  localparam byte unsigned FREE = 0;
  localparam byte unsigned TRACED = 1;
  localparam byte unsigned UNTRACED = 2;

  // RANDOM SOURCE
  // Each driver owns one generator, so every simulator draws the same stimulus whatever its process order.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h2545F4914F6CDD1D + 64'h1234567;
    endfunction

    function bit [63:0] next();
      bit [63:0] value;
      state = state + 64'h9E3779B97F4A7C15;
      value = state;
      value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
      value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
      return value ^ (value >> 31);
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 64'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return next() % 100 < 64'(percent);
    endfunction
  endclass

  // PORTS
  logic         core_clk;
  logic         atb_clk;
  logic         ring_clk;
  logic         core_rst_n;
  logic         atb_rst_n;
  logic         ring_rst_n;
  logic [511:0] retire_data;
  logic         retire_stall;
  logic         atb_valid;
  logic         atb_afready;
  logic [127:0] atb_data;
  logic [3:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_ready;
  logic         atb_afvalid;
  logic         atb_syncreq;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  trc_top dut (
    .core_clk       (core_clk),
    .atb_clk        (atb_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .atb_rst_n      (atb_rst_n),
    .ring_rst_n     (ring_rst_n),
    .retire_data    (retire_data),
    .retire_stall   (retire_stall),
    .atb_valid      (atb_valid),
    .atb_afready    (atb_afready),
    .atb_data       (atb_data),
    .atb_bytes      (atb_bytes),
    .atb_id         (atb_id),
    .atb_ready      (atb_ready),
    .atb_afvalid    (atb_afvalid),
    .atb_syncreq    (atb_syncreq),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 0.68966;
  real watchdog_ns = 100000.0;
  int failures;
  bit checks_armed;
  bit run_finished;
  longint rows_received;
  longint rows_cut;
  int trace_starts_checked;
  int flush_closures_checked;
  longint beats_held;
  longint beats_taken;
  longint ring_bytes_checked;
  int stalls_reads_checked;
  trc_checker trace_checker;
  random_source sequence_random = new(1);
  random_source core_random = new(2);
  random_source atb_random = new(3);
  random_source ring_random = new(4);
  trc_stall_counter stall_model = new();

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, text);
  endfunction

  // CHECKED RECORDS
  // The checker reports counts only, so the indices it has checked are rebuilt after every byte as intervals.
  longint interval_start[$];
  longint interval_end[$];
  longint seen_checked;
  longint protected_index = -1;       // records up to here were closed by an answered flush

  function automatic void poll_checker();
    longint checked;
    longint last;
    longint delta;
    checked = trace_checker.records_checked;
    if (checked == seen_checked)
      return;
    last = trace_checker.last_checked_index;
    delta = checked - seen_checked;
    if (interval_end.size() > 0 && last - delta == interval_end[$])
      interval_end[$] = last;
    else begin
      interval_start.push_back(last - delta + 1);
      interval_end.push_back(last);
    end
    seen_checked = checked;
  endfunction

  function automatic void feed_byte(byte unsigned value);
    trace_checker.add_byte(value);
    poll_checker();
  endfunction

  // CORE MODEL
  typedef enum int {
    CORE_IDLE,
    CORE_RANDOM,
    CORE_MIXED,
    CORE_WAYPOINTS,
    CORE_SPARSE,
    CORE_SHORT,
    CORE_WIDE,
    CORE_QUEUE
  } core_mode_t;

  core_mode_t core_mode = CORE_IDLE;
  logic [511:0] core_queue[$];
  byte unsigned record_expectation[$];
  longint record_count;
  longint core_cycles;
  longint stall_cycles;
  longint records_committing;
  longint stall_streak;
  real stall_times[$];                 // recent core edges and stall_cycles after each
  longint stall_totals[$];
  int stall_run;
  int stall_latency;
  bit core_reset_held;
  bit trace_expected;
  bit trace_forbidden;
  bit resume_on_stall_low;
  bit [47:0] program_base;
  int mixed_kind;
  int mixed_left;
  int mixed_phase;

  // Level estimate
  trc_encoder byte_model;
  bit measuring;
  longint stall_low_buffer_cycles;
  longint rows_start;

  function automatic bit [47:0] make_target(bit first_waypoint);
    int changed;
    int draw;
    bit [47:0] target;
    if (!first_waypoint && core_random.chance(5))
      return program_base;
    draw = core_random.range(0, 99);
    if (draw < 35)
      changed = 1;
    else if (draw < 65)
      changed = 2;
    else if (draw < 80)
      changed = 3;
    else if (draw < 90)
      changed = 4;
    else if (draw < 95)
      changed = 5;
    else
      changed = 6;
    // Keep a record's first target unlikely to repeat, since the checker locates a trace segment by its sync.
    if (first_waypoint && changed < 2)
      changed = 2;
    target = program_base;
    for (int i = 0; i < changed; i++)
      target[8*i +: 8] = 8'(core_random.next());
    if (target[8*(changed-1) +: 8] == program_base[8*(changed-1) +: 8])
      target[8*(changed-1) +: 8] = target[8*(changed-1) +: 8] ^ 8'h5A;
    program_base = target;
    return target;
  endfunction

  // Every byte of the target differs from the last one, so the packet carries the whole address.
  function automatic bit [47:0] far_target();
    bit [47:0] target;
    for (int i = 0; i < 6; i++)
      target[8*i +: 8] = program_base[8*i +: 8] ^ 8'(core_random.range(1, 255));
    program_base = target;
    return target;
  endfunction

  function automatic logic [63:0] make_lane(bit [2:0] class_code, bit first_waypoint);
    logic [63:0] lane;
    lane = {1'b1, class_code, core_random.chance(50) ? 1'b1 : 1'b0, 11'd0, 48'(core_random.next())};
    if (class_code >= 3'd3)
      lane[47:0] = make_target(first_waypoint);
    return lane;
  endfunction

  function automatic bit [2:0] random_class(int conditional_percent, int waypoint_percent, int trap_percent);
    int draw;
    draw = core_random.range(0, 99);
    if (draw < waypoint_percent) begin
      if (core_random.chance(trap_percent))
        return core_random.chance(50) ? 3'd5 : 3'd6;
      case (core_random.range(0, 2))
        0: return 3'd3;
        1: return 3'd4;
        default: return 3'd7;
      endcase
    end
    if (draw < waypoint_percent + conditional_percent)
      return 3'd1;
    return core_random.chance(70) ? 3'd0 : 3'd2;
  endfunction

  function automatic logic [511:0] random_record(int conditional_percent, int waypoint_percent, int trap_percent);
    logic [511:0] bus;
    bit first;
    bit [2:0] class_code;
    int valid_percent;
    bus = '0;
    first = 1;
    case (core_random.range(0, 9))
      0: valid_percent = 0;
      1: valid_percent = 100;
      2, 3: valid_percent = 30;
      default: valid_percent = 65;
    endcase
    for (int lane = 0; lane < 8; lane++) begin
      if (core_random.chance(valid_percent)) begin
        class_code = random_class(conditional_percent, waypoint_percent, trap_percent);
        bus[64*lane +: 64] = make_lane(class_code, first && class_code >= 3'd3);
        if (class_code >= 3'd3)
          first = 0;
      end
    end
    return bus;
  endfunction

  // Commit counts 7, 8, 7, 8 with the fourth record carrying a cycle count and six waypoints.
  function automatic logic [511:0] alternating_record(int phase);
    logic [511:0] bus;
    bus = '0;
    case (phase)
      0, 2: begin
        for (int lane = 0; lane < 7; lane++)
          bus[64*lane +: 64] = make_lane(core_random.chance(40) ? 3'd1 : 3'd0, 0);
      end
      1: begin
        for (int lane = 0; lane < 8; lane++)
          bus[64*lane +: 64] = make_lane(core_random.chance(40) ? 3'd1 : 3'd2, 0);
      end
      default: begin
        bus[63:0] = make_lane(3'd1, 0);
        for (int lane = 1; lane < 7; lane++)
          bus[64*lane +: 64] = make_lane(core_random.chance(50) ? 3'd3 : (core_random.chance(50) ? 3'd4 : 3'd7), lane == 1);
        bus[511:448] = make_lane(3'd1, 0);
      end
    endcase
    return bus;
  endfunction

  function automatic logic [511:0] waypoint_record();
    logic [511:0] bus;
    for (int lane = 0; lane < 8; lane++)
      bus[64*lane +: 64] = make_lane(3'(core_random.range(3, 7)), lane == 0);
    return bus;
  endfunction

  // Seven waypoints that change only the low address byte make seven requests and 14 bytes a record.
  function automatic logic [511:0] short_record();
    logic [511:0] bus;
    bus[63:0] = make_lane(3'd0, 0);
    for (int lane = 1; lane < 8; lane++) begin
      program_base[7:0] = program_base[7:0] ^ 8'(core_random.range(1, 255));
      bus[64*lane +: 64] = {1'b1, core_random.chance(50) ? 3'd3 : 3'd4, 12'd0, program_base};
    end
    return bus;
  endfunction

  // Waypoints of three to eight bytes, most with a whole new address, give more than a row a record.
  function automatic logic [511:0] wide_record();
    logic [511:0] bus;
    for (int lane = 0; lane < 8; lane++) begin
      if (core_random.chance(80))
        bus[64*lane +: 64] = {1'b1, 3'(core_random.range(3, 7)), 12'd0, far_target()};
      else
        bus[64*lane +: 64] = make_lane(3'(core_random.range(3, 7)), lane == 0);
    end
    return bus;
  endfunction

  function automatic logic [511:0] mixed_record();
    logic [511:0] bus;
    if (mixed_left == 0) begin
      mixed_left = 64;
      mixed_phase = 0;
      case (core_random.range(0, 9))
        0, 1, 2: mixed_kind = 1;
        3: mixed_kind = 2;
        default: mixed_kind = 0;
      endcase
    end
    mixed_left--;
    case (mixed_kind)
      1: begin
        bus = alternating_record(mixed_phase);
        mixed_phase = (mixed_phase + 1) % 4;
      end
      2: bus = '0;
      default: bus = random_record(35, 12, 15);
    endcase
    return bus;
  endfunction

  function automatic logic [511:0] next_record(bit allow_valid);
    if (!allow_valid)
      return '0;
    case (core_mode)
      CORE_RANDOM: return random_record(35, 15, 20);
      CORE_MIXED: return mixed_record();
      CORE_WAYPOINTS: return waypoint_record();
      CORE_SPARSE: return core_random.chance(3) ? random_record(30, 30, 20) : '0;
      CORE_SHORT: return short_record();
      CORE_WIDE: return wide_record();
      CORE_QUEUE: return core_queue.size() > 0 ? core_queue.pop_front() : '0;
      default: return '0;
    endcase
  endfunction

  // Reserved bits and every field of an invalid lane carry noise, which the encoder must ignore.
  function automatic logic [511:0] dress_bus(record_t record);
    logic [511:0] bus;
    logic [87:0] reserved;
    reserved = {24'(core_random.next()), core_random.next()};
    bus = bus_from_record(record, reserved);
    for (int lane = 0; lane < 8; lane++)
      if (!bus[64*lane+63])
        bus[64*lane +: 63] = 63'(core_random.next());
    return bus;
  endfunction

  always @(posedge core_clk) begin : core_model
    logic [511:0] bus;
    record_t record;
    bit stalled;
    bit allow_valid;
    real level;

    core_cycles++;
    stalled = retire_stall !== 1'b0;
    if (stalled) begin
      if (stall_run == 0)
        stall_latency = core_random.range(0, 2);
      stall_run++;
      stall_cycles++;
      stall_streak++;
    end else begin
      stall_run = 0;
      stall_streak = 0;
      if (resume_on_stall_low) begin
        resume_on_stall_low = 0;
        trace_expected = 1;
      end
    end
    if (checks_armed && core_reset_held && core_rst_n !== 1'b1 && retire_stall !== 1'b1)
      fail("retire_stall low while core_rst_n is asserted");
    core_reset_held = core_rst_n !== 1'b1;
    stall_model.core_edge($realtime, stalled, core_reset_held);
    stall_times.push_back($realtime);
    stall_totals.push_back(stall_cycles);
    while (stall_times[0] < $realtime - STALL_TIMES_NS) begin
      void'(stall_times.pop_front());
      void'(stall_totals.pop_front());
    end

    if (measuring && stalled) begin
      level = real'(byte_model.bytes_produced) / 32.0 - real'(rows_received - rows_start);
      if (level < STALL_LEVEL)
        stall_low_buffer_cycles++;
    end

    allow_valid = !stalled || stall_run <= stall_latency;
    bus = next_record(allow_valid);
    record = record_from_bus(bus);
    if (commit_count(record) > 0)
      records_committing++;
    retire_data <= dress_bus(record);
    trace_checker.add_record(record);
    record_expectation.push_back(trace_forbidden ? UNTRACED : trace_expected ? TRACED : FREE);
    if (measuring)
      byte_model.encode(record);
    record_count++;
  end

  // Records that only a later flush would have closed are lost by a reset of the core or ATB domain.
  function automatic void release_unprotected();
    for (longint index = record_count - 1; index > protected_index; index--)
      if (record_expectation[index] == TRACED)
        record_expectation[index] = FREE;
  endfunction

  // ATB SINK
  int ready_percent = 100;
  bit ready_hold_low;
  bit flush_request;
  bit flush_active;
  bit flush_core_reset;
  real core_release_time = -1.0e9;
  longint flush_cover_index;
  int flushes_done;
  int flushes_aborted;
  int syncreq_pending;
  int beat_index;
  bit beat_waiting;
  logic [127:0] held_data;
  logic [6:0] held_id;
  logic [6:0] row_id;
  byte unsigned row_bytes [32];
  longint atb_edges;
  longint last_row_edge = -10;
  bit last_row_padded;
  real row_offer_time;
  bit check_row_start;
  bit row_start_due;                   // the row under way is the first after a reset
  bit row_start_traced;                // tracing was enabled when the reset ended
  bit row_start_flush;                 // a flush may reach the core domain ahead of its configuration copy
  bit enable_since_reset;
  real row_start_exempt_until;
  int atb_reset_edges;
  int atb_since_reset;
  bit [6:0] atb_id_expected = 7'h10;
  bit [6:0] atb_id_previous = 7'h10;
  real atb_id_settle;

  // ROW IDS
  // A trace takes the core copy of ATBID when it is enabled, and every row of it leaves under that ID, however long
  // it waits. The ID therefore changes only at the first row of a trace (an alignment, then trace-on), which carries
  // the ID of the next enable in order. A row of padding alone (a flush while tracing is off) carries the copy. An
  // enable is planned when its write of CTRL is served, and when a reset with tracing enabled ends.
  typedef struct {
    bit [6:0] id;
    bit [6:0] other;                   // a later ATBID write that the copy may have brought by the join
    real planned;
    bit may_vanish;                    // a reset or a write of ENABLE = 0 may have removed its first row
  } planned_trace_t;

  planned_trace_t planned_traces[$];
  bit [6:0] trace_id_sent = 7'h10;     // ID of the trace whose rows are leaving
  bit [127:0] atbid_held = 128'h1 << 7'h10;
  int trace_ids_checked;

  function automatic void plan_trace(bit [6:0] id, bit may_vanish);
    planned_traces.push_back('{id: id, other: id, planned: $realtime, may_vanish: may_vanish});
  endfunction

  // A write of CTRL or ATBID as it is served, before the register copy changes.
  function automatic void plan_row_ids(bit [6:0] address, bit [7:0] data);
    int last;
    last = planned_traces.size() - 1;
    if (address == REG_CTRL) begin
      if (data[0] && !register_shadow[1][0])
        plan_trace(register_shadow[2][6:0], 0);
      else if (!data[0] && last >= 0 && $realtime - planned_traces[last].planned < CONFIG_MARGIN_NS)
        planned_traces[last].may_vanish = 1;
    end else if (address == REG_ATBID) begin
      atbid_held[data[6:0]] = 1'b1;
      if (last >= 0 && $realtime - planned_traces[last].planned < CONFIG_MARGIN_NS)
        planned_traces[last].other = data[6:0];
    end
  endfunction

  function automatic void check_row_ids();
    bit aligned;
    bit start;
    bit padding;
    int found;
    aligned = 1;
    for (int i = 0; i < 8; i++)
      if (row_bytes[i] != 8'hFF)
        aligned = 0;
    start = aligned && row_bytes[8] == 8'h01;
    padding = 1;
    for (int i = aligned ? 8 : 0; i < 32; i++)
      if (row_bytes[i] != 8'h00)
        padding = 0;
    if (start) begin
      found = -1;
      for (int i = 0; i < planned_traces.size(); i++) begin
        if (planned_traces[i].id == row_id || planned_traces[i].other == row_id) begin
          found = i;
          break;
        end
        if (!planned_traces[i].may_vanish)
          break;
      end
      if (found < 0 && planned_traces.size() == 0)
        fail($sformatf("a trace began under atb_id 0x%02h with no enable", row_id));
      else if (found < 0)
        fail($sformatf("a trace began under atb_id 0x%02h, expected 0x%02h from its enable", row_id,
                       planned_traces[0].id));
      for (int i = 0; i <= found; i++)
        planned_traces.delete(0);
      trace_id_sent = row_id;
      trace_ids_checked++;
    end else if (padding) begin
      if (row_id !== trace_id_sent && !atbid_held[row_id])
        fail($sformatf("padding row under atb_id 0x%02h, a value that ATBID never held", row_id));
    end else if (row_id !== trace_id_sent)
      fail($sformatf("atb_id 0x%02h inside a trace that began under 0x%02h", row_id, trace_id_sent));
  endfunction

  // The first row after a reset begins with an alignment, then trace-on if tracing is enabled. With tracing
  // disabled the first entry is a flush, so the rest of that row is padding.
  function automatic void check_trace_start();
    bit aligned;
    bit padded;
    string expected;
    aligned = 1;
    padded = 1;
    for (int i = 0; i < 8; i++)
      if (row_bytes[i] != 8'hFF)
        aligned = 0;
    for (int i = 8; i < 32; i++)
      if (row_bytes[i] != 8'h00)
        padded = 0;
    trace_starts_checked++;
    if (row_start_traced)
      expected = "trace-on";
    else
      expected = "padding";
    if (!aligned || (row_bytes[8] == 8'h01 ? !(row_start_traced || enable_since_reset)
                                           : (row_start_traced && !row_start_flush) || !padded))
      fail($sformatf("first row after a reset starts %02h %02h %02h %02h %02h %02h %02h %02h %02h %02h, expected an alignment and %s",
                     row_bytes[0], row_bytes[1], row_bytes[2], row_bytes[3], row_bytes[4], row_bytes[5],
                     row_bytes[6], row_bytes[7], row_bytes[8], row_bytes[9], expected));
  endfunction

  function automatic void take_beat();
    if ($isunknown(atb_data) || $isunknown(atb_id))
      fail("atb_data or atb_id unknown while atb_valid is high");
    if (atb_bytes !== 4'd15)
      fail($sformatf("atb_bytes %0d, expected 15", atb_bytes));
    if (beat_waiting && (atb_data !== held_data || atb_id !== held_id))
      fail("beat changed while waiting for atb_ready");
    if (beat_index == 1 && atb_id !== row_id)
      fail("atb_id changed between the two beats of a row");
    if (beat_index == 0 && !beat_waiting)
      row_offer_time = $realtime;
    if (atb_ready !== 1'b1) begin
      if (beat_waiting)
        beats_held++;
      beat_waiting = 1;
      held_data = atb_data;
      held_id = atb_id;
      return;
    end

    beat_waiting = 0;
    beats_taken++;
    for (int i = 0; i < 16; i++)
      row_bytes[16*beat_index+i] = atb_data[8*i +: 8];
    if (beat_index == 0) begin
      row_id = atb_id;
      if (check_row_start && row_offer_time > row_start_exempt_until) begin
        check_row_start = 0;
        row_start_due = 1;
      end
      beat_index = 1;
    end else begin
      beat_index = 0;
      if (row_start_due) begin
        row_start_due = 0;
        check_trace_start();
      end
      rows_received++;
      check_row_ids();
      last_row_edge = atb_edges;
      last_row_padded = row_bytes[31] == 8'h00;
      // Rows reach the checker whole, so a row cut by an ATB reset after its first beat is left out and the
      // byte stream stays aligned to rows.
      for (int i = 0; i < 32; i++)
        feed_byte(row_bytes[i]);
    end
  endfunction

  function automatic void answer_flush();
    longint required;
    if (!flush_active) begin
      fail("atb_afready without a pending flush");
      return;
    end
    flush_active = 0;
    flushes_done++;
    if (flush_core_reset)
      return;
    if (last_row_edge != atb_edges - 1)
      fail("atb_afready not in the cycle after the second beat of a row");
    else if (!last_row_padded)
      fail("row before atb_afready does not end in padding");
    required = flush_cover_index;
    while (required > protected_index && record_expectation[required] != TRACED)
      required--;
    if (required > protected_index)
      flush_closures_checked++;
    if (required > protected_index && trace_checker.last_closed_index < required)
      fail($sformatf("at atb_afready record %0d is not closed (last closed %0d)", required, trace_checker.last_closed_index));
    if (flush_cover_index > protected_index)
      protected_index = flush_cover_index;
  endfunction

  // The outputs mean nothing before the first reset, when every flop may hold any value.
  bit atb_reset_seen;

  always @(posedge atb_clk) begin : atb_sink
    atb_edges++;
    if (atb_rst_n === 1'b0)
      atb_reset_seen = 1;
    if (!atb_reset_seen) begin
    end else if (atb_rst_n !== 1'b1) begin
      atb_reset_edges++;
      atb_since_reset = 0;
      // Functional flops take the synchronized reset, so the outputs may hold for two edges after assertion.
      if (checks_armed && atb_reset_edges > 2 && atb_valid !== 1'b0)
        fail("atb_valid high during ATB reset");
      if (checks_armed && atb_reset_edges > 2 && atb_afready !== 1'b0)
        fail("atb_afready high during ATB reset");
      if (flush_active || flush_request)
        flushes_aborted++;
      if (beat_index == 1)
        rows_cut++;
      beat_index = 0;
      row_start_due = 0;
      beat_waiting = 0;
      flush_active = 0;
      flush_request = 0;
      atb_afvalid <= 1'b0;
      atb_syncreq <= 1'b0;
      atb_ready <= 1'b1;
    end else begin
      atb_reset_edges = 0;
      atb_since_reset++;
      if (checks_armed && atb_since_reset <= 2 && atb_valid === 1'b1)
        fail("atb_valid high in the first cycles after ATB reset");

      if (atb_valid === 1'b1)
        take_beat();
      else if (checks_armed && atb_valid !== 1'b0)
        fail("atb_valid unknown");
      else if (beat_waiting) begin
        fail("atb_valid fell before the beat was accepted");
        beat_waiting = 0;
      end

      if (atb_afready === 1'b1) begin
        answer_flush();
        atb_afvalid <= 1'b0;
      end else if (checks_armed && atb_afready !== 1'b0)
        fail("atb_afready unknown");
      else if (flush_request && !flush_active) begin
        flush_request = 0;
        flush_active = 1;
        // The ATB side sees a core reset until a few ATB edges after its release, and a flush taken meanwhile
        // has no marked row to wait for, so it is judged like one pending at the reset.
        flush_core_reset = core_rst_n !== 1'b1 || $realtime < core_release_time + 3 * ATB_PERIOD_NS;
        // Until the core domain holds its configuration copy again it traces nothing, so a flush that gets there
        // first is a flush with tracing disabled and fills the first row with padding.
        if (core_rst_n === 1'b1 && retire_stall !== 1'b0 && check_row_start)
          row_start_flush = 1;
        flush_cover_index = record_count - 1 - FLUSH_MARGIN;
        atb_afvalid <= 1'b1;
      end

      if (syncreq_pending > 0) begin
        syncreq_pending--;
        atb_syncreq <= 1'b1;
      end else
        atb_syncreq <= 1'b0;

      if (ready_hold_low)
        atb_ready <= 1'b0;
      else
        atb_ready <= atb_random.chance(ready_percent);
    end
  end

  // RING MASTER
  typedef enum bit [1:0] {
    PLAIN,
    STALLS_LOW,
    STALLS_HIGH
  } ring_read_kind_t;

  typedef struct {
    bit              check;
    bit              valid;
    bit [7:0]        data;
    bit [7:0]        mask;
    ring_read_kind_t kind;
    real             served;
  } ring_expect_t;

  bit [7:0] register_shadow [4];
  bit [8:0] ring_drive[$];
  ring_expect_t ring_expect[$];
  int ring_position;
  bit ring_frame_served;
  bit ring_frame_checked;
  bit [7:0] ring_frame_command;
  int ring_out_position;
  bit [7:0] ring_captured;
  int ring_captured_count;
  int ring_reset_edges;
  int ring_since_reset;
  int ring_resets;
  bit ring_run_dropped;
  int ring_dropped_checked;
  real read_served;                    // ring edge of the last served read and CTRL write
  real control_served;

  function automatic void reset_shadow();
    register_shadow[0] = 8'hC7;
    register_shadow[1] = 8'h00;
    register_shadow[2] = 8'h10;
    register_shadow[3] = 8'h04;
  endfunction

  function automatic void write_shadow(bit [6:0] address, bit [7:0] data);
    plan_row_ids(address, data);
    case (address)
      REG_CTRL: register_shadow[1] = data & 8'h01;
      REG_ATBID: register_shadow[2] = data & 8'h7F;
      REG_SYNC: register_shadow[3] = data & 8'h0F;
      default: ;
    endcase
  endfunction

  // Status registers follow the design, so only their constant bits are compared.
  function automatic ring_expect_t read_expect(bit [6:0] address);
    ring_expect_t expect_value;
    expect_value = '{check: 1, valid: 1, data: 8'h00, mask: 8'hFF, kind: PLAIN, served: $realtime};
    case (address)
      REG_ID, REG_CTRL, REG_ATBID, REG_SYNC: expect_value.data = register_shadow[address[1:0]];
      REG_STATUS: expect_value.mask = 8'hE0;
      REG_LEVEL_LO: expect_value.mask = 8'h00;
      REG_LEVEL_HI: expect_value.mask = 8'hF8;
      REG_STALLS_LO: expect_value.kind = STALLS_LOW;
      REG_STALLS_HI: expect_value.kind = STALLS_HIGH;
      default: ;
    endcase
    return expect_value;
  endfunction

  // STALLS_LO must be the low byte of a count in its window, and STALLS_HI must match the last STALLS_LO read.
  function automatic void check_stalls_read(ring_expect_t due, bit [7:0] value);
    stalls_reads_checked++;
    if (due.kind == STALLS_LOW) begin
      if (!stall_model.low_seen(due.served, value))
        fail($sformatf("STALLS_LO 0x%02h served at %0.3f ns, expected the low byte of a count in %s", value,
                       due.served, stall_model.window_text(due.served)));
    end else if (!stall_model.high_seen(value))
      fail($sformatf("STALLS_HI 0x%02h, expected the byte held by the last STALLS_LO read (%s)", value,
                     stall_model.hold_text()));
  endfunction

  always @(posedge ring_clk) begin : ring_driver
    bit [8:0] word;
    if (ring_drive.size() > 0)
      word = ring_drive.pop_front();
    else
      word = {1'b0, 8'(ring_random.next())};
    ring_in_valid <= word[8];
    ring_in_data <= word[7:0];
  end

  always @(posedge ring_clk) begin : ring_monitor
    ring_expect_t expect_value;
    ring_expect_t due;
    bit skip;

    if (ring_rst_n !== 1'b1) begin
      if (ring_reset_edges == 0) begin
        ring_resets++;
        stall_model.ring_reset_begin();
      end
      ring_reset_edges++;
      ring_since_reset = 0;
      if (checks_armed && ring_reset_edges > 2 && ring_out_valid !== 1'b0)
        fail("ring_out_valid high during ring reset");
      ring_expect.delete();
      ring_position = 0;
      ring_out_position = 0;
      ring_run_dropped = ring_in_valid === 1'b1;
      reset_shadow();
    end else begin
      ring_reset_edges = 0;
      ring_since_reset++;
      if (ring_since_reset == 1)
        stall_model.ring_reset_finish($realtime);
      skip = ring_since_reset <= RING_SKIP;
      if (ring_in_valid !== 1'b1)
        ring_run_dropped = 0;

      // Expected output for this input
      // A run under way at the reset is dropped to its end, or the next node would take its tail for a frame.
      expect_value = '{check: !skip, valid: ring_in_valid, data: ring_in_data, mask: ring_in_valid ? 8'hFF : 8'h00,
                       kind: PLAIN, served: 0.0};
      if (ring_run_dropped) begin
        expect_value = '{check: 1, valid: 0, data: 8'h00, mask: 8'h00, kind: PLAIN, served: 0.0};
        ring_dropped_checked++;
      end else if (ring_in_valid) begin
        if (ring_position == 0) begin
          ring_frame_checked = !skip;
          ring_frame_served = !ring_in_data[7] && ring_in_data[6:0] == 7'd0;
          if (!ring_in_data[7])
            expect_value.data = ring_frame_served ? 8'h80 : {1'b0, ring_in_data[6:0] - 7'd1};
        end else if (ring_position == 1)
          ring_frame_command = ring_in_data;
        else if (ring_position == 2 && ring_frame_served) begin
          if (!ring_frame_checked) begin
            expect_value.check = 0;
            if (ring_frame_command == {1'b0, REG_STALLS_LO})
              stall_model.low_unseen($realtime);
          end else if (ring_frame_command[7]) begin
            write_shadow(ring_frame_command[6:0], ring_in_data);
            if (ring_frame_command[6:0] == REG_CTRL) begin
              stall_model.enable_written($realtime, ring_in_data[0]);
              control_served = $realtime;
            end
          end else begin
            expect_value = read_expect(ring_frame_command[6:0]);
            read_served = $realtime;
          end
        end
        if (!ring_frame_checked)
          expect_value.check = 0;
        ring_position++;
      end else begin
        // A run shorter than a frame may already have had its header changed on the way out.
        if ((ring_position == 1 || ring_position == 2) && ring_expect.size() >= ring_position)
          ring_expect[ring_expect.size() - ring_position].mask = 8'h00;
        ring_position = 0;
      end
      ring_expect.push_back(expect_value);

      // Output due from two cycles ago
      if (ring_expect.size() == 3) begin
        due = ring_expect.pop_front();
        if (due.check && checks_armed) begin
          ring_bytes_checked++;
          if (ring_out_valid !== due.valid) begin
            fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, due.valid));
            if (due.kind == STALLS_LOW)
              stall_model.low_unseen(due.served);
          end else if (due.kind != PLAIN)
            check_stalls_read(due, ring_out_data);
          else if (due.valid && ((ring_out_data ^ due.data) & due.mask) != 8'h00)
            fail($sformatf("ring_out_data 0x%02h, expected 0x%02h under mask 0x%02h", ring_out_data, due.data, due.mask));
        end else if (due.kind == STALLS_LOW)
          stall_model.low_unseen(due.served);
      end

      if (ring_out_valid === 1'b1) begin
        ring_out_position++;
        if (ring_out_position == 3) begin
          ring_captured = ring_out_data;
          ring_captured_count++;
        end
      end else
        ring_out_position = 0;
    end
  end

  task automatic ring_frame(input bit [7:0] header, input bit [7:0] command, input bit [7:0] data, input int length,
                            output bit [7:0] response);
    int captured_before;
    int resets_before;
    int waited;
    captured_before = ring_captured_count;
    resets_before = ring_resets;
    ring_drive.push_back({1'b1, header});
    if (length > 1)
      ring_drive.push_back({1'b1, command});
    if (length > 2)
      ring_drive.push_back({1'b1, data});
    for (int i = 3; i < length; i++)
      ring_drive.push_back({1'b1, 8'(ring_random.next())});
    ring_drive.push_back({1'b0, 8'h00});
    waited = 0;
    while (ring_drive.size() > 0 || (length >= 3 && ring_captured_count == captured_before && waited < 8)) begin
      @(posedge ring_clk);
      if (ring_drive.size() == 0)
        waited++;
    end
    if (length >= 3 && ring_captured_count == captured_before && ring_resets == resets_before)
      fail($sformatf("no ring response to frame %02h %02h %02h", header, command, data));
    response = ring_captured;
    @(posedge ring_clk);
  endtask

  task automatic ring_write(bit [6:0] address, bit [7:0] data);
    bit [7:0] response;
    ring_frame(8'h00, {1'b1, address}, data, 3, response);
  endtask

  task automatic ring_read(bit [6:0] address, output bit [7:0] value);
    ring_frame(8'h00, {1'b0, address}, 8'h00, 3, value);
  endtask

  task automatic read_all_registers();
    bit [7:0] value;
    for (int address = 0; address < 16; address++)
      ring_read(7'(address), value);
  endtask

  // CONFIGURATION
  task automatic enable_trace();
    trace_forbidden = 0;
    enable_since_reset = 1;
    ring_write(REG_CTRL, 8'h01);
    #(CONFIG_MARGIN_NS);
    trace_expected = 1;
  endtask

  task automatic disable_trace();
    trace_expected = 0;
    ring_write(REG_CTRL, 8'h00);
    #(CONFIG_MARGIN_NS);
    trace_forbidden = 1;
  endtask

  task automatic set_atb_id(bit [6:0] value);
    atb_id_previous = atb_id_expected;
    atb_id_expected = value;
    atb_id_settle = 1.0e12;
    ring_write(REG_ATBID, {1'b0, value});
    atb_id_settle = $realtime + CONFIG_MARGIN_NS;
  endtask

  task automatic set_sync_period(bit [3:0] exponent);
    ring_write(REG_SYNC, {4'h0, exponent});
  endtask

  // SEQUENCE HELPERS
  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic atb_wait(int cycles);
    repeat (cycles) @(posedge atb_clk);
  endtask

  task automatic flush(output bit answered);
    int done_before;
    int aborted_before;
    real limit;
    done_before = flushes_done;
    aborted_before = flushes_aborted;
    limit = $realtime + 60000.0;
    flush_request = 1;
    while (flushes_done == done_before && flushes_aborted == aborted_before && $realtime < limit)
      @(posedge atb_clk);
    answered = flushes_done > done_before;
    if (!answered && flushes_aborted == aborted_before)
      fail("flush not answered within 60 us");
  endtask

  task automatic flush_checked();
    bit answered;
    flush(answered);
  endtask

  task automatic sync_request();
    syncreq_pending++;
    atb_wait(2);
  endtask

  task automatic wait_for_row_offer(int limit_cycles);
    int waited;
    waited = 0;
    while (atb_valid !== 1'b1 && waited < limit_cycles) begin
      @(posedge atb_clk);
      waited++;
    end
  endtask

  task automatic wait_for_stall_streak(longint cycles, int limit_cycles);
    int waited;
    waited = 0;
    while (stall_streak < cycles && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (stall_streak < cycles)
      fail($sformatf("core not stalled for %0d cycles within %0d cycles", cycles, limit_cycles));
  endtask

  // RESETS
  // Each selected reset is asserted now and released after its own length.
  task automatic apply_resets(bit core, bit atb, bit ring, real core_ns, real atb_ns, real ring_ns);
    real start;
    real release_core;
    real release_atb;
    real release_ring;
    bit enabled;
    bit [6:0] enabled_id;

    enabled = register_shadow[1][0];
    enabled_id = register_shadow[2][6:0];
    if (core || atb)
      foreach (planned_traces[i])
        planned_traces[i].may_vanish = 1;
    if (core || atb) begin
      release_unprotected();
      trace_expected = 0;
      resume_on_stall_low = 0;
    end
    if (ring) begin
      trace_expected = 0;
      trace_forbidden = 0;
      atb_id_previous = atb_id_expected;
      atb_id_settle = 1.0e12;
    end
    if (core && flush_active)
      flush_core_reset = 1;
    if (core) begin
      row_start_exempt_until = $realtime + 3 * ATB_PERIOD_NS;
      check_row_start = !ring;
      row_start_traced = enabled;
      row_start_flush = 0;
      enable_since_reset = 0;
    end

    // Step off the clock edge that the caller may stand on, so every domain sees the assertion between edges.
    #0.001;
    start = $realtime;
    release_core = core ? start + core_ns : start;
    release_atb = atb ? start + atb_ns : start;
    release_ring = ring ? start + ring_ns : start;
    if (core)
      core_rst_n = 1'b0;
    if (atb)
      atb_rst_n = 1'b0;
    if (ring)
      ring_rst_n = 1'b0;
    #0.02;
    if (core && retire_stall !== 1'b1)
      fail("retire_stall did not rise at once with core_rst_n");

    while (core_rst_n === 1'b0 || atb_rst_n === 1'b0 || ring_rst_n === 1'b0) begin
      #0.01;
      if (core_rst_n === 1'b0 && $realtime >= release_core) begin
        core_rst_n = 1'b1;
        core_release_time = $realtime;
      end
      if (atb_rst_n === 1'b0 && $realtime >= release_atb) begin
        atb_rst_n = 1'b1;
        row_start_exempt_until = $realtime;
        check_row_start = !ring;
        row_start_traced = enabled;
        row_start_flush = 0;
        enable_since_reset = 0;
      end
      if (ring_rst_n === 1'b0 && $realtime >= release_ring)
        ring_rst_n = 1'b1;
    end

    if ((core || atb) && enabled)
      plan_trace(enabled_id, ring);

    if (ring) begin
      atb_id_expected = 7'h10;
      atb_id_settle = $realtime + CONFIG_MARGIN_NS;
      fork
        begin
          #(CONFIG_MARGIN_NS);
          trace_forbidden = 1;
        end
      join_none
    end else if (enabled) begin
      if (atb)
        core_wait(RESTART_MARGIN);
      if (core)
        resume_on_stall_low = 1;
      else
        trace_expected = 1;
    end
  endtask

  task automatic reset_one(bit core, bit atb, bit ring, real length_ns);
    apply_resets(core, atb, ring, length_ns, length_ns, length_ns);
  endtask

  function automatic real random_reset_length();
    case (sequence_random.range(0, 3))
      0: return RESET_MIN_NS;
      1: return RESET_MIN_NS + real'(sequence_random.range(1, 20));
      2: return RESET_MIN_NS + real'(sequence_random.range(20, 400));
      default: return RESET_MIN_NS + real'(sequence_random.range(400, 2000));
    endcase
  endfunction

  // A random fraction of a core cycle moves the reset edge against every clock.
  task automatic phase_jitter();
    #(real'(sequence_random.range(0, 999)) * core_period_ns / 1000.0);
  endtask

  // START AND END
  task automatic start_run();
    bit [7:0] value;
    retire_data = '0;
    atb_ready = 1'b0;
    atb_afvalid = 1'b0;
    atb_syncreq = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_in = '0;
    reset_shadow();
    core_rst_n = 1'b1;
    atb_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.5;
    core_rst_n = 1'b0;
    atb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(60.0 + real'(sequence_random.range(0, 40)));
    ring_rst_n = 1'b1;
    #(real'(sequence_random.range(0, 20)));
    atb_rst_n = 1'b1;
    #(real'(sequence_random.range(0, 20)));
    core_rst_n = 1'b1;
    checks_armed = 1;
    check_row_start = 1;
    #(CONFIG_MARGIN_NS);
    trace_forbidden = 1;
    ring_read(REG_ID, value);
  endtask

  task automatic check_records();
    longint missing;
    longint extra;
    longint required;
    longint first_missing;
    longint first_extra;
    int k;
    bit covered;
    missing = 0;
    extra = 0;
    required = 0;
    first_missing = -1;
    first_extra = -1;
    k = 0;
    for (longint index = 0; index < record_expectation.size(); index++) begin
      while (k < interval_start.size() && interval_end[k] < index)
        k++;
      covered = k < interval_start.size() && interval_start[k] <= index;
      if (record_expectation[index] == TRACED) begin
        required++;
        if (!covered) begin
          missing++;
          if (first_missing < 0)
            first_missing = index;
        end
      end else if (record_expectation[index] == UNTRACED && covered) begin
        extra++;
        if (first_extra < 0)
          first_extra = index;
      end
    end
    $display("records presented %0d, required in the trace %0d, checked %0d in %0d segments",
             record_count, required, trace_checker.records_checked, interval_start.size());
    if (missing > 0)
      fail($sformatf("%0d records missing from the trace, the first is record %0d", missing, first_missing));
    if (extra > 0)
      fail($sformatf("%0d records traced while tracing was off, the first is record %0d", extra, first_extra));
  endtask

  task automatic finish_run();
    bit answered;
    if (run_finished)
      return;
    flush(answered);
    trace_expected = 0;
    trace_forbidden = 0;
    for (longint index = flush_cover_index + 1; index < record_count; index++)
      if (index >= 0 && record_expectation[index] == TRACED)
        record_expectation[index] = FREE;
    atb_wait(8);
  endtask

  function automatic void report();
    if (run_finished)
      return;
    run_finished = 1;
    if (trace_checker.errors != 0) begin
      fail($sformatf("checker found %0d errors", trace_checker.errors));
      foreach (trace_checker.first_errors[i])
        $display("BENCH FAIL %s checker: %s", test_name, trace_checker.first_errors[i]);
    end
    $display("checker: %s", trace_checker.summary());
    $display("rows %0d, rows cut by an ATB reset %0d, core cycles %0d, stall cycles %0d, flushes %0d", rows_received,
             rows_cut, core_cycles, stall_cycles, flushes_done);
    $display("checked: %0d trace starts, %0d flush closures, %0d held beats, %0d ring cycles, %0d STALLS reads",
             trace_starts_checked, flush_closures_checked, beats_held, ring_bytes_checked, stalls_reads_checked);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endfunction

  // DECODE FROM OFFSETS
  task automatic decode_offsets(int count);
    int errors;
    longint records;
    int offset;
    longint total;
    total = trace_checker.bytes_seen;
    if (total < 4000) begin
      fail($sformatf("only %0d trace bytes to decode from offsets", total));
      return;
    end
    for (int i = 0; i < count; i++) begin
      offset = sequence_random.range(0, int'(total) - 1200);
      trace_checker.decode_from_offset(offset, errors, records);
      if (errors != 0)
        fail($sformatf("decode from byte %0d found %0d errors", offset, errors));
      else if (records == 0)
        fail($sformatf("decode from byte %0d checked no record", offset));
    end
  endtask

  // RUNS
  task automatic run_workload();
    real rate;
    longint window;
    set_sync_period(4'd4);
    enable_trace();
    core_mode = CORE_MIXED;
    ready_percent = 97;
    core_wait(200);
    byte_model = new();
    byte_model.dry = 1;
    byte_model.set_sync_period(4);
    byte_model.enable();
    rows_start = rows_received;
    measuring = 1;
    core_wait(24000);
    measuring = 0;
    finish_flush_only();
    window = trace_checker.last_checked_index - trace_checker.first_checked_index + 1;
    rate = window > 0 ? real'(trace_checker.records_checked) / real'(window) : 0.0;
    $display("FIGURE records_per_cycle %0.4f", rate);
    $display("FIGURE stall_low_buffer_cycles %0d", stall_low_buffer_cycles);
    $display("trace bytes %0d over %0d core cycles", trace_checker.bytes_seen, core_cycles);
    if (rows_received <= 2 * BUFFER_ROWS)
      fail($sformatf("%0d rows sent, the buffer did not wrap twice", rows_received));
    if (stall_low_buffer_cycles != 0)
      fail($sformatf("%0d stall cycles with the trace buffer below STALL_LEVEL", stall_low_buffer_cycles));
    if (rate != 1.0)
      fail($sformatf("records per cycle %0.4f, expected 1.0", rate));
    decode_offsets(6);
  endtask

  // Ends the traffic with a flush, so the records before it are closed and no later record is required.
  task automatic finish_flush_only();
    bit answered;
    flush(answered);
    for (longint index = flush_cover_index + 1; index < record_count; index++)
      if (index >= 0 && record_expectation[index] == TRACED)
        record_expectation[index] = FREE;
    trace_expected = 0;
  endtask

  task automatic run_waypoints();
    longint stalls_before;
    longint beats_before;
    longint records_before;
    real rate;
    enable_trace();

    // Seven requests a record
    core_mode = CORE_SHORT;
    ready_percent = 100;
    core_wait(300);
    records_before = records_committing;
    core_wait(2000);
    rate = real'(records_committing - records_before) / 2000.0;
    $display("seven requests a record: %0.3f records a cycle", rate);
    if (rate < SHORT_RATE_MIN)
      fail($sformatf("%0.3f records a cycle with seven requests each, expected at least %0.2f", rate, SHORT_RATE_MIN));

    // Drain during full-rate writes
    core_mode = CORE_IDLE;
    core_wait(800);
    core_mode = CORE_WIDE;
    core_wait(100);
    ready_hold_low = 1;
    core_wait(200);
    ready_hold_low = 0;
    atb_wait(8);
    beats_before = beats_taken;
    atb_wait(400);
    rate = real'(beats_taken - beats_before) / 400.0;
    $display("drain with rows written every cycle: %0.3f beats a cycle", rate);
    if (rate < DRAIN_RATE_MIN)
      fail($sformatf("ATB drained %0.3f beats a cycle from a buffer holding rows, expected 1", rate));

    // Eight waypoints a record
    core_mode = CORE_WAYPOINTS;
    ready_percent = 90;
    stalls_before = stall_cycles;
    core_wait(3000);
    ready_hold_low = 1;
    core_wait(600);
    ready_hold_low = 0;
    ready_percent = 100;
    core_wait(1500);
    core_mode = CORE_RANDOM;
    core_wait(300);
    if (stall_cycles == stalls_before)
      fail("eight waypoints a cycle never stalled the core");
  endtask

  task automatic run_full();
    bit [7:0] low;
    bit [7:0] high;
    bit [7:0] status;
    int level;
    bit answered;
    enable_trace();
    core_mode = CORE_RANDOM;
    ready_percent = 100;
    core_wait(500);
    ready_hold_low = 1;
    wait_for_stall_streak(1000, 40000);
    flush_request = 1;
    sync_request();
    wait_for_stall_streak(2500, 20000);
    sync_request();
    ring_read(REG_LEVEL_LO, low);
    ring_read(REG_LEVEL_HI, high);
    ring_read(REG_STATUS, status);
    level = {high[2:0], low};
    $display("full buffer: level %0d rows, status 0x%02h", level, status);
    if (level < STALL_LEVEL || level > BUFFER_ROWS)
      fail($sformatf("LEVEL reads %0d rows with the core stalled, expected %0d to %0d", level, STALL_LEVEL, BUFFER_ROWS));
    if (status[1] !== 1'b1)
      fail("STATUS.STALLED clear with the core stalled");
    if (status[4] !== 1'b1)
      fail("STATUS.FLUSH_PENDING clear with a flush waiting");
    wait_for_stall_streak(6000, 20000);
    sync_request();

    // Drain with a ragged atb_ready
    ready_hold_low = 0;
    ready_percent = 50;
    for (int i = 0; i < 20; i++) begin
      atb_wait(sequence_random.range(20, 200));
      ready_hold_low = 1;
      atb_wait(sequence_random.range(1, 40));
      ready_hold_low = 0;
    end
    while (flush_active || flush_request)
      atb_wait(1);
    ready_percent = 80;
    core_wait(2000);
    if (rows_received < STALL_LEVEL)
      fail($sformatf("only %0d rows drained after the buffer was full", rows_received));
    flush(answered);
  endtask

  task automatic run_flush();
    bit answered;
    bit [7:0] status;

    // Disabled, nothing to pad
    core_mode = CORE_RANDOM;
    ready_percent = 100;
    core_wait(200);
    flush(answered);
    flush(answered);

    // Light traffic
    enable_trace();
    for (int i = 0; i < 6; i++) begin
      core_wait(sequence_random.range(1, 300));
      flush(answered);
    end

    // Back to back under random ready
    ready_percent = 60;
    for (int i = 0; i < 6; i++)
      flush(answered);

    // Idle core, one padded row each
    core_mode = CORE_IDLE;
    core_wait(100);
    for (int i = 0; i < 4; i++)
      flush(answered);
    core_mode = CORE_RANDOM;

    // Full buffer
    ready_hold_low = 1;
    wait_for_stall_streak(200, 40000);
    flush_request = 1;
    core_wait(500);
    ready_hold_low = 0;
    ready_percent = 100;
    while (flush_active || flush_request)
      atb_wait(1);
    core_wait(500);
    flush(answered);

    // Flush pending across a core reset
    for (int i = 0; i < 4; i++) begin
      core_wait(400);
      ready_hold_low = i[0];
      wait_for_row_offer(4000);
      flush_request = 1;
      atb_wait(sequence_random.range(1, 30));
      phase_jitter();
      reset_one(1, 0, 0, random_reset_length());
      atb_wait(sequence_random.range(0, 50));
      ready_hold_low = 0;
      atb_wait(200);
      if (flush_active || flush_request)
        fail("flush still pending 200 ATB cycles after a core reset with atb_ready high");
      while (flush_active || flush_request)
        atb_wait(1);
      core_wait(300);
      flush(answered);
    end

    // Flush pending across an ATB reset, then a flush in the first cycle after it
    core_wait(300);
    ready_hold_low = 1;
    flush_request = 1;
    atb_wait(20);
    reset_one(0, 1, 0, RESET_MIN_NS);
    ready_hold_low = 0;
    flush_request = 1;
    while (flush_active || flush_request)
      atb_wait(1);
    core_wait(400);
    flush(answered);

    // Disable meets an ATB flush
    core_wait(300);
    fork
      disable_trace();
      begin
        ring_wait(sequence_random.range(0, 3));
        flush(answered);
      end
    join
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.ENABLED still set after disable");
    core_wait(300);
    flush(answered);
    enable_trace();
    core_wait(500);
  endtask

  task automatic ring_wait(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  task automatic check_register(bit [6:0] address, bit [7:0] expected);
    bit [7:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%02h, expected 0x%02h", address, value, expected));
  endtask

  task automatic run_ring();
    bit [7:0] response;
    bit [7:0] value;
    bit answered;

    // Reset values and read-only registers
    check_register(REG_ID, 8'hC7);
    check_register(REG_CTRL, 8'h00);
    check_register(REG_ATBID, 8'h10);
    check_register(REG_SYNC, 8'h04);
    ring_read(REG_STATUS, value);
    if (value[3:2] !== 2'b11)
      fail($sformatf("STATUS 0x%02h after reset, both configuration copies expected", value));
    ring_write(REG_ID, 8'h00);
    ring_write(REG_STATUS, 8'hFF);
    ring_write(7'h05, 8'hFF);
    for (int address = 0; address < 128; address += sequence_random.range(1, 9))
      ring_read(7'(address), value);
    check_register(REG_ID, 8'hC7);

    // Read and write every field
    for (int i = 0; i < 6; i++) begin
      ring_write(REG_CTRL, {7'(ring_random.next()), 1'b0});
      ring_write(REG_SYNC, 8'(ring_random.next()));
      ring_write(REG_ATBID, 8'(ring_random.next()));
      read_all_registers();
    end
    ring_write(REG_CTRL, 8'h00);
    ring_write(REG_SYNC, 8'h04);
    set_atb_id(7'h21);

    // Frames for other nodes
    ring_frame(8'h01, {1'b1, REG_ATBID}, 8'h55, 3, response);
    ring_frame(8'h05, {1'b0, REG_ID}, 8'h99, 3, response);
    ring_frame(8'h80, {1'b1, REG_ATBID}, 8'h55, 3, response);
    ring_frame(8'h80, {1'b0, REG_ID}, 8'h33, 3, response);
    if (response !== 8'h33)
      fail("served frame changed on its way through");
    ring_frame(8'h00, {1'b0, REG_ID}, 8'h00, 5, response);
    ring_frame(8'h00, {1'b1, REG_ATBID}, 8'h55, 2, response);
    ring_frame(8'h00, {1'b1, REG_ATBID}, 8'h55, 1, response);
    check_register(REG_ATBID, 8'h21);

    // Identifier changes under traffic
    enable_trace();
    core_mode = CORE_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 4; i++) begin
      core_wait(sequence_random.range(100, 600));
      ready_hold_low = i[0];
      set_atb_id(7'(sequence_random.range(1, 127)));
      core_wait(200);
      ready_hold_low = 0;
    end
    core_wait(400);
    flush(answered);

    // Each reset alone after odd and even numbers of writes
    for (int domain = 0; domain < 3; domain++) begin
      for (int writes = 1; writes <= 2; writes++) begin
        if (!register_shadow[1][0])
          enable_trace();
        for (int i = 0; i < writes; i++)
          set_atb_id(7'(sequence_random.range(1, 127)));
        core_wait(sequence_random.range(100, 400));
        reset_one(domain == 0, domain == 1, domain == 2, random_reset_length());
        #(CONFIG_MARGIN_NS);
        read_all_registers();
        ring_read(REG_STATUS, value);
        if (domain == 2 && value[0] !== 1'b0)
          fail("STATUS.ENABLED set after a ring reset");
        if (domain != 2 && value[0] !== 1'b1)
          fail($sformatf("STATUS.ENABLED clear after the reset of domain %0d", domain));
        if (value[3:2] !== 2'b11)
          fail($sformatf("STATUS 0x%02h after a reset, both configuration copies expected", value));
        if (!register_shadow[1][0])
          enable_trace();
        core_wait(600);
        flush(answered);
      end
    end

    // Ring reset alone while tracing
    set_atb_id(7'h3C);
    set_sync_period(4'd0);
    core_wait(500);
    reset_one(0, 0, 1, RESET_MIN_NS);
    #(CONFIG_MARGIN_NS);
    check_register(REG_CTRL, 8'h00);
    check_register(REG_ATBID, 8'h10);
    check_register(REG_SYNC, 8'h04);
    core_wait(800);
    flush(answered);
    enable_trace();
    core_wait(800);
  endtask

  task automatic run_core_reset();
    bit answered;
    enable_trace();
    core_mode = CORE_RANDOM;
    ready_percent = 80;
    for (int phase = 0; phase < 10; phase++) begin
      core_wait(sequence_random.range(200, 600));
      ready_hold_low = phase < 8;
      wait_for_row_offer(4000);
      atb_wait(phase % 8);
      phase_jitter();
      reset_one(1, 0, 0, phase < 2 ? RESET_MIN_NS : random_reset_length());
      atb_wait(sequence_random.range(5, 30));
      ready_hold_low = 0;
      core_wait(400);
      flush(answered);
    end

    // Idle core, then a disabled block
    // Each reset follows a padded row, so packer state left from the padding would show in the first row.
    core_mode = CORE_IDLE;
    core_wait(200);
    flush(answered);
    reset_one(1, 0, 0, RESET_MIN_NS);
    core_mode = CORE_RANDOM;
    core_wait(400);
    flush(answered);
    disable_trace();
    flush(answered);
    reset_one(1, 0, 0, random_reset_length());
    core_wait(400);
    flush(answered);
    enable_trace();
    core_wait(600);
  endtask

  task automatic run_atb_reset();
    bit answered;
    enable_trace();
    core_mode = CORE_RANDOM;
    ready_percent = 80;
    for (int phase = 0; phase < 10; phase++) begin
      core_wait(sequence_random.range(200, 600));
      ready_hold_low = phase < 8;
      wait_for_row_offer(4000);
      atb_wait(phase % 8);
      phase_jitter();
      if (phase == 9)
        flush_request = 1;
      reset_one(0, 1, 0, phase < 2 ? RESET_MIN_NS : random_reset_length());
      ready_hold_low = 0;
      if (phase == 5)
        flush_request = 1;
      core_wait(400);
      flush(answered);
    end

    // Identifier and sync settings survive
    set_atb_id(7'h5A);
    set_sync_period(4'd1);
    core_wait(300);
    reset_one(0, 1, 0, RESET_MIN_NS);
    core_wait(500);
    flush(answered);

    // Idle core, then a disabled block
    // Each reset follows a padded row, so packer state left from the padding would show in the first row.
    core_mode = CORE_IDLE;
    core_wait(200);
    flush(answered);
    reset_one(0, 1, 0, RESET_MIN_NS);
    core_mode = CORE_RANDOM;
    core_wait(400);
    flush(answered);
    disable_trace();
    flush(answered);
    reset_one(0, 1, 0, RESET_MIN_NS);
    core_wait(200);
    flush(answered);
    enable_trace();
    core_wait(600);
  endtask

  task automatic run_ring_reset();
    bit [7:0] response;
    bit answered;
    for (int phase = 0; phase < 8; phase++) begin
      set_atb_id(7'(sequence_random.range(1, 127)));
      enable_trace();
      core_mode = CORE_RANDOM;
      ready_percent = 90;
      core_wait(sequence_random.range(200, 500));

      // Reset at each cycle of a frame, or with a configuration copy in flight
      fork
        begin
          bit [7:0] discard;
          if (phase < 5)
            ring_frame(8'h00, {1'b1, REG_SYNC}, 8'h02, 3, discard);
        end
        begin
          ring_wait(phase < 5 ? phase : 0);
          if (phase >= 5)
            ring_write(REG_CTRL, 8'h01);
          phase_jitter();
          ring_drive.delete();
          reset_one(0, 0, 1, phase[0] ? RESET_MIN_NS : random_reset_length());
        end
      join

      // Frame in the first cycle after the reset
      #(CONFIG_MARGIN_NS);
      check_register(REG_CTRL, 8'h00);
      check_register(REG_ATBID, 8'h10);
      check_register(REG_SYNC, 8'h04);
      core_wait(300);
      flush(answered);
    end

    // Access right behind the release
    ring_wait(1);
    ring_drive.delete();
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(posedge ring_clk);
    ring_drive.push_back({1'b1, 8'h00});
    ring_drive.push_back({1'b1, 1'b0, REG_ID});
    ring_drive.push_back({1'b1, 8'h00});
    ring_drive.push_back({1'b0, 8'h00});
    #0.2;
    ring_rst_n = 1'b1;
    ring_wait(12);
    check_register(REG_ID, 8'hC7);

    // Run across the release
    // Its bytes are served headers (0x80), which every node passes on unchanged.
    ring_wait(1);
    ring_drive.delete();
    ring_rst_n = 1'b0;
    #(RESET_MIN_NS);
    @(posedge ring_clk);
    repeat (12)
      ring_drive.push_back({1'b1, 8'h80});
    ring_drive.push_back({1'b0, 8'h00});
    ring_wait(4);
    #0.2;
    ring_rst_n = 1'b1;
    ring_wait(12);
    if (ring_dropped_checked < 8)
      fail($sformatf("only %0d bytes of the run across the release were checked", ring_dropped_checked));
    check_register(REG_ID, 8'hC7);
    enable_trace();
    core_wait(600);
  endtask

  task automatic run_resets();
    bit answered;
    bit core;
    bit atb;
    bit ring;
    enable_trace();
    core_mode = CORE_RANDOM;
    for (int i = 0; i < 14; i++) begin
      ready_percent = sequence_random.range(20, 100);
      core_wait(sequence_random.range(50, 800));
      if (sequence_random.chance(30))
        flush_request = 1;
      if (sequence_random.chance(30))
        syncreq_pending++;
      if (i < 4) begin
        core = 1;
        atb = 1;
        ring = 1;
      end else begin
        core = sequence_random.chance(50);
        atb = sequence_random.chance(50);
        ring = sequence_random.chance(50);
        if (!core && !atb && !ring)
          atb = 1;
      end
      phase_jitter();
      if (i == 0)
        apply_resets(1, 1, 1, RESET_MIN_NS, RESET_MIN_NS, RESET_MIN_NS);
      else
        apply_resets(core, atb, ring, random_reset_length(), random_reset_length(), random_reset_length());
      ready_percent = 100;
      #(CONFIG_MARGIN_NS);
      read_all_registers();
      if (!register_shadow[1][0])
        enable_trace();
      core_wait(sequence_random.range(300, 800));
      flush(answered);
    end
  endtask

  // A flush is requested offset_ns from the release of a core reset of the minimum length, and the release lies
  // lead_ns ahead of an atb_clk edge. The sink raises atb_afvalid at the first atb_clk edge after the request.
  task automatic release_step(real lead_ns, real offset_ns, output bit answered);
    int done_before;
    int waited;
    bit [7:0] status;

    @(posedge atb_clk);
    #(ATB_PERIOD_NS - lead_ns);
    done_before = flushes_done;
    fork
      reset_one(1, 0, 0, RESET_MIN_NS);
      begin
        #(RESET_MIN_NS + offset_ns);
        flush_request = 1;
        waited = 0;
        while (flushes_done == done_before && waited < RELEASE_ANSWER_CYCLES) begin
          @(posedge atb_clk);
          waited++;
        end
      end
    join
    answered = flushes_done > done_before;
    if (!answered)
      fail($sformatf("flush requested at %0.1f ns from the release of core_rst_n (lead %0.2f ns) not answered in %0d cycles",
                     offset_ns, lead_ns, RELEASE_ANSWER_CYCLES));

    // Pending flag
    #(STATUS_MARGIN_NS);
    ring_read(REG_STATUS, status);
    if (status[4] !== 1'b0)
      fail($sformatf("STATUS.FLUSH_PENDING still set after a flush requested at %0.1f ns from the release of core_rst_n",
                     offset_ns));

    // An ATB reset ends a lost flush, so the scan can go on.
    if (!answered) begin
      reset_one(0, 1, 0, RESET_MIN_NS);
      return;
    end

    // Next flush
    flush(answered);
  endtask

  task automatic run_flush_release();
    real leads[2];
    real offset;
    bit answered;
    int steps;
    int lost;

    leads = '{0.05, 1.2};
    enable_trace();
    core_mode = CORE_RANDOM;
    ready_percent = 100;
    core_wait(300);
    flush(answered);

    // The ATB side sees the release at its second atb_clk edge, 1.3 or 2.45 ns after it. The core side of the request
    // crossing leaves the reset at its third core_clk edge (1.38 to 2.07 ns), so it is still held at the early edge
    // and free at the late one.
    foreach (leads[i]) begin
      for (int step = 0; step <= 100; step++) begin
        offset = -3.5 + 0.1 * real'(step);
        release_step(leads[i], offset, answered);
        steps++;
        if (!answered)
          lost++;
      end
    end
    $display("release scan: %0d request times, %0d lost", steps, lost);

    core_wait(600);
  endtask

  // Directed records
  function automatic logic [63:0] lane_of(bit [2:0] class_code, bit taken);
    logic [63:0] lane;
    lane = make_lane(class_code, 1);
    lane[59] = taken;
    return lane;
  endfunction

  task automatic queue_records_and_wait();
    while (core_queue.size() > 0)
      @(posedge core_clk);
    core_wait(8);
  endtask

  task automatic run_directed();
    logic [511:0] bus;
    bit answered;
    longint syncs_before;
    longint bytes_before;
    longint syncs;
    longint bytes;

    set_sync_period(4'd15);
    enable_trace();
    core_mode = CORE_QUEUE;
    core_wait(50);

    // Atom buffer filled at every lane ahead of a waypoint
    for (int lane = 0; lane < 7; lane++) begin
      for (int variant = 0; variant < 3; variant++) begin
        core_queue.push_back({448'd0, lane_of(3'd3, 0)});
        for (int j = 0; j < (variant == 1 ? 7 : 7 - lane); j++)
          core_queue.push_back({448'd0, lane_of(3'd1, core_random.chance(50))});
        bus = '0;
        for (int i = 0; i <= lane; i++)
          bus[64*i +: 64] = variant == 1 && i < lane ? lane_of(3'd0, 0) : lane_of(3'd1, core_random.chance(50));
        if (variant == 2 && lane + 2 <= 7) begin
          bus[64*(lane+1) +: 64] = lane_of(3'd1, 1);
          bus[64*(lane+2) +: 64] = lane_of(3'(core_random.range(3, 7)), 0);
        end else
          bus[64*(lane+1) +: 64] = lane_of(3'(core_random.range(3, 7)), 0);
        for (int i = lane + 2 + (variant == 2 ? 1 : 0); i < 8; i++)
          if (core_random.chance(60))
            bus[64*i +: 64] = lane_of(core_random.chance(50) ? 3'd1 : 3'(core_random.range(3, 7)), 0);
        core_queue.push_back(bus);
      end
    end
    queue_records_and_wait();

    // Traps at every lane, covered and outside runs of equal counts
    for (int lane = 0; lane < 8; lane++) begin
      for (int trap = 5; trap <= 6; trap++) begin
        for (int i = 0; i < 3; i++) begin
          bus = '0;
          for (int j = 0; j < 8; j++)
            bus[64*j +: 64] = lane_of(core_random.chance(50) ? 3'd1 : 3'd0, core_random.chance(50));
          core_queue.push_back(bus);
        end
        bus[64*lane +: 64] = lane_of(3'(trap), 0);
        core_queue.push_back(bus);
        bus[64*lane +: 64] = lane_of(3'd0, 0);
        bus[64*((lane+3)%8) +: 64] = lane_of(3'(trap), 0);
        core_queue.push_back(bus);
        core_queue.push_back(bus);
        bus = '0;
        bus[64*lane +: 64] = lane_of(3'(trap), 0);
        core_queue.push_back(bus);
        core_queue.push_back('0);
      end
    end
    queue_records_and_wait();
    flush(answered);

    // Sync requests with no periodic sync
    core_mode = CORE_RANDOM;
    core_wait(200);
    flush(answered);
    syncs_before = trace_checker.sync_packets;
    for (int i = 0; i < 8; i++) begin
      sync_request();
      core_wait(400);
    end
    flush(answered);
    syncs = trace_checker.sync_packets - syncs_before;
    if (syncs != 8)
      fail($sformatf("%0d sync packets for 8 separate sync requests", syncs));

    // Periodic sync every 256 bytes
    set_sync_period(4'd0);
    core_wait(200);
    flush(answered);
    syncs_before = trace_checker.sync_packets;
    bytes_before = trace_checker.bytes_seen;
    core_wait(3000);
    flush(answered);
    syncs = trace_checker.sync_packets - syncs_before;
    bytes = trace_checker.bytes_seen - bytes_before;
    $display("periodic sync: %0d syncs in %0d bytes", syncs, bytes);
    if (syncs * 256 > bytes + 256 || syncs * 400 + 800 < bytes)
      fail($sformatf("%0d sync packets in %0d bytes with a period of 256 bytes", syncs, bytes));

    // Both together
    for (int i = 0; i < 20; i++) begin
      sync_request();
      core_wait(sequence_random.range(1, 60));
    end
    flush(answered);

    // Single rows read right after their write
    core_mode = CORE_SPARSE;
    ready_percent = 100;
    core_wait(4000);
    core_mode = CORE_IDLE;
    for (int i = 0; i < 8; i++) begin
      core_wait(sequence_random.range(0, 40));
      flush(answered);
    end
    core_mode = CORE_RANDOM;
    core_wait(1000);
    flush(answered);
    decode_offsets(30);
  endtask

  // STALL COUNTER
  function automatic longint stall_cycles_at(real at);
    for (int i = stall_times.size() - 1; i >= 0; i--)
      if (stall_times[i] <= at)
        return stall_totals[i];
    fail($sformatf("no stall count kept for %0.3f ns", at));
    return 0;
  endfunction

  task automatic read_stalls(output int value);
    bit [7:0] low;
    bit [7:0] high;
    ring_read(REG_STALLS_LO, low);
    ring_read(REG_STALLS_HI, high);
    value = {high, low};
  endtask

  task automatic check_stalls(longint low_bound, longint high_bound, string what, output int value);
    read_stalls(value);
    if (value < low_bound || value > high_bound) begin
      if (low_bound == high_bound)
        fail($sformatf("STALLS reads %0d %s, expected %0d", value, what, low_bound));
      else
        fail($sformatf("STALLS reads %0d %s, expected %0d to %0d", value, what, low_bound, high_bound));
    end
  endtask

  // While the count is stall_cycles - start, a read pair must give a count from the window of its STALLS_LO read.
  function automatic void check_pair(real served, longint start, bit [7:0] low, bit [7:0] high, string what);
    longint low_bound;
    longint high_bound;
    low_bound = stall_cycles_at(served - STALLS_AGE_MAX_NS - core_period_ns) - start;
    high_bound = stall_cycles_at(served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS) - start;
    if ({high, low} < low_bound || {high, low} > high_bound)
      fail($sformatf("STALLS pair %02h%02h %s, expected a count from %0d to %0d", high, low, what, low_bound,
                     high_bound));
  endfunction

  task automatic stall_fill(longint cycles);
    core_mode = CORE_WIDE;
    ready_hold_low = 1;
    wait_for_stall_streak(cycles, 40000);
  endtask

  task automatic stall_drain();
    int waited;
    core_mode = CORE_IDLE;
    ready_hold_low = 0;
    ready_percent = 100;
    waited = 0;
    while (retire_stall !== 1'b0 && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (retire_stall !== 1'b0)
      fail("retire_stall still high 20000 cycles after the drain began");
    #(STALLS_AGE_MAX_NS);
  endtask

  task automatic run_stalls();
    int value;
    int first;
    int second;
    bit [7:0] low;
    bit [7:0] other_low;
    bit [7:0] high;
    bit [7:0] held;
    bit [7:0] response;
    bit [255:0] highs;
    longint start;
    longint count;
    longint low_bound;
    longint high_bound;
    longint streak_start;
    real served;
    real rise;
    real fall;
    real edge_time;
    int moved;
    int captured;
    longint first_record;
    bit answered;

    // Reset values, writes ignored
    check_register(REG_STALLS_LO, 8'h00);
    check_register(REG_STALLS_HI, 8'h00);
    ring_write(REG_STALLS_LO, 8'h5A);
    ring_write(REG_STALLS_HI, 8'hA5);
    check_register(REG_STALLS_HI, 8'h00);
    check_register(REG_STALLS_LO, 8'h00);

    // Count from a stopped drain
    ready_percent = 100;
    enable_trace();
    start = stall_cycles;
    stall_fill(600);

    // Pairs while the count moves, every third with 200 ns between its frames
    moved = 0;
    for (int i = 0; i < 12; i++) begin
      ring_read(REG_STALLS_LO, low);
      served = read_served;
      if (i % 3 == 2)
        #(200.0);
      ring_read(REG_STALLS_HI, high);
      check_pair(served, start, low, high, "read while counting");
      if (8'((stall_cycles_at(read_served - STALLS_AGE_MAX_NS - core_period_ns) - start) >> 8) != high)
        moved++;
      ring_wait(sequence_random.range(0, 12));
    end
    if (moved == 0)
      fail("no STALLS_HI read came after the count had left the byte of its STALLS_LO read");

    // STALLS_HI alone
    ring_read(REG_STALLS_LO, low);
    ring_read(REG_STALLS_HI, held);
    for (int i = 0; i < 3; i++) begin
      #(200.0);
      ring_read(i == 1 ? REG_STATUS : REG_LEVEL_LO, response);
      ring_read(REG_STALLS_HI, high);
      if (high !== held)
        fail($sformatf("STALLS_HI 0x%02h without a STALLS_LO read, expected 0x%02h as held", high, held));
    end

    // Two STALLS_LO reads, then STALLS_HI
    ring_read(REG_STALLS_LO, other_low);
    #(250.0);
    ring_read(REG_STALLS_LO, low);
    served = read_served;
    ring_read(REG_STALLS_HI, high);
    check_pair(served, start, low, high, "after two STALLS_LO reads");

    // Writes leave the holding register alone
    ring_read(REG_STALLS_LO, low);
    ring_read(REG_STALLS_HI, held);
    #(250.0);
    ring_write(REG_STALLS_LO, 8'h5A);
    ring_write(REG_STALLS_HI, ~held);
    ring_read(REG_STALLS_HI, high);
    if (high !== held)
      fail($sformatf("STALLS_HI 0x%02h after writes to 0x0B and 0x0C, expected 0x%02h as held", high, held));

    // Short runs and passing frames leave it alone too
    ring_read(REG_STALLS_LO, low);
    ring_read(REG_STALLS_HI, held);
    #(250.0);
    ring_frame(8'h00, {1'b0, REG_STALLS_LO}, 8'h00, 1, response);
    ring_frame(8'h00, {1'b0, REG_STALLS_LO}, 8'h00, 2, response);
    ring_frame(8'h02, {1'b0, REG_STALLS_LO}, 8'h00, 3, response);
    ring_frame(8'h80, {1'b0, REG_STALLS_LO}, 8'h00, 3, response);
    ring_read(REG_ID, response);
    ring_read(REG_STALLS_HI, high);
    if (high !== held)
      fail($sformatf("STALLS_HI 0x%02h after short runs and passing frames, expected 0x%02h as held", high, held));

    // Exact count once the drain ends the stall
    stall_drain();
    count = stall_cycles - start;
    $display("stall counter: %0d stall cycles counted", count);
    if (count < 600 || count > 16'hFFFF)
      fail($sformatf("%0d stall cycles in the counting step, expected 600 to 65535", count));
    check_stalls(count, count, "after a stall that the drain ended", value);

    // Saturation
    start = stall_cycles - count;
    stall_fill(600);
    while (stall_cycles - start < 32'h10000 + 1000 && $realtime < 130000.0)
      core_wait(64);
    check_stalls(16'hFFFF, 16'hFFFF, $sformatf("after %0d stall cycles", stall_cycles - start), value);
    core_wait(1500);
    check_stalls(16'hFFFF, 16'hFFFF, $sformatf("after %0d stall cycles", stall_cycles - start), value);

    // ENABLE falls at 0xFFFF, then rises and falls again, all in one stall
    trace_expected = 0;
    streak_start = stall_streak;
    ring_write(REG_CTRL, 8'h00);
    #(150.0);
    check_stalls(16'hFFFF, 16'hFFFF, "after ENABLE fell at 0xFFFF", value);
    ring_write(REG_CTRL, 8'h01);
    rise = control_served;
    #(400.0);
    ring_write(REG_CTRL, 8'h00);
    fall = control_served;
    #(150.0);
    low_bound = stall_cycles_at(fall + ENABLE_COPY_MIN_NS) - stall_cycles_at(rise + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS);
    high_bound = stall_cycles_at(fall + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS) - stall_cycles_at(rise + ENABLE_COPY_MIN_NS);
    check_stalls(low_bound, high_bound, "counted between ENABLE rising and falling in a stall", first);
    #(300.0);
    read_stalls(second);
    if (second != first)
      fail($sformatf("STALLS moved from %0d to %0d with ENABLE clear", first, second));
    if (stall_streak < streak_start + longint'(($realtime - rise) / core_period_ns) - 10)
      fail("the stall broke while ENABLE changed");

    // Core reset in mid-count
    // The STALLS_LO read before the reset pairs with the STALLS_HI read in it, and the STALLS_LO read in it with
    // the STALLS_HI read in the first ring cycle after it.
    ring_write(REG_CTRL, 8'h01);
    rise = control_served;
    core_wait(800);
    core_mode = CORE_IDLE;
    if (stall_cycles - stall_cycles_at(rise + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS) < 512)
      fail("fewer than 512 stalls counted ahead of the core reset");
    ring_read(REG_STALLS_LO, low);
    highs = stall_model.hold;
    @(posedge ring_clk);
    edge_time = $realtime;
    fork
      reset_one(1, 0, 0, 299.5);
      begin
        #(20.0);
        ring_read(REG_STALLS_HI, high);
        if (!highs[high])
          fail($sformatf("STALLS_HI 0x%02h in a core reset does not pair with the STALLS_LO read before it", high));
        ring_read(REG_STALLS_LO, low);
        highs = stall_model.hold;
        #(edge_time + 265.0 - $realtime);
        ring_read(REG_STALLS_HI, high);
        if (read_served < core_release_time || read_served > core_release_time + RING_PERIOD_NS)
          fail("STALLS_HI read not served in the first ring cycle after the core reset");
        if (!highs[high])
          fail($sformatf("STALLS_HI 0x%02h after a core reset does not pair with the STALLS_LO read in it", high));
      end
    join
    read_stalls(value);
    stall_drain();
    check_stalls(2, 2, "after a core reset with ENABLE set", value);

    // ATB reset in mid-count
    start = stall_cycles - 2;
    stall_fill(600);
    read_stalls(first);
    @(posedge ring_clk);
    edge_time = $realtime;
    fork
      reset_one(0, 1, 0, 99.5);
      begin
        #(65.0);
        ring_read(REG_STALLS_LO, low);
        if (read_served < edge_time + 99.5 || read_served > edge_time + 99.5 + RING_PERIOD_NS)
          fail("STALLS_LO read not served in the first ring cycle after the ATB reset");
      end
    join
    ring_read(REG_STALLS_HI, high);
    if ({high, low} < first)
      fail($sformatf("STALLS went from %0d to %0d across an ATB reset", first, {high, low}));
    stall_fill(300);
    stall_drain();
    count = stall_cycles - start;
    check_stalls(count, count, "counted across an ATB reset", value);

    // Ring reset in mid-count
    stall_fill(600);
    read_stalls(first);
    first_record = record_count;
    ring_drive.delete();
    @(posedge ring_clk);
    edge_time = $realtime;
    captured = ring_captured_count;
    fork
      reset_one(0, 0, 1, 59.5);
      begin
        #(55.0);
        ring_drive.push_back({1'b1, 8'h00});
        ring_drive.push_back({1'b1, 1'b0, REG_STALLS_HI});
        ring_drive.push_back({1'b1, 8'h00});
        ring_drive.push_back({1'b0, 8'h00});
      end
    join
    ring_wait(16);
    if (ring_captured_count != captured && ring_captured !== 8'h00)
      fail($sformatf("STALLS_HI 0x%02h in the first cycle after a ring reset, expected 0x00", ring_captured));
    check_register(REG_STALLS_HI, 8'h00);
    read_stalls(value);
    #(RING_RESET_COPY_NS + STALLS_AGE_MAX_NS);
    read_stalls(value);
    if (value <= first)
      fail($sformatf("STALLS went from %0d to %0d across a ring reset while stalled", first, value));
    #(300.0);
    read_stalls(second);
    if (second != value)
      fail($sformatf("STALLS moved from %0d to %0d after a ring reset cleared ENABLE", value, second));

    // The flush of the disable waits while the trace buffer is full, so records stay traced until the drain.
    trace_forbidden = 0;
    for (longint index = first_record; index < record_count; index++)
      if (record_expectation[index] == UNTRACED)
        record_expectation[index] = FREE;
    stall_drain();
    flush(answered);

    // Ring reset inside a core reset with ENABLE clear
    // No snapshot is sent until the core reset ends, so the cleared snapshot reads 0 for the rest of it.
    ring_drive.delete();
    fork
      apply_resets(1, 0, 1, 500.0, 0.0, RESET_MIN_NS);
      begin
        #(RESET_MIN_NS + 1.0);
        ring_wait(RING_SKIP + 1);
        check_register(REG_STALLS_LO, 8'h00);
        check_register(REG_STALLS_HI, 8'h00);
        if (core_rst_n !== 1'b0)
          fail("STALLS reads after the ring reset did not fall inside the core reset");
      end
    join
    stall_drain();
    check_stalls(0, 0, "after a core reset with ENABLE clear", value);
  endtask

  // MAIN
  initial begin : main
    string text;
    real core_phase;
    real atb_phase;
    real ring_phase;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%s", text))
      core_period_ns = text.atoreal();
    sequence_random = new(64'(seed) * 4 + 1);
    core_random = new(64'(seed) * 4 + 2);
    atb_random = new(64'(seed) * 4 + 3);
    ring_random = new(64'(seed) * 4 + 4);
    trace_checker = new();
    stall_model.core_period = core_period_ns;
    trace_checker.keep_history = test_name == "workload" || test_name == "directed";
    core_clk = 1'b0;
    atb_clk = 1'b0;
    ring_clk = 1'b0;
    core_phase = real'(sequence_random.range(0, 999)) * core_period_ns / 1000.0;
    atb_phase = real'(sequence_random.range(0, 999)) * ATB_PERIOD_NS / 1000.0;
    ring_phase = real'(sequence_random.range(0, 999)) * RING_PERIOD_NS / 1000.0;
    case (test_name)
      "workload": watchdog_ns = 80000.0;
      "full": watchdog_ns = 80000.0;
      "flush_release": watchdog_ns = 100000.0;
      "stalls": watchdog_ns = 150000.0;
      default: watchdog_ns = 60000.0;
    endcase
    $display("run %s, seed %0d, core_clk %0.5f ns", test_name, seed, core_period_ns);

    fork
      begin
        #(core_phase);
        forever begin
          core_clk = 1'b1;
          #(core_period_ns / 2.0);
          core_clk = 1'b0;
          #(core_period_ns / 2.0);
        end
      end
      begin
        #(atb_phase);
        forever begin
          atb_clk = 1'b1;
          #(ATB_PERIOD_NS / 2.0);
          atb_clk = 1'b0;
          #(ATB_PERIOD_NS / 2.0);
        end
      end
      begin
        #(ring_phase);
        forever begin
          ring_clk = 1'b1;
          #(RING_PERIOD_NS / 2.0);
          ring_clk = 1'b0;
          #(RING_PERIOD_NS / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run not finished after %0.0f ns", watchdog_ns));
        report();
      end
    join_none

    start_run();
    case (test_name)
      "workload": run_workload();
      "waypoints": run_waypoints();
      "full": run_full();
      "flush": run_flush();
      "ring": run_ring();
      "core_reset": run_core_reset();
      "atb_reset": run_atb_reset();
      "ring_reset": run_ring_reset();
      "resets": run_resets();
      "directed": run_directed();
      "flush_release": run_flush_release();
      "stalls": run_stalls();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
    check_records();
    report();
  end

endmodule
