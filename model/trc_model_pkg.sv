package trc_model_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int ROW_BYTES = 32;
  localparam int ATOM_CAPACITY = 8;
  localparam int ALIGN_BYTES = 8;
  localparam longint RUN_LIMIT = 64'h100_0000_0000;  // 2^40 records in one run

  // LANE CLASSES
  localparam logic [2:0] CLASS_OTHER = 3'd0;
  localparam logic [2:0] CLASS_CONDITIONAL = 3'd1;
  localparam logic [2:0] CLASS_DIRECT = 3'd2;
  localparam logic [2:0] CLASS_INDIRECT = 3'd3;
  localparam logic [2:0] CLASS_RETURN = 3'd4;
  localparam logic [2:0] CLASS_EXCEPTION = 3'd5;
  localparam logic [2:0] CLASS_INTERRUPT = 3'd6;
  localparam logic [2:0] CLASS_EXCEPTION_RETURN = 3'd7;

  // PACKET HEADERS
  localparam byte unsigned HEADER_PADDING = 8'h00;
  localparam byte unsigned HEADER_TRACE_ON = 8'h01;
  localparam byte unsigned HEADER_CYCLE_COUNT = 8'h10;
  localparam byte unsigned HEADER_ATOM = 8'h20;
  localparam byte unsigned HEADER_WAYPOINT = 8'h80;
  localparam byte unsigned HEADER_SYNC = 8'h90;
  localparam byte unsigned HEADER_ALIGN = 8'hFF;

  // RECORD TYPES
  typedef struct packed {
    logic        valid;
    logic [2:0]  class_code;
    logic        taken;
    logic [47:0] target;
  } lane_t;

  typedef lane_t [LANES-1:0] record_t;  // index 0 is the oldest lane

  typedef enum int {
    PACKET_PAD,
    PACKET_CYCLE_COUNT,
    PACKET_ATOM,
    PACKET_WAYPOINT,
    PACKET_SYNC,
    PACKET_ALIGN,
    PACKET_TRACE_ON,
    PACKET_CUT,
    PACKET_BAD
  } packet_kind_e;

  // Decoded packets carry their fields, expected packets also the run end they close.
  typedef struct {
    packet_kind_e kind;
    longint       offset;
    int           length;
    int           commit;
    longint       run_length;
    int           atom_count;
    logic [7:0]   atom_bits;
    logic [2:0]   class_code;
    int           lane;
    int           size;
    logic [47:0]  address;
    longint       closed_end;
  } packet_t;

  typedef struct {
    longint offset;
    longint count;
    int     segment;
  } completion_t;

  // BUS CONVERSION
  function automatic record_t record_from_bus(logic [511:0] bus);
    record_t record;
    for (int i = 0; i < LANES; i++) begin
      record[i].valid = bus[64*i+63];
      record[i].class_code = bus[64*i+60 +: 3];
      record[i].taken = bus[64*i+59];
      record[i].target = bus[64*i +: 48];
    end
    return record;
  endfunction

  function automatic logic [511:0] bus_from_record(record_t record, logic [87:0] reserved = '0);
    logic [511:0] bus;
    for (int i = 0; i < LANES; i++) begin
      bus[64*i +: 64] = {record[i].valid, record[i].class_code, record[i].taken, reserved[11*i +: 11], record[i].target};
    end
    return bus;
  endfunction

  // RECORD HELPERS
  function automatic bit is_waypoint(logic [2:0] class_code);
    return class_code >= CLASS_INDIRECT;
  endfunction

  function automatic bit is_trap(logic [2:0] class_code);
    return class_code == CLASS_EXCEPTION || class_code == CLASS_INTERRUPT;
  endfunction

  function automatic int commit_count(record_t record);
    int count = 0;
    for (int i = 0; i < LANES; i++) begin
      if (record[i].valid) count++;
    end
    return count;
  endfunction

  function automatic int first_waypoint(record_t record);
    for (int i = 0; i < LANES; i++) begin
      if (record[i].valid && is_waypoint(record[i].class_code)) return i;
    end
    return -1;
  endfunction

  function automatic bit holds_trap(record_t record);
    for (int i = 0; i < LANES; i++) begin
      if (record[i].valid && is_trap(record[i].class_code)) return 1;
    end
    return 0;
  endfunction

  function automatic int compressed_size(logic [47:0] target, logic [47:0] base);
    for (int size = 6; size > 0; size--) begin
      if (target[8*size-1 -: 8] != base[8*size-1 -: 8]) return size;
    end
    return 0;
  endfunction

  function automatic logic [47:0] merge_address(logic [47:0] base, logic [47:0] low, int size);
    logic [47:0] address = base;
    for (int i = 0; i < size; i++) begin
      address[8*i +: 8] = low[8*i +: 8];
    end
    return address;
  endfunction

  function automatic packet_t empty_packet(packet_kind_e kind);
    packet_t packet;
    packet.kind = kind;
    packet.offset = -1;
    packet.length = 0;
    packet.commit = 0;
    packet.run_length = 0;
    packet.atom_count = 0;
    packet.atom_bits = '0;
    packet.class_code = '0;
    packet.lane = 0;
    packet.size = 0;
    packet.address = '0;
    packet.closed_end = 0;
    return packet;
  endfunction

  function automatic string describe(packet_t packet);
    case (packet.kind)
      PACKET_PAD: return "padding";
      PACKET_CYCLE_COUNT: return $sformatf("cycle count K=%0d N=%0d", packet.commit, packet.run_length);
      PACKET_ATOM: return $sformatf("atom n=%0d bits=%02h", packet.atom_count, packet.atom_bits);
      PACKET_WAYPOINT: return $sformatf("waypoint class %0d lane %0d b=%0d address %012h", packet.class_code, packet.lane,
                                        packet.size, packet.address);
      PACKET_SYNC: return $sformatf("sync class %0d lane %0d target %012h", packet.class_code, packet.lane, packet.address);
      PACKET_ALIGN: return "alignment";
      PACKET_TRACE_ON: return "trace-on";
      PACKET_CUT: return "cut packet";
      default: return "bad packet";
    endcase
  endfunction

  // REFERENCE ENCODER
  class trc_encoder;

    // configuration and event flags
    bit config_enable;
    int sync_exponent = 4;
    bit start_pending;
    bit stop_pending;
    bit flush_pending;
    bit mark_pending;
    bit sync_pending;

    // trace state
    bit tracing;
    bit trace_on_pending;
    bit align_owed;
    bit sync_due;
    bit run_open;
    int run_commit;
    longint run_count;
    longint run_start;
    longint run_records;
    int atom_count;
    logic [7:0] atom_bits;
    longint atom_first;
    bit base_valid;
    logic [47:0] base;
    longint bytes_since_sync;
    longint record_index;

    // stream
    byte unsigned stream[$];
    bit row_marks[$];
    byte unsigned window[$];
    int window_fill;
    bit window_mark;
    bit dry;
    longint bytes_produced;
    int last_record_bytes;
    bit log_packets;
    packet_t packet_log[$];

    // records whose run and atoms are in the stream
    longint closed_end;
    longint atoms_done;
    longint checked_end;
    int segment = -1;
    longint segment_sync_end[$];
    completion_t completions[$];

    // statistics
    longint packet_count[9];
    longint fill_by_lane[LANES];
    longint trap_by_lane[LANES];
    longint sync_by_lane[LANES];
    longint waypoint_by_size[7];
    longint wrap_packets;
    longint flushes;
    longint restarts;
    longint traces;

    function new();
    endfunction

    // EVENTS
    function void enable();
      if (!config_enable) begin
        config_enable = 1;
        start_pending = 1;
      end
    endfunction

    function void disable_trace();
      if (config_enable) begin
        config_enable = 0;
        start_pending = 0;
        stop_pending = 1;
        flush_pending = 1;
      end
    endfunction

    function void flush(bit atb_mark = 1);
      flush_pending = 1;
      mark_pending |= atb_mark;
    endfunction

    function void sync_request();
      sync_pending = 1;
    endfunction

    function void set_sync_period(int exponent);
      sync_exponent = exponent;
    endfunction

    function longint sync_period();
      return longint'(1) << (sync_exponent + 8);
    endfunction

    // The partial row and the last rows_lost rows are lost, as rows still in the trace buffer are at a reset.
    function void restart(int rows_lost = 0);
      longint kept;
      window.delete();
      window_fill = 0;
      window_mark = 0;
      for (int i = 0; i < rows_lost && row_marks.size() > 0; i++) begin
        repeat (ROW_BYTES) void'(stream.pop_back());
        void'(row_marks.pop_back());
      end
      kept = stream.size();
      while (packet_log.size() > 0 && packet_log[$].offset + packet_log[$].length > kept) void'(packet_log.pop_back());
      while (completions.size() > 0 && completions[$].offset > kept) void'(completions.pop_back());
      foreach (segment_sync_end[i]) begin
        if (segment_sync_end[i] > kept) segment_sync_end[i] = -1;
      end

      tracing = 0;
      trace_on_pending = 0;
      sync_due = 0;
      run_open = 0;
      atom_count = 0;
      atom_bits = '0;
      base_valid = 0;
      bytes_since_sync = 0;
      stop_pending = 0;
      flush_pending = 0;
      mark_pending = 0;
      sync_pending = 0;
      start_pending = config_enable;
      align_owed = 1;
      restarts++;
    endfunction

    // Sets the record count of the open run, to reach the 2^40 limit in a short test.
    function void preload_run_counter(longint count);
      if (run_open) run_count = count;
    endfunction

    // RECORDS
    function void encode(record_t record);
      bit flush_now = flush_pending;
      bit mark_now = mark_pending;
      longint bytes_before = bytes_produced;
      flush_pending = 0;
      mark_pending = 0;

      if (stop_pending) begin
        stop_pending = 0;
        tracing = 0;
        close_trace(mark_now);
      end else begin
        if (start_pending) begin
          start_pending = 0;
          begin_trace();
        end
        if (tracing) begin
          encode_traced(record, flush_now, mark_now);
        end else if (flush_now) begin
          close_trace(mark_now);
        end
      end

      last_record_bytes = int'(bytes_produced - bytes_before);
      record_index++;
    endfunction

    // Bytes that the record would add in the present state; the state is left unchanged.
    function int record_bytes(record_t record);
      trc_encoder probe = new();
      probe.dry = 1;
      probe.config_enable = config_enable;
      probe.sync_exponent = sync_exponent;
      probe.start_pending = start_pending;
      probe.stop_pending = stop_pending;
      probe.flush_pending = flush_pending;
      probe.mark_pending = mark_pending;
      probe.sync_pending = sync_pending;
      probe.tracing = tracing;
      probe.trace_on_pending = trace_on_pending;
      probe.align_owed = align_owed;
      probe.sync_due = sync_due;
      probe.run_open = run_open;
      probe.run_commit = run_commit;
      probe.run_count = run_count;
      probe.run_start = run_start;
      probe.run_records = run_records;
      probe.atom_count = atom_count;
      probe.atom_bits = atom_bits;
      probe.atom_first = atom_first;
      probe.base_valid = base_valid;
      probe.base = base;
      probe.bytes_since_sync = bytes_since_sync;
      probe.record_index = record_index;
      probe.window_fill = window_fill;
      probe.encode(record);
      return probe.last_record_bytes;
    endfunction

    function void begin_trace();
      tracing = 1;
      trace_on_pending = 1;
      align_owed = 0;
      sync_due = 1;
      run_open = 0;
      atom_count = 0;
      atom_bits = '0;
      base_valid = 0;
      traces++;
      if (!dry) begin
        segment++;
        segment_sync_end.push_back(-1);
        closed_end = record_index;
        atoms_done = record_index;
        checked_end = record_index;
      end
    endfunction

    // A flush on a record that is not traced closes the run, the atoms and the row. The first entry after a
    // restart begins with an alignment even without a trace, so that a packet cut by the restart is discarded.
    function void close_trace(bit mark);
      if (align_owed) put_align(0);
      align_owed = 0;
      if (run_open) close_run();
      run_open = 0;
      if (atom_count > 0) put_atoms();
      put_padding(mark);
    endfunction

    function void encode_traced(record_t record, bit flush_now, bit mark_now);
      int commits = commit_count(record);
      int first = first_waypoint(record);
      bit take_sync;
      bit boundary;

      if (sync_pending) sync_due = 1;
      sync_pending = 0;
      if (bytes_since_sync >= sync_period()) sync_due = 1;
      take_sync = sync_due && first >= 0;
      boundary = run_open && (commits != run_commit || holds_trap(record) || take_sync || run_count >= RUN_LIMIT ||
                              flush_now);

      // entry head
      if (trace_on_pending || take_sync) put_align(trace_on_pending);
      trace_on_pending = 0;
      if (boundary) close_run();
      if (flush_now) begin
        if (atom_count > 0) put_atoms();
        put_padding(mark_now);
      end

      // run
      if (run_open && !boundary) begin
        run_count++;
        run_records++;
      end else begin
        run_open = 1;
        run_commit = commits;
        run_count = 1;
        run_start = record_index;
        run_records = 1;
      end

      // lanes in program order
      for (int i = 0; i < LANES; i++) begin
        if (!record[i].valid) continue;
        if (record[i].class_code == CLASS_CONDITIONAL) begin
          if (atom_count == 0) atom_first = record_index;
          atom_bits[atom_count] = record[i].taken;
          atom_count++;
          if (atom_count == ATOM_CAPACITY) begin
            fill_by_lane[i]++;
            put_atoms();
          end
        end else if (is_waypoint(record[i].class_code)) begin
          if (atom_count > 0) put_atoms();
          if (take_sync && i == first) put_sync(record[i], i);
          else put_waypoint(record[i], i);
        end
      end

      if (atom_count == 0) atoms_done = record_index + 1;
      else atoms_done = atom_first;
      settle();
    endfunction

    // PACKETS
    function longint stream_offset();
      return stream.size() + window_fill;
    endfunction

    function void put_byte(byte unsigned value);
      if (!dry) window.push_back(value);
      window_fill++;
      bytes_produced++;
      bytes_since_sync++;
      if (window_fill == ROW_BYTES) begin
        if (!dry) begin
          foreach (window[i]) stream.push_back(window[i]);
          row_marks.push_back(window_mark);
          window.delete();
        end
        window_fill = 0;
        window_mark = 0;
      end
    endfunction

    function void log_packet(packet_kind_e kind, longint start);
      packet_t packet;
      packet_count[kind]++;
      if (dry || !log_packets) return;
      packet = empty_packet(kind);
      packet.offset = start;
      packet.length = int'(stream_offset() - start);
      packet_log.push_back(packet);
    endfunction

    function void put_align(bit trace_on);
      longint start = stream_offset();
      repeat (ALIGN_BYTES) put_byte(HEADER_ALIGN);
      log_packet(PACKET_ALIGN, start);
      if (trace_on) begin
        start = stream_offset();
        put_byte(HEADER_TRACE_ON);
        log_packet(PACKET_TRACE_ON, start);
      end
    endfunction

    function void put_cycle_count(int commit, longint count);
      longint start = stream_offset();
      longint value = count - 1;
      put_byte(HEADER_CYCLE_COUNT + byte'(commit));
      do begin
        byte unsigned low = byte'(value & 64'h7F);
        value = value >> 7;
        if (value != 0) low |= 8'h80;
        put_byte(low);
      end while (value != 0);
      if (count == RUN_LIMIT) wrap_packets++;
      log_packet(PACKET_CYCLE_COUNT, start);
    endfunction

    function void close_run();
      put_cycle_count(run_commit, run_count);
      closed_end = run_start + run_records;
      settle();
    endfunction

    function void put_atoms();
      longint start = stream_offset();
      put_byte(HEADER_ATOM + byte'(atom_count - 1));
      put_byte(atom_bits);
      atom_count = 0;
      atom_bits = '0;
      log_packet(PACKET_ATOM, start);
      atoms_done = record_index;
      settle();
    endfunction

    function void put_padding(bit mark);
      longint start = stream_offset();
      int count = ROW_BYTES - window_fill;
      window_mark = mark;
      flushes++;
      repeat (count) put_byte(HEADER_PADDING);
      log_packet(PACKET_PAD, start);
    endfunction

    function void put_waypoint(lane_t lane, int index);
      longint start = stream_offset();
      int size = base_valid ? compressed_size(lane.target, base) : 6;
      put_byte(HEADER_WAYPOINT | byte'({lane.class_code, 4'h0}) | byte'(size));
      if (is_trap(lane.class_code)) begin
        put_byte(byte'(index));
        trap_by_lane[index]++;
      end
      for (int i = 0; i < size; i++) put_byte(lane.target[8*i +: 8]);
      base = lane.target;
      base_valid = 1;
      waypoint_by_size[size]++;
      log_packet(PACKET_WAYPOINT, start);
    endfunction

    function void put_sync(lane_t lane, int index);
      longint start = stream_offset();
      put_byte(HEADER_SYNC + byte'(lane.class_code));
      put_byte(byte'(index));
      for (int i = 0; i < 6; i++) put_byte(lane.target[8*i +: 8]);
      base = lane.target;
      base_valid = 1;
      sync_due = 0;
      bytes_since_sync = 0;
      sync_by_lane[index]++;
      if (is_trap(lane.class_code)) trap_by_lane[index]++;
      log_packet(PACKET_SYNC, start);
      if (!dry && segment_sync_end[segment] < 0) segment_sync_end[segment] = stream_offset();
    endfunction

    function void settle();
      longint reach = (closed_end < atoms_done) ? closed_end : atoms_done;
      completion_t done;
      if (dry || reach <= checked_end) return;
      done.offset = stream_offset();
      done.count = reach - checked_end;
      done.segment = segment;
      completions.push_back(done);
      checked_end = reach;
    endfunction

    // RESULTS
    function int row_count();
      return row_marks.size();
    endfunction

    function logic [255:0] row(int index);
      logic [255:0] bits;
      for (int i = 0; i < ROW_BYTES; i++) bits[8*i +: 8] = stream[ROW_BYTES*index + i];
      return bits;
    endfunction

    // Records that a decoder of the committed rows can check: run closed, atoms sent, first sync of their trace sent.
    function longint complete_records();
      longint total = 0;
      longint kept = stream.size();
      foreach (completions[i]) begin
        longint sync_end = segment_sync_end[completions[i].segment];
        if (completions[i].offset <= kept && sync_end >= 0 && sync_end <= kept) total += completions[i].count;
      end
      return total;
    endfunction

  endclass

  // DECODER AND CHECKER
  class trc_checker;

    typedef enum int {IDLE, LOCATING, TRACKING, RESYNC} state_e;

    // results
    int errors;
    string first_errors[$];
    int error_limit = 8;
    longint records_checked;
    int segments;
    longint first_checked_index = -1;
    longint last_checked_index = -1;
    longint last_closed_index = -1;
    longint sync_packets;
    longint padding_bytes;
    longint bytes_seen;
    longint cut_packets;
    longint records_seen;
    longint longest_sync_gap;  // bytes from one sync to the next in a trace
    longint last_sync_offset = -1;
    bit keep_history;  // needed by decode_from_offset

    // records
    record_t records[$];
    longint record_base;
    record_t history_records[$];
    byte unsigned history_bytes[$];
    longint run_preload[longint];

    // byte decoder
    byte unsigned bytes[$];
    longint byte_base;
    longint byte_end;
    longint ff_run_start = -1;
    longint align_starts[$];
    longint decode_pos;
    longint align_end = -1;
    bit hunting;
    bit finished;
    packet_t packets[$];
    int waiting_packets;  // packets left when the trace last had to wait

    // trace state
    state_e state = IDLE;
    longint search_from;
    int locate_scan;
    longint locate_sum;

    // shadow encoder
    longint cursor;
    int lane_start;
    bit start_record;
    bit sync_owed;
    bit after_padding;
    bit run_open;
    int run_commit;
    longint run_count;
    longint run_start;
    longint run_records;
    int atom_count;
    logic [7:0] atom_bits;
    longint atom_first;
    bit base_valid;
    logic [47:0] base;
    longint closed_end;
    longint atoms_done;
    longint checked_end;

    // open entry
    bit entry_open;
    packet_t expected[$];
    int expected_pos;
    bit next_run_open;
    int next_run_commit;
    longint next_run_count;
    longint next_run_start;
    longint next_run_records;
    int next_atom_count;
    logic [7:0] next_atom_bits;
    longint next_atom_first;
    bit next_took_sync;

    function new();
    endfunction

    // INPUTS
    function void add_record(record_t record);
      if (keep_history) history_records.push_back(record);
      records.push_back(record);
      records_seen++;
      process();
    endfunction

    function void add_byte(byte unsigned value);
      longint position = byte_end;
      if (keep_history) history_bytes.push_back(value);
      bytes.push_back(value);
      byte_end++;
      bytes_seen++;
      if (value == HEADER_ALIGN) begin
        if (ff_run_start < 0) ff_run_start = position;
      end else if (ff_run_start >= 0) begin
        if (position - ff_run_start >= ALIGN_BYTES) align_starts.push_back(position - ALIGN_BYTES);
        ff_run_start = -1;
      end
      decode();
      if (packets.size() != waiting_packets) process();
    endfunction

    // Ends the stream, so that the last records are checked without waiting for later packets.
    function void finish();
      if (ff_run_start >= 0 && byte_end - ff_run_start >= ALIGN_BYTES) align_starts.push_back(byte_end - ALIGN_BYTES);
      ff_run_start = -1;
      finished = 1;
      decode();
      process();
    endfunction

    // After record index joins its run the run counter is set to count, as the encoder's preload does.
    function void preload_run(longint index, longint count);
      run_preload[index] = count;
    endfunction

    // An alignment followed by trace-on or padding starts a new stretch of the stream after a reset.
    function bit restart_at(int index);
      if (index + 1 >= packets.size() || packets[index].kind != PACKET_ALIGN) return 0;
      return packets[index+1].kind == PACKET_TRACE_ON || packets[index+1].kind == PACKET_PAD;
    endfunction

    function void fail(string text);
      errors++;
      if (first_errors.size() < error_limit) first_errors.push_back(text);
    endfunction

    // Records are placed only once the first sync of their trace has been decoded.
    function bit trace_located();
      return state == TRACKING;
    endfunction

    function record_t record_at(longint index);
      return records[index - record_base];
    endfunction

    // BYTE DECODER
    function byte unsigned byte_at(longint position);
      return bytes[position - byte_base];
    endfunction

    function void emit(packet_t packet);
      if (packet.kind == PACKET_SYNC) begin
        sync_packets++;
        if (last_sync_offset >= 0 && packet.offset - last_sync_offset > longest_sync_gap)
          longest_sync_gap = packet.offset - last_sync_offset;
        last_sync_offset = packet.offset;
      end
      if (packet.kind == PACKET_TRACE_ON) last_sync_offset = -1;
      if (packet.kind == PACKET_PAD) padding_bytes += packet.length;
      if (packet.kind == PACKET_CUT) cut_packets++;
      packets.push_back(packet);
    endfunction

    function void bad(longint position, string text);
      packet_t packet = empty_packet(PACKET_BAD);
      packet.offset = position;
      fail($sformatf("byte %0d: %s", position, text));
      emit(packet);
      hunting = 1;
      decode_pos = position + 1;
    endfunction

    function void cut(longint position, longint align_start);
      packet_t packet = empty_packet(PACKET_CUT);
      packet.offset = position;
      packet.length = int'(align_start - position);
      emit(packet);
      decode_pos = align_start;
    endfunction

    function void decode();
      forever begin
        longint limit = (ff_run_start >= 0) ? ff_run_start : byte_end;
        longint next_align;
        while (align_starts.size() > 0 && align_starts[0] < decode_pos) void'(align_starts.pop_front());
        next_align = (align_starts.size() > 0) ? align_starts[0] : -1;

        if (hunting) begin
          if (next_align < 0) begin
            if (limit > decode_pos) decode_pos = limit;
            break;
          end
          decode_pos = next_align;
          hunting = 0;
        end
        if (decode_pos >= limit) break;

        if (decode_pos == next_align) begin
          packet_t packet = empty_packet(PACKET_ALIGN);
          packet.offset = decode_pos;
          packet.length = ALIGN_BYTES;
          emit(packet);
          decode_pos += ALIGN_BYTES;
          align_end = decode_pos;
          continue;
        end
        if (!decode_packet(limit, next_align)) break;
      end
      while (byte_base < decode_pos && bytes.size() > 0) begin
        void'(bytes.pop_front());
        byte_base++;
      end
    endfunction

    // Returns 0 while the packet's bytes are not all known.
    function bit decode_packet(longint limit, longint next_align);
      longint start = decode_pos;
      byte unsigned header = byte_at(start);
      packet_t packet = empty_packet(PACKET_BAD);
      int length = 0;
      packet.offset = start;

      // 0xFF bytes ahead of an alignment are the rest of a cut packet
      if (header == HEADER_ALIGN) begin
        if (next_align > start) begin
          bit all_ff = 1;
          for (longint position = start; position < next_align; position++) begin
            if (byte_at(position) != HEADER_ALIGN) begin
              all_ff = 0;
              break;
            end
          end
          if (all_ff) begin
            cut(start, next_align);
            return 1;
          end
        end
        bad(start, "0xFF outside an alignment packet");
        return 1;
      end

      // padding runs to the end of its row
      if (header == HEADER_PADDING) begin
        longint row_end = (start / ROW_BYTES + 1) * ROW_BYTES;
        if (row_end > byte_end) return 0;
        for (longint position = start; position < row_end; position++) begin
          if (byte_at(position) != HEADER_PADDING) begin
            bad(position, "padding does not reach the end of its row");
            return 1;
          end
        end
        packet.kind = PACKET_PAD;
        packet.length = int'(row_end - start);
        emit(packet);
        decode_pos = row_end;
        return 1;
      end

      if (header == HEADER_TRACE_ON) begin
        if (align_end != start) begin
          bad(start, "trace-on not directly after an alignment");
          return 1;
        end
        packet.kind = PACKET_TRACE_ON;
        packet.length = 1;
        emit(packet);
        decode_pos = start + 1;
        return 1;
      end

      if (header >= HEADER_CYCLE_COUNT && header <= HEADER_CYCLE_COUNT + 8) begin
        longint value = 0;
        for (int i = 1; i <= 6; i++) begin
          byte unsigned payload;
          if (next_align >= 0 && start + i >= next_align) begin
            cut(start, next_align);
            return 1;
          end
          if (start + i >= limit) return 0;
          payload = byte_at(start + i);
          value |= longint'(payload & 8'h7F) << (7 * (i - 1));
          if (!payload[7]) begin
            length = i + 1;
            break;
          end
        end
        if (length == 0) begin
          bad(start, "cycle count longer than 7 bytes");
          return 1;
        end
        if (length > 2 && byte_at(start + length - 1) == 0) begin
          bad(start, "cycle count run length not in its shortest form");
          return 1;
        end
        if (value >= RUN_LIMIT) begin
          bad(start, "cycle count run length above 2^40");
          return 1;
        end
        packet.kind = PACKET_CYCLE_COUNT;
        packet.length = length;
        packet.commit = header - HEADER_CYCLE_COUNT;
        packet.run_length = value + 1;
        emit(packet);
        decode_pos = start + length;
        return 1;
      end

      if (header >= HEADER_ATOM && header <= HEADER_ATOM + 7) begin
        packet.kind = PACKET_ATOM;
        length = 2;
      end else if (header >= HEADER_SYNC + 3 && header <= HEADER_SYNC + 7) begin
        packet.kind = PACKET_SYNC;
        packet.class_code = header[2:0];
        length = 8;
      end else if (header[7] && header[6:4] >= CLASS_INDIRECT && header[3:0] <= 6) begin
        packet.kind = PACKET_WAYPOINT;
        packet.class_code = header[6:4];
        packet.size = header[3:0];
        length = 1 + packet.size + (is_trap(packet.class_code) ? 1 : 0);
      end else begin
        bad(start, $sformatf("reserved header %02h", header));
        return 1;
      end

      if (next_align >= 0 && next_align < start + length) begin
        cut(start, next_align);
        return 1;
      end
      if (start + length > limit) return 0;

      // fields
      if (packet.kind == PACKET_ATOM) begin
        packet.atom_count = header - HEADER_ATOM + 1;
        packet.atom_bits = byte_at(start + 1);
        if ((packet.atom_bits >> packet.atom_count) != 0) begin
          bad(start, "atom bits above the atom count");
          return 1;
        end
      end else if (packet.kind == PACKET_SYNC) begin
        packet.lane = byte_at(start + 1);
        for (int i = 0; i < 6; i++) packet.address[8*i +: 8] = byte_at(start + 2 + i);
      end else begin
        int first = 1;
        if (is_trap(packet.class_code)) begin
          packet.lane = byte_at(start + 1);
          first = 2;
        end
        for (int i = 0; i < packet.size; i++) packet.address[8*i +: 8] = byte_at(start + first + i);
      end
      if (packet.lane > LANES - 1) begin
        bad(start, $sformatf("lane byte %0d", packet.lane));
        return 1;
      end
      packet.length = length;
      emit(packet);
      decode_pos = start + length;
      return 1;
    endfunction

    // TRACE
    function void process();
      bit progress = 1;
      while (progress) begin
        case (state)
          IDLE: progress = step_idle();
          LOCATING: progress = step_locating();
          TRACKING: progress = step_tracking();
          default: progress = step_resync();
        endcase
      end
      drop_records();
      waiting_packets = packets.size();
    endfunction

    function void drop_records();
      longint keep_from = (state == TRACKING) ? cursor : search_from;
      while (record_base < keep_from && records.size() > 0) begin
        void'(records.pop_front());
        if (!keep_history && run_preload.exists(record_base)) run_preload.delete(record_base);
        record_base++;
      end
    endfunction

    function void drop_packets(int count);
      repeat (count) void'(packets.pop_front());
    endfunction

    function void end_segment(state_e next);
      entry_open = 0;
      search_from = cursor;
      state = next;
    endfunction

    // Between traces only padding and the start of a trace may appear.
    function bit step_idle();
      if (packets.size() == 0) return 0;
      case (packets[0].kind)
        PACKET_PAD, PACKET_CUT: begin
          drop_packets(1);
        end
        PACKET_ALIGN: begin
          if (packets.size() < 2) begin
            if (!finished) return 0;
            drop_packets(1);
          end else if (packets[1].kind == PACKET_TRACE_ON) begin
            drop_packets(2);
            begin_locating();
          end else if (packets[1].kind == PACKET_PAD) begin
            drop_packets(1);
          end else begin
            fail($sformatf("byte %0d: alignment without trace-on outside a trace", packets[0].offset));
            state = RESYNC;
          end
        end
        PACKET_BAD: begin
          drop_packets(1);
          state = RESYNC;
        end
        default: begin
          fail($sformatf("byte %0d: %s outside a trace", packets[0].offset, describe(packets[0])));
          drop_packets(1);
          state = RESYNC;
        end
      endcase
      return 1;
    endfunction

    function void begin_locating();
      state = LOCATING;
      locate_scan = 0;
      locate_sum = 0;
    endfunction

    // A trace is placed in the records at its first sync, less the runs decoded ahead of it.
    function bit step_locating();
      while (locate_scan < packets.size()) begin
        packet_t packet = packets[locate_scan];
        case (packet.kind)
          PACKET_CYCLE_COUNT: begin
            locate_sum += packet.run_length;
            locate_scan++;
          end
          PACKET_ALIGN: begin
            if (locate_scan + 1 >= packets.size()) begin
              if (!finished) return 0;
              locate_scan++;
            end else if (packets[locate_scan+1].kind == PACKET_TRACE_ON) begin
              drop_packets(locate_scan + 2);
              begin_locating();
              return 1;
            end else if (packets[locate_scan+1].kind == PACKET_PAD) begin
              drop_packets(locate_scan);
              state = IDLE;
              return 1;
            end else begin
              locate_scan++;
            end
          end
          PACKET_SYNC: begin
            locate();
            return 1;
          end
          PACKET_WAYPOINT: begin
            fail($sformatf("byte %0d: waypoint before the first sync of a trace", packet.offset));
            drop_packets(locate_scan + 1);
            state = RESYNC;
            return 1;
          end
          PACKET_CUT: begin
            drop_packets(locate_scan + 1);
            state = IDLE;
            return 1;
          end
          PACKET_BAD: begin
            drop_packets(locate_scan + 1);
            state = RESYNC;
            return 1;
          end
          default: locate_scan++;
        endcase
      end
      return 0;
    endfunction

    function longint find_sync_record(longint from, packet_t sync);
      longint index = (from > record_base) ? from : record_base;
      for (; index < record_base + records.size(); index++) begin
        record_t record = record_at(index);
        int first = first_waypoint(record);
        if (first == sync.lane && record[first].class_code == sync.class_code && record[first].target == sync.address)
          return index;
      end
      return -1;
    endfunction

    function void locate();
      packet_t sync = packets[locate_scan];
      longint index = find_sync_record(search_from + locate_sum, sync);
      if (index < 0) begin
        fail($sformatf("byte %0d: first sync of a trace matches no record (%s)", sync.offset, describe(sync)));
        drop_packets(locate_scan + 1);
        state = RESYNC;
        return;
      end
      segments++;
      cursor = index - locate_sum;
      lane_start = 0;
      start_record = 1;
      sync_owed = 1;
      after_padding = 0;
      run_open = 0;
      atom_count = 0;
      atom_bits = '0;
      base_valid = 0;
      entry_open = 0;
      closed_end = cursor;
      atoms_done = cursor;
      checked_end = cursor;
      state = TRACKING;
    endfunction

    // After an error or from an arbitrary offset, checking starts again at an alignment and its sync.
    function bit step_resync();
      if (packets.size() == 0) return 0;
      if (packets[0].kind != PACKET_ALIGN) begin
        drop_packets(1);
        return 1;
      end
      if (packets.size() < 2) begin
        if (!finished) return 0;
        drop_packets(1);
        return 1;
      end
      if (packets[1].kind == PACKET_TRACE_ON) begin
        drop_packets(2);
        begin_locating();
        return 1;
      end
      if (packets[1].kind == PACKET_PAD) begin
        drop_packets(1);
        return 1;
      end
      for (int j = 1; j < packets.size() && j < 8; j++) begin
        packet_kind_e kind = packets[j].kind;
        if (kind == PACKET_SYNC) begin
          start_at_sync(j);
          return 1;
        end
        if (kind != PACKET_CYCLE_COUNT && kind != PACKET_ATOM && kind != PACKET_PAD) begin
          drop_packets(1);
          return 1;
        end
      end
      if (packets.size() >= 8 || finished) begin
        drop_packets(1);
        return 1;
      end
      return 0;
    endfunction

    // The atoms of the sync's own record before its lane end the atom packets ahead of the sync.
    function void start_at_sync(int sync_index);
      packet_t sync = packets[sync_index];
      logic decoded[$];
      logic wanted[$];
      longint index = find_sync_record(search_from, sync);
      record_t record;

      if (index < 0) begin
        fail($sformatf("byte %0d: sync matches no record (%s)", sync.offset, describe(sync)));
        drop_packets(1);
        return;
      end
      record = record_at(index);
      for (int j = 1; j < sync_index; j++) begin
        if (packets[j].kind == PACKET_ATOM) begin
          for (int i = 0; i < packets[j].atom_count; i++) decoded.push_back(packets[j].atom_bits[i]);
        end
      end
      for (int i = 0; i < sync.lane; i++) begin
        if (record[i].valid && record[i].class_code == CLASS_CONDITIONAL) wanted.push_back(record[i].taken);
      end
      if (wanted.size() > decoded.size()) begin
        fail($sformatf("record %0d: %0d atoms ahead of its sync, %0d decoded", index, wanted.size(), decoded.size()));
        drop_packets(1);
        return;
      end
      foreach (wanted[i]) begin
        if (wanted[i] !== decoded[decoded.size() - wanted.size() + i]) begin
          fail($sformatf("record %0d: atoms ahead of its sync differ", index));
          drop_packets(1);
          return;
        end
      end

      segments++;
      cursor = index;
      lane_start = sync.lane + 1;
      start_record = 0;
      sync_owed = 0;
      after_padding = 0;
      run_open = 1;
      run_commit = commit_count(record);
      run_count = run_preload.exists(index) ? run_preload[index] : 1;
      run_start = index;
      run_records = 1;
      atom_count = 0;
      atom_bits = '0;
      base = sync.address;
      base_valid = 1;
      entry_open = 0;
      closed_end = index;
      atoms_done = index;
      checked_end = index;
      drop_packets(sync_index + 1);
      state = TRACKING;
    endfunction

    // SHADOW ENCODER
    function void expect_packet(packet_t packet);
      expected.push_back(packet);
    endfunction

    function void expect_atoms();
      packet_t packet = empty_packet(PACKET_ATOM);
      packet.atom_count = next_atom_count;
      packet.atom_bits = next_atom_bits;
      expect_packet(packet);
      next_atom_count = 0;
      next_atom_bits = '0;
    endfunction

    // The packets that record cursor must produce, for the given sync and flush choices.
    function void build_entry(record_t record, bit sync_here, bit flush_here);
      int commits = commit_count(record);
      int first = first_waypoint(record);
      logic [47:0] address = base;
      packet_t packet;

      expected.delete();
      next_run_open = run_open;
      next_run_commit = run_commit;
      next_run_count = run_count;
      next_run_start = run_start;
      next_run_records = run_records;
      next_atom_count = atom_count;
      next_atom_bits = atom_bits;
      next_atom_first = atom_first;
      next_took_sync = 0;

      if (lane_start == 0) begin
        bit boundary = run_open && (commits != run_commit || holds_trap(record) || sync_here ||
                                    run_count >= RUN_LIMIT || flush_here);
        if (sync_here && !start_record) expect_packet(empty_packet(PACKET_ALIGN));
        if (boundary) begin
          packet = empty_packet(PACKET_CYCLE_COUNT);
          packet.commit = run_commit;
          packet.run_length = run_count;
          packet.closed_end = run_start + run_records;
          expect_packet(packet);
        end
        if (flush_here) begin
          if (next_atom_count > 0) expect_atoms();
          expect_packet(empty_packet(PACKET_PAD));
        end
        if (run_open && !boundary) begin
          next_run_count++;
          next_run_records++;
        end else begin
          next_run_open = 1;
          next_run_commit = commits;
          next_run_count = 1;
          next_run_start = cursor;
          next_run_records = 1;
        end
        if (run_preload.exists(cursor)) next_run_count = run_preload[cursor];
      end

      for (int i = lane_start; i < LANES; i++) begin
        if (!record[i].valid) continue;
        if (record[i].class_code == CLASS_CONDITIONAL) begin
          if (next_atom_count == 0) next_atom_first = cursor;
          next_atom_bits[next_atom_count] = record[i].taken;
          next_atom_count++;
          if (next_atom_count == ATOM_CAPACITY) expect_atoms();
        end else if (is_waypoint(record[i].class_code)) begin
          if (next_atom_count > 0) expect_atoms();
          packet = empty_packet((sync_here && i == first) ? PACKET_SYNC : PACKET_WAYPOINT);
          packet.class_code = record[i].class_code;
          packet.lane = i;
          packet.address = record[i].target;
          packet.size = compressed_size(record[i].target, address);
          if (packet.kind == PACKET_SYNC) next_took_sync = 1;
          expect_packet(packet);
          address = record[i].target;
        end
      end
    endfunction

    function string compare(packet_t want, packet_t got);
      bit same = want.kind == got.kind;
      if (same) begin
        case (want.kind)
          PACKET_CYCLE_COUNT: same = got.commit == want.commit && got.run_length == want.run_length;
          PACKET_ATOM: same = got.atom_count == want.atom_count && got.atom_bits === want.atom_bits;
          PACKET_SYNC: same = got.class_code == want.class_code && got.lane == want.lane && got.address === want.address;
          PACKET_WAYPOINT: same = got.class_code == want.class_code && (!is_trap(want.class_code) || got.lane == want.lane);
          default: ;
        endcase
      end
      if (!same) return $sformatf("expected %s, got %s", describe(want), describe(got));

      if (want.kind == PACKET_WAYPOINT) begin
        logic [47:0] target = merge_address(base, got.address, got.size);
        if (!base_valid) return "waypoint with no base address";
        if (target !== want.address) return $sformatf("expected target %012h, decoded %012h from %s", want.address,
                                                      target, describe(got));
        if (got.size != want.size) return $sformatf("waypoint to %012h carries %0d address bytes, %0d needed", target,
                                                    got.size, want.size);
      end
      return "";
    endfunction

    function void settle();
      longint reach = (closed_end < atoms_done) ? closed_end : atoms_done;
      if (reach <= checked_end) return;
      records_checked += reach - checked_end;
      if (first_checked_index < 0) first_checked_index = checked_end;
      last_checked_index = reach - 1;
      checked_end = reach;
    endfunction

    function void apply(packet_t want, packet_t got);
      case (want.kind)
        PACKET_CYCLE_COUNT: begin
          closed_end = want.closed_end;
          if (closed_end - 1 > last_closed_index) last_closed_index = closed_end - 1;
          settle();
        end
        PACKET_ATOM: begin
          atoms_done = cursor;
          settle();
        end
        PACKET_WAYPOINT, PACKET_SYNC: begin
          base = want.address;
          base_valid = 1;
        end
        default: ;
      endcase
      after_padding = got.kind == PACKET_PAD;
    endfunction

    // Chooses the sync and flush cases for record cursor from the packets ahead. Returns 0 to wait.
    function bit open_entry();
      record_t record;
      int count = packets.size();
      bit sync_here = 0;
      bit flush_here = 0;
      int pad_index;

      if (cursor >= record_base + records.size()) return 0;
      record = record_at(cursor);

      // a new trace, a cut stream or a decode error ends this one
      if (count > 0) begin
        case (packets[0].kind)
          PACKET_ALIGN: begin
            if (count < 2 && !finished) return 0;
            if (restart_at(0)) begin
              end_segment(IDLE);
              return 1;
            end
          end
          PACKET_CUT: begin
            end_segment(IDLE);
            return 1;
          end
          PACKET_BAD: begin
            end_segment(RESYNC);
            return 1;
          end
          default: ;
        endcase
      end

      if (lane_start == 0) begin
        if (first_waypoint(record) >= 0) begin
          if (count == 0 && !finished) return 0;
          sync_here = sync_owed || (count > 0 && packets[0].kind == PACKET_ALIGN);
        end

        // flush when the flush prefix matches the packets ahead, or matches up to where a reset cut the stream
        pad_index = (sync_here && !start_record) + run_open + (atom_count > 0);
        flush_here = 1;
        if (count > pad_index && packets[pad_index].kind != PACKET_PAD) begin
          flush_here = 0;
          for (int j = 1; j <= pad_index; j++) begin
            if (packets[j].kind == PACKET_CUT || packets[j].kind == PACKET_ALIGN) flush_here = 1;
          end
        end
        if (flush_here) build_entry(record, sync_here, 1);
        else expected.delete();
        foreach (expected[j]) begin
          if (j >= count) begin
            if (!finished) return 0;
            flush_here = 0;
            break;
          end
          if (j > 0 && packets[j].kind == PACKET_ALIGN && j + 1 >= count && !finished) return 0;
          if (j > 0 && (packets[j].kind == PACKET_CUT || restart_at(j))) break;
          if (compare(expected[j], packets[j]) != "") begin
            flush_here = 0;
            break;
          end
          if (expected[j].kind == PACKET_PAD) break;
        end

        // padding that no traced record can explain follows a disable
        if (!flush_here && after_padding && count > 0 && packets[0].kind == PACKET_PAD) begin
          end_segment(IDLE);
          return 1;
        end
      end

      build_entry(record, sync_here, flush_here);
      entry_open = 1;
      expected_pos = 0;
      return 1;
    endfunction

    function void close_entry();
      run_open = next_run_open;
      run_commit = next_run_commit;
      run_count = next_run_count;
      run_start = next_run_start;
      run_records = next_run_records;
      atom_count = next_atom_count;
      atom_bits = next_atom_bits;
      atom_first = next_atom_first;
      if (next_took_sync) sync_owed = 0;
      atoms_done = (atom_count == 0) ? cursor + 1 : atom_first;
      settle();
      start_record = 0;
      lane_start = 0;
      entry_open = 0;
      cursor++;
    endfunction

    function bit step_tracking();
      bit progress = 0;
      if (!entry_open) begin
        if (!open_entry()) return 0;
        if (state != TRACKING) return 1;
        progress = 1;
      end

      while (expected_pos < expected.size()) begin
        packet_t want = expected[expected_pos];
        packet_t got;
        string mismatch;
        if (packets.size() == 0) return progress;
        got = packets[0];
        mismatch = compare(want, got);
        if (mismatch != "") begin
          if (got.kind == PACKET_ALIGN && want.kind != PACKET_ALIGN) begin
            if (packets.size() < 2 && !finished) return progress;
            if (restart_at(0)) begin
              end_segment(IDLE);
              return 1;
            end
          end
          if (got.kind == PACKET_CUT || (got.kind == PACKET_PAD && after_padding)) begin
            end_segment(IDLE);
            return 1;
          end
          if (got.kind != PACKET_BAD) fail($sformatf("record %0d, byte %0d: %s", cursor, got.offset, mismatch));
          end_segment(RESYNC);
          return 1;
        end
        apply(want, got);
        drop_packets(1);
        expected_pos++;
        progress = 1;
      end

      close_entry();
      return 1;
    endfunction

    // DECODE FROM AN OFFSET
    function void start_at_offset(longint offset);
      byte_base = offset;
      byte_end = offset;
      decode_pos = offset;
      hunting = 1;
      state = RESYNC;
    endfunction

    function void decode_from_offset(int offset, output int error_count, output longint checked);
      trc_checker decoder = new();
      if (!keep_history) begin
        error_count = 1;
        checked = 0;
        return;
      end
      foreach (history_records[i]) decoder.records.push_back(history_records[i]);
      foreach (run_preload[index]) decoder.run_preload[index] = run_preload[index];
      decoder.records_seen = history_records.size();
      decoder.start_at_offset(offset);
      for (int i = offset; i < history_bytes.size(); i++) decoder.add_byte(history_bytes[i]);
      decoder.finish();
      error_count = decoder.errors;
      checked = decoder.records_checked;
    endfunction

    function string summary();
      string text = $sformatf("records %0d seen %0d checked (%0d..%0d, closed to %0d), %0d traces, %0d bytes, %0d syncs, %0d padding, %0d cut, %0d errors",
                              records_seen, records_checked, first_checked_index, last_checked_index, last_closed_index,
                              segments, bytes_seen, sync_packets, padding_bytes, cut_packets, errors);
      foreach (first_errors[i]) text = {text, "\n  ", first_errors[i]};
      return text;
    endfunction

  endclass

  // STALL COUNTER
  localparam real STALLS_AGE_MIN_NS = 30.0;       // age of the snapshot that a STALLS_LO read returns
  localparam real STALLS_AGE_MAX_NS = 90.0;
  localparam real ENABLE_COPY_MIN_NS = 20.0;      // served CTRL write to the core copy of ENABLE
  localparam real ENABLE_COPY_MAX_NS = 70.0;
  // The interface specification gives no figure for these three, so they are our own bounds.
  localparam real SERVE_SPREAD_NS = 10.0;         // the node may take a register value at either of its two stages
  localparam real RING_RESET_COPY_NS = 100.0;     // ring_rst_n release to the core copy of the reset values
  localparam real SNAPSHOT_RESUME_NS = 90.0;      // release of a core or ring reset to the next snapshot
  localparam real STALLS_HISTORY_NS = 400.0;

  // Possible counts, kept apart for each value that the core copy of ENABLE may hold.
  typedef struct packed {
    bit        valid;
    bit [15:0] low;
    bit [15:0] high;
  } stall_span_t;

  typedef struct {
    real         at;
    bit          held;      // core domain in reset, so no snapshot is taken
    stall_span_t span [2];
  } stall_sample_t;

  typedef struct {
    real start;
    real finish;
    bit  value;
  } copy_window_t;

  class trc_stall_counter;

    real core_period = 0.68966;
    stall_span_t span [2];
    bit settled = 1'b0;            // core copy of ENABLE once every copy in flight has arrived
    copy_window_t windows[$];      // copies in flight, oldest first
    stall_sample_t samples[$];
    bit core_held = 1'b0;
    bit ring_held = 1'b0;
    bit awaiting_copy = 1'b0;
    real core_reset_start = -1.0e9;
    real core_reset_end = -1.0e9;
    real ring_reset_end = -1.0e9;
    stall_span_t stale[$];         // snapshots that a core reset may leave in the ring domain
    bit [255:0] hold = 256'd1;     // possible values of the STALLS_HI holding register

    function new();
      span[0] = '{1'b1, 16'd0, 16'd0};
      span[1] = '{1'b0, 16'd0, 16'd0};
    endfunction

    static function stall_span_t merge_span(stall_span_t first, stall_span_t second);
      if (!first.valid) return second;
      if (!second.valid) return first;
      return '{1'b1, first.low < second.low ? first.low : second.low, first.high > second.high ? first.high : second.high};
    endfunction

    static function bit [15:0] add_one(bit [15:0] value);
      return value == 16'hFFFF ? value : value + 16'd1;
    endfunction

    // High bytes h with {h, value} inside the span, or every high byte of the span when the low byte is unknown.
    static function bit [255:0] high_bytes(stall_span_t span, bit [7:0] value, bit known);
      bit [255:0] result = '0;
      int first;
      int last;
      if (!span.valid) return result;
      if (known) begin
        first = (int'(span.low) - int'(value) + 255) >>> 8;
        last = (int'(span.high) - int'(value)) >>> 8;
      end else begin
        first = span.low[15:8];
        last = span.high[15:8];
      end
      if (first < 0) first = 0;
      for (int h = first; h <= last; h++) result[h] = 1'b1;
      return result;
    endfunction

    function void add_sample(real now, bit held);
      stall_sample_t sample;
      sample.at = now;
      sample.held = held;
      sample.span = span;
      samples.push_back(sample);
      while (samples.size() > 0 && samples[0].at < now - STALLS_HISTORY_NS) void'(samples.pop_front());
    endfunction

    // Copies that must have arrived fix the settled value.
    function void retire_windows(real now);
      int last = -1;
      foreach (windows[i]) if (windows[i].finish < now) last = i;
      if (last < 0) return;
      settled = windows[last].value;
      repeat (last + 1) void'(windows.pop_front());
    endfunction

    // COPIES
    function void enable_written(real served, bit value);
      windows.push_back('{served + ENABLE_COPY_MIN_NS, served + SERVE_SPREAD_NS + ENABLE_COPY_MAX_NS, value});
    endfunction

    // A ring reset may drop a copy in flight, so every open window stays open until the copy of the reset values
    // has arrived. The cleared snapshot stays 0 while the core domain is in reset.
    function void ring_reset_begin();
      ring_held = 1;
      hold = 256'd1;
      foreach (windows[i]) windows[i].finish = 1.0e18;
      windows.push_back('{1.0e18, 1.0e18, 1'b0});
      if (core_held) begin
        stale.delete();
        stale.push_back('{1'b1, 16'd0, 16'd0});
      end
    endfunction

    function void ring_reset_finish(real now);
      ring_held = 0;
      ring_reset_end = now;
      foreach (windows[i]) begin
        if (windows[i].start > 1.0e17) windows[i].start = now - SERVE_SPREAD_NS;
        if (windows[i].finish > 1.0e17) windows[i].finish = now + RING_RESET_COPY_NS;
      end
    endfunction

    // CORE EDGES
    // Called at every core_clk edge with retire_stall as it was in the cycle that ends at the edge.
    function void core_edge(real now, bit stall, bit in_reset);
      stall_span_t next [2];
      bit [1:0] open;
      bit [1:0] possible;
      int last;

      if (in_reset) begin
        if (!core_held) begin
          core_held = 1;
          core_reset_start = now;
          stale.delete();
          if (!ring_held)
            foreach (samples[i])
              if (!samples[i].held && samples[i].at >= now - STALLS_AGE_MAX_NS - SERVE_SPREAD_NS - core_period) begin
                if (samples[i].span[0].valid) stale.push_back(samples[i].span[0]);
                if (samples[i].span[1].valid) stale.push_back(samples[i].span[1]);
              end
          if (ring_held || now < ring_reset_end + SNAPSHOT_RESUME_NS) stale.push_back('{1'b1, 16'd0, 16'd0});
        end
        span[0] = '{1'b1, 16'd0, 16'd0};
        span[1] = '{1'b0, 16'd0, 16'd0};
        awaiting_copy = 1;
        add_sample(now, 1);
        return;
      end
      if (core_held) begin
        core_held = 0;
        core_reset_end = now;
      end
      retire_windows(now);

      // The copy that ends a core reset shows only when retire_stall falls, two edges after it. With ENABLE set,
      // the two cycles in between were counted, so the last two samples are completed here.
      if (awaiting_copy) begin
        if (!stall) begin
          awaiting_copy = 0;
          possible = '0;
          possible[settled] = 1'b1;
          foreach (windows[i]) possible[windows[i].value] = 1'b1;
          last = samples.size() - 1;
          if (possible[1]) begin
            span[1] = '{1'b1, 16'd2, 16'd2};
            if (last >= 1) begin
              samples[last].span[1] = '{1'b1, 16'd2, 16'd2};
              samples[last - 1].span[1] = '{1'b1, 16'd1, 16'd1};
            end
          end
          if (!possible[0]) begin
            span[0].valid = 1'b0;
            if (last >= 1) begin
              samples[last].span[0].valid = 1'b0;
              samples[last - 1].span[0].valid = 1'b0;
            end
          end
        end
        add_sample(now, 0);
        return;
      end

      // Count
      if (stall && span[1].valid) span[1] = '{1'b1, add_one(span[1].low), add_one(span[1].high)};

      // Copy changes at this edge
      open = '0;
      foreach (windows[i]) if (windows[i].start <= now) open[windows[i].value] = 1'b1;
      possible = open;
      possible[settled] = 1'b1;
      next[0] = possible[0] ? span[0] : '0;
      next[1] = possible[1] ? span[1] : '0;
      if (span[0].valid && (open[1] || !possible[0])) next[1] = merge_span(next[1], '{1'b1, 16'd0, 16'd0});
      if (span[1].valid && (open[0] || !possible[1])) next[0] = merge_span(next[0], span[1]);
      span = next;
      add_sample(now, 0);
    endfunction

    // READS
    // High bytes that a STALLS_LO read of this value may load, for a read whose data byte reached the node at
    // the ring edge served. An empty result means the value is not possible.
    function bit [255:0] low_read(real served, bit [7:0] value, bit known);
      bit [255:0] result = '0;
      foreach (samples[i])
        if (!samples[i].held && samples[i].at >= served - STALLS_AGE_MAX_NS - core_period
            && samples[i].at <= served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS)
          for (int copy = 0; copy < 2; copy++) result |= high_bytes(samples[i].span[copy], value, known);
      if (served >= core_reset_start && (core_held || served <= core_reset_end + SNAPSHOT_RESUME_NS))
        foreach (stale[i]) result |= high_bytes(stale[i], value, known);
      if (served <= ring_reset_end + SNAPSHOT_RESUME_NS) result |= high_bytes('{1'b1, 16'd0, 16'd0}, value, known);
      return result;
    endfunction

    // A served read whose value was not seen may have loaded any of them.
    function void low_unseen(real served);
      hold |= low_read(served, 8'h00, 0);
    endfunction

    function bit low_seen(real served, bit [7:0] value);
      bit [255:0] highs = low_read(served, value, 1);
      if (highs == '0) begin
        hold = low_read(served, 8'h00, 0);
        return 0;
      end
      hold = highs;
      return 1;
    endfunction

    function bit high_seen(bit [7:0] value);
      return hold[value];
    endfunction

    function string window_text(real served);
      stall_span_t both = '0;
      foreach (samples[i])
        if (!samples[i].held && samples[i].at >= served - STALLS_AGE_MAX_NS - core_period
            && samples[i].at <= served + SERVE_SPREAD_NS - STALLS_AGE_MIN_NS)
          both = merge_span(both, merge_span(samples[i].span[0], samples[i].span[1]));
      if (served >= core_reset_start && (core_held || served <= core_reset_end + SNAPSHOT_RESUME_NS))
        foreach (stale[i]) both = merge_span(both, stale[i]);
      if (served <= ring_reset_end + SNAPSHOT_RESUME_NS) both = merge_span(both, '{1'b1, 16'd0, 16'd0});
      if (!both.valid) return "no count";
      return $sformatf("0x%04h to 0x%04h", both.low, both.high);
    endfunction

    function string hold_text();
      string text = "";
      int count = 0;
      for (int h = 0; h < 256; h++)
        if (hold[h]) begin
          count++;
          if (count <= 4) text = {text, count > 1 ? " " : "", $sformatf("0x%02h", h)};
        end
      if (count > 4) text = {text, $sformatf(" and %0d more", count - 4)};
      return text;
    endfunction

  endclass

endpackage
