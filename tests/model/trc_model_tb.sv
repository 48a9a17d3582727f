module trc_model_tb;

  import trc_model_pkg::*;

  // RANDOM SOURCE
  // The bench keeps its own generator so that both simulators draw the same streams.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % longint'(limit));
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction
  endclass

  // RECORD SOURCE
  typedef struct {
    int stall;            // per thousand of streak starts
    int full;
    int conditional;      // class weights out of 100, the rest spread over the other classes
    int waypoint;
    int trap;
    int lane_valid;       // per thousand of lanes in a mixed record
  } profile_t;

  class record_source;
    random_source random;
    profile_t profile;
    logic [47:0] last_target;
    bit used[logic [47:0]];
    int streak;
    int streak_kind;
    logic [7:0] streak_mask;

    function new(longint unsigned seed, profile_t profile);
      random = new(seed);
      this.profile = profile;
      last_target = 48'h0000_4000_0000;
    endfunction

    function logic [2:0] draw_class();
      int pick = random.below(100);
      if (pick < profile.conditional) return CLASS_CONDITIONAL;
      pick -= profile.conditional;
      if (pick < profile.trap) return random.chance(500) ? CLASS_EXCEPTION : CLASS_INTERRUPT;
      pick -= profile.trap;
      if (pick < profile.waypoint) begin
        case (random.below(3))
          0: return CLASS_INDIRECT;
          1: return CLASS_RETURN;
          default: return CLASS_EXCEPTION_RETURN;
        endcase
      end
      return random.chance(700) ? CLASS_OTHER : CLASS_DIRECT;
    endfunction

    // First waypoints never repeat, so that a trace is placed by its first sync without doubt.
    function logic [47:0] draw_target(bit first);
      logic [47:0] target;
      forever begin
        int size = 1 + random.below(6);
        target = last_target;
        for (int i = 0; i < size; i++) target[8*i +: 8] = random.below(256);
        if (random.chance(20)) target = {48{1'b1}};
        if (!first || !used.exists(target)) break;
      end
      if (first) used[target] = 1;
      last_target = target;
      return target;
    endfunction

    function lane_t draw_lane(bit conditional_only);
      lane_t lane;
      lane.valid = 1;
      lane.class_code = conditional_only ? (random.chance(600) ? CLASS_CONDITIONAL : CLASS_OTHER) : draw_class();
      lane.taken = random.below(2);
      for (int i = 0; i < 3; i++) lane.target[16*i +: 16] = random.below(65536);
      return lane;
    endfunction

    function record_t next_record();
      record_t record;
      bit seen_waypoint = 0;

      // streaks of stalls, full records without waypoints, or one valid mask
      if (streak == 0) begin
        int pick = random.below(1000);
        streak = 1 + random.below(30);
        if (pick < profile.stall) streak_kind = 0;
        else if (pick < profile.stall + profile.full) streak_kind = 1;
        else if (pick < profile.stall + profile.full + 150) streak_kind = 2;
        else begin
          streak_kind = 3;
          streak = 1;
        end
        for (int i = 0; i < LANES; i++) streak_mask[i] = random.chance(profile.lane_valid);
      end
      streak--;

      for (int i = 0; i < LANES; i++) begin
        record[i] = draw_lane(streak_kind == 1);
        case (streak_kind)
          0: record[i].valid = 0;
          1: record[i].valid = 1;
          2: record[i].valid = streak_mask[i];
          default: record[i].valid = random.chance(profile.lane_valid);
        endcase
        if (record[i].valid && is_waypoint(record[i].class_code)) begin
          if (seen_waypoint && random.chance(150)) record[i].target = last_target;
          else record[i].target = draw_target(!seen_waypoint);
          seen_waypoint = 1;
        end
      end
      return record;
    endfunction

    function record_t stall_record();
      record_t record;
      for (int i = 0; i < LANES; i++) begin
        record[i] = draw_lane(0);
        record[i].valid = 0;
      end
      return record;
    endfunction
  endclass

  // RESULTS
  int failures;
  longint class_seen[8];
  longint fill_lanes[LANES];
  longint trap_lanes[LANES];
  longint sync_lanes[LANES];
  longint waypoint_sizes[7];
  longint wraps;
  longint restarts;
  longint cuts;
  longint traces;
  longint flushes;

  function automatic void check(bit condition, string text);
    if (!condition) begin
      failures++;
      $display("MODEL FAIL: %s", text);
    end
  endfunction

  function automatic void collect(trc_encoder encoder);
    for (int i = 0; i < LANES; i++) begin
      fill_lanes[i] += encoder.fill_by_lane[i];
      trap_lanes[i] += encoder.trap_by_lane[i];
      sync_lanes[i] += encoder.sync_by_lane[i];
    end
    for (int i = 0; i < 7; i++) waypoint_sizes[i] += encoder.waypoint_by_size[i];
    wraps += encoder.wrap_packets;
    restarts += encoder.restarts;
    traces += encoder.traces;
    flushes += encoder.flushes;
  endfunction

  function automatic string counts(longint values[]);
    string text = "";
    foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
    return text;
  endfunction

  function automatic void note_classes(record_t record);
    for (int i = 0; i < LANES; i++) begin
      if (record[i].valid) class_seen[record[i].class_code]++;
    end
  endfunction

  // RANDOM STREAMS
  typedef struct {
    string name;
    int records;
    int flush;            // event rates per thousand records
    int sync;
    int period;
    int disable_rate;
    int restart;
    bit wrap;
    profile_t profile;
  } scenario_t;

  // Committed rows reach the trace_checker four rows late, as the trace buffer holds them, so a restart can lose them.
  function automatic void feed(trc_encoder encoder, trc_checker trace_checker, ref int fed, input bit all);
    int limit = encoder.stream.size() - (all ? 0 : 4 * ROW_BYTES);
    while (fed < limit) begin
      trace_checker.add_byte(encoder.stream[fed]);
      fed++;
    end
  endfunction

  function automatic void run_scenario(scenario_t scenario, longint unsigned seed, trc_checker trace_checker,
                                       trc_encoder encoder);
    random_source random = new(seed * 7 + 3);
    record_source source = new(seed, scenario.profile);
    int fed = 0;
    int disabled_for = 0;
    int wrap_left = 0;
    bit wrap_done = 0;
    int start = 1 + random.below(5);

    int predicted;
    int mispredicted = 0;

    for (int index = 0; index < scenario.records; index++) begin
      record_t record;
      bit preload = 0;

      // events joined to this record
      if (index == start) encoder.enable();
      if (index > start && wrap_left == 0) begin
        if (random.chance(scenario.flush)) encoder.flush(random.below(2));
        if (random.chance(scenario.sync)) encoder.sync_request();
        if (random.chance(scenario.period)) encoder.set_sync_period(random.below(5));
        if (disabled_for > 0) begin
          disabled_for--;
          if (disabled_for == 0) encoder.enable();
        end else if (random.chance(scenario.disable_rate)) begin
          encoder.disable_trace();
          disabled_for = 1 + random.below(60);
        end
        if (random.chance(scenario.restart)) begin
          int unsent = (encoder.stream.size() - fed) / ROW_BYTES;
          int lost = random.below(4);
          encoder.restart(lost < unsent ? lost : unsent);
        end
      end

      // a run of stalls taken across the 2^40 limit
      if (scenario.wrap && !wrap_done && index > scenario.records / 3 && encoder.tracing && encoder.run_open &&
          !encoder.start_pending && !encoder.stop_pending && !encoder.flush_pending && !encoder.sync_pending &&
          encoder.run_commit == 0 && encoder.segment_sync_end[encoder.segment] >= 0) begin
        wrap_done = 1;
        wrap_left = 14;
        preload = 1;
      end
      if (wrap_left > 0) begin
        record = source.stall_record();
        wrap_left--;
      end else begin
        record = source.next_record();
      end

      note_classes(record);
      predicted = encoder.record_bytes(record);
      encoder.encode(record);
      if (predicted != encoder.last_record_bytes) mispredicted++;
      trace_checker.add_record(record);
      if (preload) begin
        encoder.preload_run_counter(RUN_LIMIT - 6);
        trace_checker.preload_run(index, RUN_LIMIT - 6);
      end
      feed(encoder, trace_checker, fed, 0);
    end

    // close the last run so that every traced record can be checked
    encoder.disable_trace();
    encoder.encode(source.stall_record());
    trace_checker.add_record(source.stall_record());
    feed(encoder, trace_checker, fed, 1);
    trace_checker.finish();
    check(mispredicted == 0, $sformatf("%s: %0d record byte counts predicted wrongly", scenario.name, mispredicted));
  endfunction

  function automatic void random_streams(longint unsigned base_seed, ref trc_checker history_checker,
                                         ref trc_encoder history_encoder);
    scenario_t scenarios[$];
    scenario_t scenario;

    scenario.name = "mixed";
    scenario.records = 6000;
    scenario.flush = 8;
    scenario.sync = 8;
    scenario.period = 5;
    scenario.disable_rate = 3;
    scenario.restart = 3;
    scenario.wrap = 1;
    scenario.profile = '{stall: 150, full: 150, conditional: 30, waypoint: 14, trap: 6, lane_valid: 700};
    scenarios.push_back(scenario);

    scenario.name = "waypoints";
    scenario.records = 3000;
    scenario.wrap = 0;
    scenario.profile = '{stall: 50, full: 50, conditional: 15, waypoint: 45, trap: 15, lane_valid: 850};
    scenarios.push_back(scenario);

    scenario.name = "atoms";
    scenario.records = 3000;
    scenario.profile = '{stall: 50, full: 400, conditional: 60, waypoint: 5, trap: 2, lane_valid: 800};
    scenarios.push_back(scenario);

    scenario.name = "quiet";
    scenario.records = 3000;
    scenario.flush = 3;
    scenario.restart = 6;
    scenario.wrap = 1;
    scenario.profile = '{stall: 600, full: 200, conditional: 25, waypoint: 8, trap: 3, lane_valid: 400};
    scenarios.push_back(scenario);

    foreach (scenarios[s]) begin
      for (int round = 0; round < 2; round++) begin
        longint unsigned seed = base_seed * 1000 + s * 10 + round;
        trc_encoder encoder = new();
        trc_checker trace_checker = new();
        longint wanted;
        encoder.log_packets = 1;
        trace_checker.keep_history = 1;
        run_scenario(scenarios[s], seed, trace_checker, encoder);
        wanted = encoder.complete_records();
        collect(encoder);
        cuts += trace_checker.cut_packets;
        $display("stream %s seed %0d: %0d bytes, %0d traces, %0d restarts, %0d flushes, %0d wraps, %0d of %0d records checked, %0d errors",
                 scenarios[s].name, seed, trace_checker.bytes_seen, trace_checker.segments, encoder.restarts, encoder.flushes,
                 encoder.wrap_packets, trace_checker.records_checked, wanted, trace_checker.errors);
        check(trace_checker.errors == 0, {"random stream ", scenarios[s].name, ": ", trace_checker.summary()});
        check(trace_checker.records_checked == wanted,
              $sformatf("random stream %s: %0d records checked, %0d complete in the stream", scenarios[s].name,
                        trace_checker.records_checked, wanted));
        check(trace_checker.records_checked > scenarios[s].records / 20,
              $sformatf("random stream %s: only %0d records checked", scenarios[s].name, trace_checker.records_checked));
        if (s == 0 && round == 0) begin
          history_checker = trace_checker;
          history_encoder = encoder;
        end
      end
    end
  endfunction

  // DIRECTED STREAMS
  function automatic lane_t lane_of(logic [2:0] class_code, bit taken = 0, logic [47:0] target = '0);
    lane_t lane;
    lane.valid = 1;
    lane.class_code = class_code;
    lane.taken = taken;
    lane.target = target;
    return lane;
  endfunction

  function automatic record_t blank();
    record_t record;
    for (int i = 0; i < LANES; i++) record[i] = '0;
    return record;
  endfunction

  typedef enum int {EVENT_NONE, EVENT_ENABLE, EVENT_DISABLE, EVENT_FLUSH, EVENT_SYNC, EVENT_PRELOAD} event_e;

  typedef struct {
    event_e  action;    // applied before the record, a preload after it
    record_t record;
  } step_t;

  function automatic step_t step(record_t record, event_e action = EVENT_NONE);
    step_t result;
    result.action = action;
    result.record = record;
    return result;
  endfunction

  // Runs steps through the encoder, compares the rows with the expected bytes, then checks the records.
  function automatic void directed(string name, step_t steps[$], byte unsigned bytes[$], longint preload_count = 0,
                                   string marks = "");
    trc_encoder encoder = new();
    trc_checker trace_checker = new();
    longint wanted;
    bit same;
    foreach (steps[i]) begin
      case (steps[i].action)
        EVENT_ENABLE: encoder.enable();
        EVENT_DISABLE: encoder.disable_trace();
        EVENT_FLUSH: encoder.flush(1);
        EVENT_SYNC: encoder.sync_request();
        default: ;
      endcase
      encoder.encode(steps[i].record);
      trace_checker.add_record(steps[i].record);
      note_classes(steps[i].record);
      if (steps[i].action == EVENT_PRELOAD) begin
        encoder.preload_run_counter(preload_count);
        trace_checker.preload_run(i, preload_count);
      end
    end
    collect(encoder);

    if (bytes.size() > 0) begin
      same = encoder.stream.size() == bytes.size();
      foreach (bytes[i]) begin
        if (same && encoder.stream[i] != bytes[i]) begin
          same = 0;
          $display("  %s: byte %0d is %02h, expected %02h", name, i, encoder.stream[i], bytes[i]);
        end
      end
      if (!same) begin
        string dump = "";
        foreach (encoder.stream[i]) dump = {dump, $sformatf(" %02h", encoder.stream[i])};
        $display("  %s: stream%s", name, dump);
      end
      check(same, $sformatf("%s: encoder gives %0d bytes, %0d expected", name, encoder.stream.size(), bytes.size()));
    end

    if (marks != "") begin
      string seen = "";
      foreach (encoder.row_marks[i]) seen = {seen, encoder.row_marks[i] ? "1" : "0"};
      check(seen == marks, $sformatf("%s: row marks %s, expected %s", name, seen, marks));
    end

    foreach (encoder.stream[i]) trace_checker.add_byte(encoder.stream[i]);
    trace_checker.finish();
    wanted = encoder.complete_records();
    $display("directed %s: %0d bytes in %0d rows, %0d of %0d records checked, %0d errors", name, encoder.stream.size(),
             encoder.row_count(), trace_checker.records_checked, wanted, trace_checker.errors);
    check(trace_checker.errors == 0, {name, ": ", trace_checker.summary()});
    check(trace_checker.records_checked == wanted && wanted > 0,
          $sformatf("%s: %0d records checked, %0d complete", name, trace_checker.records_checked, wanted));
  endfunction

  function automatic void push_bytes(ref byte unsigned bytes[$], input byte unsigned values[$]);
    foreach (values[i]) bytes.push_back(values[i]);
  endfunction

  function automatic void push_repeat(ref byte unsigned bytes[$], input byte unsigned value, input int count);
    repeat (count) bytes.push_back(value);
  endfunction

  // packets, flush and disable with exact bytes
  function automatic void directed_basic();
    step_t steps[$];
    byte unsigned bytes[$];
    record_t record;

    record = blank();
    record[0] = lane_of(CLASS_OTHER);
    steps.push_back(step(record, EVENT_ENABLE));
    record = blank();
    record[0] = lane_of(CLASS_CONDITIONAL, 1);
    record[1] = lane_of(CLASS_CONDITIONAL, 0);
    record[2] = lane_of(CLASS_INDIRECT, 0, 48'h0000_1234_5678);
    steps.push_back(step(record));
    record = blank();
    record[0] = lane_of(CLASS_RETURN, 0, 48'h0000_1234_56AA);
    steps.push_back(step(record));
    steps.push_back(step(blank()));
    steps.push_back(step(blank()));
    record = blank();
    record[0] = lane_of(CLASS_OTHER);
    record[1] = lane_of(CLASS_DIRECT);
    steps.push_back(step(record, EVENT_FLUSH));
    record = blank();
    record[0] = lane_of(CLASS_RETURN, 0, 48'h0000_0000_0042);
    steps.push_back(step(record, EVENT_DISABLE));

    push_repeat(bytes, 8'hFF, 8);
    push_bytes(bytes, '{8'h01});
    push_repeat(bytes, 8'hFF, 8);
    push_bytes(bytes, '{8'h11, 8'h00, 8'h21, 8'h01, 8'h93, 8'h02, 8'h78, 8'h56, 8'h34, 8'h12, 8'h00, 8'h00});
    push_bytes(bytes, '{8'h13, 8'h00, 8'hC1, 8'hAA, 8'h11, 8'h00, 8'h10, 8'h01});
    push_repeat(bytes, 8'h00, 27);
    push_bytes(bytes, '{8'h12, 8'h00});
    push_repeat(bytes, 8'h00, 30);
    directed("basic", steps, bytes, 0, "010");
  endfunction

  // trap lanes, address sizes 0 to 6, and a 0xFF target ahead of an alignment
  function automatic void directed_addresses();
    step_t steps[$];
    byte unsigned bytes[$];
    record_t record;

    record = blank();
    record[3] = lane_of(CLASS_EXCEPTION, 0, 48'h0000_8000_0000);
    steps.push_back(step(record, EVENT_ENABLE));
    record = blank();
    record[0] = lane_of(CLASS_INDIRECT, 0, 48'h0000_8000_0000);
    record[1] = lane_of(CLASS_EXCEPTION_RETURN, 0, 48'h1122_3344_5566);
    record[6] = lane_of(CLASS_INTERRUPT, 0, 48'h1122_3344_5577);
    steps.push_back(step(record));
    record = blank();
    record[7] = lane_of(CLASS_RETURN, 0, 48'h1122_3344_0077);
    steps.push_back(step(record));
    record = blank();
    record[2] = lane_of(CLASS_RETURN, 0, 48'hFFFF_FFFF_FFFF);
    steps.push_back(step(record, EVENT_SYNC));
    record = blank();
    record[0] = lane_of(CLASS_INDIRECT, 0, 48'h0000_0000_0001);
    steps.push_back(step(record, EVENT_SYNC));
    steps.push_back(step(blank()));
    steps.push_back(step(blank()));
    steps.push_back(step(blank(), EVENT_DISABLE));

    push_repeat(bytes, 8'hFF, 8);
    push_bytes(bytes, '{8'h01, 8'h95, 8'h03, 8'h00, 8'h00, 8'h00, 8'h80, 8'h00, 8'h00});
    push_bytes(bytes, '{8'h11, 8'h00, 8'hB0, 8'hF6, 8'h66, 8'h55, 8'h44, 8'h33, 8'h22, 8'h11, 8'hE1, 8'h06, 8'h77});
    push_bytes(bytes, '{8'h13, 8'h00, 8'hC2, 8'h77, 8'h00});
    push_repeat(bytes, 8'hFF, 8);
    push_bytes(bytes, '{8'h11, 8'h00, 8'h94, 8'h02});
    push_repeat(bytes, 8'hFF, 6 + 8);
    push_bytes(bytes, '{8'h11, 8'h00, 8'h93, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    push_bytes(bytes, '{8'h11, 8'h00, 8'h10, 8'h01});
    push_repeat(bytes, 8'h00, 21);
    directed("addresses", steps, bytes);
  endfunction

  // a full atom buffer is sent ahead of the atoms that close at the waypoint
  function automatic void directed_fill();
    step_t steps[$];
    byte unsigned bytes[$];
    record_t record;

    record = blank();
    record[0] = lane_of(CLASS_INDIRECT, 0, 48'h0000_0000_1000);
    steps.push_back(step(record, EVENT_ENABLE));
    record = blank();
    for (int i = 0; i < 7; i++) record[i] = lane_of(CLASS_CONDITIONAL, i % 2 == 0);
    steps.push_back(step(record));
    record = blank();
    record[0] = lane_of(CLASS_CONDITIONAL, 1);
    record[1] = lane_of(CLASS_CONDITIONAL, 1);
    record[2] = lane_of(CLASS_INDIRECT, 0, 48'h0000_0000_2000);
    steps.push_back(step(record));
    steps.push_back(step(blank(), EVENT_DISABLE));

    push_repeat(bytes, 8'hFF, 8);
    push_bytes(bytes, '{8'h01, 8'h93, 8'h00, 8'h00, 8'h10, 8'h00, 8'h00, 8'h00, 8'h00});
    push_bytes(bytes, '{8'h11, 8'h00, 8'h17, 8'h00, 8'h27, 8'hD5, 8'h20, 8'h01, 8'hB2, 8'h00, 8'h20});
    push_bytes(bytes, '{8'h13, 8'h00, 8'h00, 8'h00});
    directed("fill", steps, bytes);
  endfunction

  // the run counter reaches 2^40 on stalls: the packet is sent and a run with the same count starts
  function automatic void directed_wrap();
    step_t steps[$];
    byte unsigned bytes[$];
    record_t record;

    record = blank();
    record[0] = lane_of(CLASS_INDIRECT, 0, 48'h0000_0000_4000);
    steps.push_back(step(record, EVENT_ENABLE));
    steps.push_back(step(blank(), EVENT_PRELOAD));
    repeat (4) steps.push_back(step(blank()));
    steps.push_back(step(blank(), EVENT_DISABLE));

    push_repeat(bytes, 8'hFF, 8);
    push_bytes(bytes, '{8'h01, 8'h93, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'h00, 8'h00, 8'h11, 8'h00});
    push_bytes(bytes, '{8'h10, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'h1F, 8'h10, 8'h01});
    push_repeat(bytes, 8'h00, 4);
    directed("wrap", steps, bytes, RUN_LIMIT - 2);
  endfunction

  // the buffer fills at every lane position ahead of a waypoint, and traps sit at every lane in runs of equal count
  function automatic void directed_lanes();
    step_t steps[$];
    byte unsigned none[$];
    record_t record;
    logic [47:0] target = 48'h0000_7000_0000;

    record = blank();
    record[0] = lane_of(CLASS_RETURN, 0, target);
    steps.push_back(step(record, EVENT_ENABLE));
    for (int position = 0; position < LANES; position++) begin
      record = blank();
      for (int i = 0; i < 8 - position - 1; i++) record[i] = lane_of(CLASS_CONDITIONAL, i % 3 == 0);
      steps.push_back(step(record));
      record = blank();
      for (int i = 0; i <= position; i++) record[i] = lane_of(CLASS_CONDITIONAL, i % 2 == 1);
      if (position < LANES - 1) record[position + 1] = lane_of(CLASS_INDIRECT, 0, target + 48'h100 * (position + 1));
      steps.push_back(step(record));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
        record = blank();
        for (int i = 0; i < LANES; i++) record[i] = lane_of(CLASS_OTHER);
        record[lane] = lane_of(lane % 2 ? CLASS_INTERRUPT : CLASS_EXCEPTION, 0,
                               48'h0000_9000_0000 + 48'h10 * (2 * lane + repeat_count));
        steps.push_back(step(record));
      end
    end
    steps.push_back(step(blank(), EVENT_DISABLE));
    directed("lanes", steps, none);
  endfunction

  // CORRUPTED STREAMS
  function automatic int errors_of(record_t records[$], byte unsigned bytes[$]);
    trc_checker trace_checker = new();
    foreach (records[i]) trace_checker.add_record(records[i]);
    foreach (bytes[i]) trace_checker.add_byte(bytes[i]);
    trace_checker.finish();
    return trace_checker.errors;
  endfunction

  function automatic void corruptions(longint unsigned seed);
    random_source random = new(seed + 99);
    record_source source;
    trc_encoder encoder = new();
    record_t records[$];
    byte unsigned clean[$];
    packet_t log[$];
    int caught[5];
    int trials = 12;
    string names[5] = '{"flipped target bit", "dropped byte", "swapped packets", "wrong commit count in a packet",
                        "wrong commit count in a record"};

    source = new(seed + 5, '{stall: 100, full: 150, conditional: 30, waypoint: 20, trap: 6, lane_valid: 700});
    encoder.log_packets = 1;
    encoder.enable();
    for (int index = 0; index < 2000; index++) begin
      record_t record = source.next_record();
      if (random.chance(8)) encoder.flush(1);
      if (random.chance(8)) encoder.sync_request();
      encoder.encode(record);
      records.push_back(record);
    end
    encoder.disable_trace();
    encoder.encode(source.stall_record());
    records.push_back(source.stall_record());
    clean = encoder.stream;
    log = encoder.packet_log;
    check(errors_of(records, clean) == 0, "corruption base stream does not decode cleanly");

    for (int kind = 0; kind < 5; kind++) begin
      for (int trial = 0; trial < trials; trial++) begin
        byte unsigned bytes[$] = clean;
        record_t changed[$] = records;
        packet_t packet;
        int pick;

        // a packet in the middle of the stream, of a kind that carries the field
        forever begin
          pick = log.size() / 10 + random.below(log.size() * 7 / 10);
          packet = log[pick];
          if (kind == 0 && (packet.kind == PACKET_SYNC || (packet.kind == PACKET_WAYPOINT && packet.length > 1 &&
              !(packet.length == 2 && is_trap(bytes[packet.offset][6:4]))))) break;
          if (kind == 1 && packet.kind inside {PACKET_CYCLE_COUNT, PACKET_ATOM, PACKET_WAYPOINT, PACKET_SYNC}) break;
          if (kind == 2 && packet.kind inside {PACKET_CYCLE_COUNT, PACKET_ATOM, PACKET_WAYPOINT, PACKET_SYNC} &&
              log[pick+1].kind inside {PACKET_CYCLE_COUNT, PACKET_ATOM, PACKET_WAYPOINT, PACKET_SYNC} &&
              log[pick+1].offset == packet.offset + packet.length &&
              (packet.length != log[pick+1].length || bytes[packet.offset] != bytes[log[pick+1].offset])) break;
          if (kind == 3 && packet.kind == PACKET_CYCLE_COUNT) break;
          if (kind == 4) break;
        end

        case (kind)
          0: begin
            int first = (packet.kind == PACKET_SYNC) ? 2 : (is_trap(bytes[packet.offset][6:4]) ? 2 : 1);
            int position = packet.offset + first + random.below(packet.length - first);
            bytes[position] ^= 8'h01 << random.below(8);
          end
          1: begin
            bytes.delete(packet.offset + random.below(packet.length));
          end
          2: begin
            packet_t next = log[pick+1];
            byte unsigned swapped[$];
            for (int i = 0; i < next.length; i++) swapped.push_back(clean[next.offset + i]);
            for (int i = 0; i < packet.length; i++) swapped.push_back(clean[packet.offset + i]);
            foreach (swapped[i]) bytes[packet.offset + i] = swapped[i];
          end
          3: begin
            int commit = bytes[packet.offset] - HEADER_CYCLE_COUNT;
            bytes[packet.offset] = HEADER_CYCLE_COUNT + (commit + 1 + random.below(8)) % 9;
          end
          default: begin
            int index = records.size() / 10 + random.below(records.size() * 7 / 10);
            int lane = random.below(LANES);
            changed[index][lane].valid = !changed[index][lane].valid;
          end
        endcase
        if (errors_of(changed, bytes) > 0) caught[kind]++;
      end
      $display("corruption %s: %0d of %0d caught", names[kind], caught[kind], trials);
      check(caught[kind] == trials, $sformatf("%s: %0d of %0d caught", names[kind], caught[kind], trials));
    end
  endfunction

  // DECODING FROM AN OFFSET
  function automatic void offsets(longint unsigned seed, trc_checker trace_checker, trc_encoder encoder);
    random_source random = new(seed + 17);
    int clean = 0;
    int with_records = 0;
    int early = 0;
    int sync_starts = 0;
    int sync_clean = 0;
    longint fewest = -1;
    int size = trace_checker.history_bytes.size();

    for (int trial = 0; trial < 50; trial++) begin
      int offset = random.below(size);
      int errors;
      longint records;
      trace_checker.decode_from_offset(offset, errors, records);
      if (errors == 0) clean++;
      if (offset < size * 3 / 4) begin
        early++;
        if (records > 0) with_records++;
        if (fewest < 0 || records < fewest) fewest = records;
      end
      check(records <= trace_checker.records_checked, $sformatf("offset %0d: %0d records checked", offset, records));
    end
    $display("offsets: 50 random, %0d clean, %0d of %0d early ones checked records (fewest %0d)", clean, with_records,
             early, fewest);
    check(clean == 50, $sformatf("decoding from random offsets: %0d of 50 clean", clean));
    check(with_records == early, "decoding from an early offset checked no record");

    // every sync entry is a restart point
    foreach (encoder.packet_log[i]) begin
      if (encoder.packet_log[i].kind == PACKET_SYNC && sync_starts < 40) begin
        int align = i;
        int errors;
        longint records;
        while (align > 0 && encoder.packet_log[align].kind != PACKET_ALIGN) align--;
        if (encoder.packet_log[align+1].kind == PACKET_TRACE_ON) continue;
        if (encoder.packet_log[i].offset > size * 3 / 4) continue;
        sync_starts++;
        trace_checker.decode_from_offset(encoder.packet_log[align].offset, errors, records);
        if (errors == 0 && records > 0) sync_clean++;
      end
    end
    $display("offsets: %0d sync entries, %0d decoded cleanly with records checked", sync_starts, sync_clean);
    check(sync_starts > 10 && sync_clean == sync_starts, "decoding from sync entries");
  endfunction

  // MAIN
  initial begin
    longint unsigned seed;
    trc_checker history_checker;
    trc_encoder history_encoder;
    record_t record;
    logic [511:0] bus;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // bus conversion keeps the lane fields and places the reserved bits
    record = blank();
    record[5] = lane_of(CLASS_EXCEPTION_RETURN, 1, 48'hABCD_EF01_2345);
    bus = bus_from_record(record, {8{11'h5A5}});
    check(bus[5*64+63] && bus[5*64+60 +: 3] == 3'd7 && bus[5*64+59] && bus[5*64+48 +: 11] == 11'h5A5 &&
          bus[5*64 +: 48] == 48'hABCD_EF01_2345 && record_from_bus(bus) == record, "bus conversion");

    directed_basic();
    directed_addresses();
    directed_fill();
    directed_wrap();
    directed_lanes();
    random_streams(seed, history_checker, history_encoder);
    corruptions(seed);
    offsets(seed, history_checker, history_encoder);

    // coverage of the streams
    foreach (class_seen[i]) check(class_seen[i] > 0, $sformatf("class %0d never presented", i));
    foreach (fill_lanes[i]) check(fill_lanes[i] > 0, $sformatf("no full atom buffer at lane %0d", i));
    foreach (trap_lanes[i]) check(trap_lanes[i] > 0, $sformatf("no trap at lane %0d", i));
    foreach (sync_lanes[i]) check(sync_lanes[i] > 0, $sformatf("no sync at lane %0d", i));
    foreach (waypoint_sizes[i]) check(waypoint_sizes[i] > 0, $sformatf("no waypoint with %0d address bytes", i));
    check(wraps >= 3, $sformatf("%0d runs reached 2^40", wraps));
    check(restarts > 0 && cuts > 0, $sformatf("%0d restarts, %0d cut packets", restarts, cuts));
    $display("coverage: full atom buffers by lane%s", counts(fill_lanes));
    $display("coverage: traps by lane%s", counts(trap_lanes));
    $display("coverage: syncs by lane%s", counts(sync_lanes));
    $display("coverage: waypoints by address bytes 0 to 6%s", counts(waypoint_sizes));
    $display("coverage: %0d traces, %0d flushes, %0d restarts, %0d cut packets, %0d runs of 2^40", traces, flushes,
             restarts, cuts, wraps);

    if (failures == 0) $display("MODEL PASS");
    else $display("MODEL FAIL");
  end

endmodule
