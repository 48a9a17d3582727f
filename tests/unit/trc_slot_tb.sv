// Unit test of the packet slots against the reference encoder, with runs at every LEB128 group boundary.
module trc_slot_tb;

  import trc_pkg::*;

  localparam int SLOTS = 6;
  localparam longint RUN_LIMIT = trc_model_pkg::RUN_LIMIT;
  localparam int RANDOM_GROUPS = 2000;
  localparam int SHOWN_FAILURES = 20;

  slot_request_t [SLOTS-1:0] group_request;
  logic [SLOTS-1:0]          group_waypoint;
  logic [TARGET_WIDTH-1:0]   last_address;
  slot_packet_t [SLOTS-1:0]  packet;
  int                        checks;
  int                        failures;

  // Every position of the group has its own slot, so each case is seen by all six.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    trc_slot #(.SLOTS(SLOTS), .INDEX(slot)) dut (
      .group_request  (group_request),
      .group_waypoint (group_waypoint),
      .last_address   (last_address),
      .packet         (packet[slot])
    );
  end

  // REQUESTS
  function automatic slot_request_t count_request(int commit, longint run);
    slot_request_t request = '0;
    request.valid = 1'b1;
    request.kind = REQUEST_CYCLE_COUNT;
    request.count = 4'(commit);
    request.value = TARGET_WIDTH'(RUN_WIDTH'(run - 1));
    return request;
  endfunction

  function automatic slot_request_t random_request();
    slot_request_t request = '0;
    int size;
    request.valid = ($urandom_range(15) != 0);
    request.kind = request_kind_t'($urandom_range(5));
    case (request.kind)
      REQUEST_ALIGN: request.trace_on = 1'($urandom);
      REQUEST_CYCLE_COUNT: begin
        request.count = 4'($urandom_range(8));
        request.value = TARGET_WIDTH'(RUN_WIDTH'({$urandom, $urandom} >> $urandom_range(63, 24)));
      end
      REQUEST_FLUSH_ATOM: begin
        request.count = 4'($urandom_range(7, 1));
        request.atom_bits = 8'($urandom);
      end
      REQUEST_PAD: begin
        request.mark = 1'($urandom);
        request.pad_alone = 1'($urandom);
      end
      REQUEST_FILL: begin
        request.count = 4'(ATOM_CAPACITY);
        request.atom_bits = 8'($urandom);
      end
      default: begin
        size = $urandom_range(6);
        request.lane = 3'($urandom);
        request.count = 4'($urandom_range(7));
        request.atom_bits = 8'($urandom);
        request.class_code = 3'($urandom_range(7, 3));
        request.sync = ($urandom_range(7) == 0);
        request.value = last_address;
        for (int i = 0; i < size; i++) request.value[8*i +: 8] = 8'($urandom);
        if ($urandom_range(31) == 0) request.value = '1;
      end
    endcase
    return request;
  endfunction

  function automatic string describe(slot_request_t request);
    if (!request.valid) return "no request";
    case (request.kind)
      REQUEST_ALIGN: return $sformatf("alignment, trace-on %0d", request.trace_on);
      REQUEST_CYCLE_COUNT: return $sformatf("cycle count K=%0d N=%0d", request.count,
                                            longint'(request.value[RUN_WIDTH-1:0]) + 1);
      REQUEST_FLUSH_ATOM, REQUEST_FILL: return $sformatf("atoms n=%0d bits %02h", request.count, request.atom_bits);
      REQUEST_PAD: return $sformatf("padding, mark %0d, alone %0d", request.mark, request.pad_alone);
      REQUEST_WAYPOINT: return $sformatf("%s class %0d lane %0d, %0d atoms, target %012h",
                                         request.sync ? "sync" : "waypoint", request.class_code, request.lane,
                                         request.count, request.value);
      default: return "unknown request";
    endcase
  endfunction

  // EXPECTED PACKETS
  // The base of a waypoint is the nearest waypoint ahead of it in the group, or the last address.
  function automatic logic [TARGET_WIDTH-1:0] base_of(int slot);
    logic [TARGET_WIDTH-1:0] base = last_address;
    for (int j = 0; j < slot; j++) begin
      if (group_waypoint[j]) base = group_request[j].value;
    end
    return base;
  endfunction

  // LEB128 length, seven bits a byte
  function automatic int leb128_bytes(longint value);
    int bytes = 1;
    while (value >= 128) begin
      value = value >> 7;
      bytes++;
    end
    return bytes;
  endfunction

  // The reference encoder writes the packet into its row window, which is read back as the slot's data.
  function automatic slot_packet_t expected_packet(int slot);
    slot_request_t request = group_request[slot];
    slot_packet_t expected = '0;
    trc_model_pkg::trc_encoder encoder = new();
    trc_model_pkg::lane_t lane;

    if (!request.valid) return expected;
    if (request.kind == REQUEST_PAD) begin
      expected.pad = 1'b1;
      expected.mark = request.mark;
      expected.id_start = request.pad_alone;
      return expected;
    end

    expected.id_start = (request.kind == REQUEST_ALIGN) && request.trace_on;
    encoder.begin_trace();
    case (request.kind)
      REQUEST_ALIGN: encoder.put_align(request.trace_on);
      REQUEST_CYCLE_COUNT: encoder.put_cycle_count(int'(request.count), longint'(request.value[RUN_WIDTH-1:0]) + 1);
      REQUEST_WAYPOINT: begin
        if (request.count != 4'd0) begin
          encoder.atom_count = int'(request.count);
          encoder.atom_bits = request.atom_bits & 8'((1 << request.count) - 1);
          encoder.put_atoms();
        end
        lane = '0;
        lane.valid = 1'b1;
        lane.class_code = request.class_code;
        lane.target = request.value;
        encoder.base = base_of(slot);
        encoder.base_valid = 1;
        if (request.sync) encoder.put_sync(lane, int'(request.lane));
        else encoder.put_waypoint(lane, int'(request.lane));
      end
      default: begin
        encoder.atom_count = int'(request.count);
        encoder.atom_bits = request.atom_bits & 8'((1 << request.count) - 1);
        encoder.put_atoms();
      end
    endcase

    expected.length = 4'(encoder.window.size());
    foreach (encoder.window[i]) expected.data[8*i +: 8] = encoder.window[i];
    return expected;
  endfunction

  // CHECKS
  function automatic string bytes_text(slot_packet_t value, int shown);
    string text = "";
    for (int i = 0; i < shown; i++) text = {text, $sformatf(" %02h", value.data[8*i +: 8])};
    return text;
  endfunction

  task automatic check_group();
    slot_packet_t expected;
    int shown;
    #1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      expected = expected_packet(slot);
      checks++;
      if (group_request[slot].valid && group_request[slot].kind == REQUEST_CYCLE_COUNT &&
          int'(expected.length) != 1 + leb128_bytes(longint'(group_request[slot].value[RUN_WIDTH-1:0]))) begin
        failures++;
        $display("UNIT FAIL reference encoder: %s in %0d bytes", describe(group_request[slot]), expected.length);
      end
      if (packet[slot] !== expected) begin
        failures++;
        shown = (packet[slot].length > expected.length) ? packet[slot].length : expected.length;
        if ((packet[slot].data >> (8 * shown)) != '0) shown = PACKET_BYTES;
        if (failures <= SHOWN_FAILURES)
          $display("UNIT FAIL slot %0d, %s: length %0d, bytes%s, pad %b%b, ID start %b, expected length %0d, bytes%s, pad %b%b, ID start %b",
                   slot, describe(group_request[slot]), packet[slot].length, bytes_text(packet[slot], shown),
                   packet[slot].pad, packet[slot].mark, packet[slot].id_start, expected.length,
                   bytes_text(expected, shown), expected.pad, expected.mark, expected.id_start);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    longint runs[$];
    int commit;

    void'($urandom(7));
    group_request = '0;
    group_waypoint = '0;
    last_address = 48'h0000_4000_1234;

    // Runs at each group boundary, every run in every slot
    runs = {1, 2, 3};
    for (int bits = 7; bits < RUN_WIDTH; bits += 7) begin
      for (longint offset = -1; offset <= 2; offset++) runs.push_back((longint'(1) << bits) + offset);
    end
    runs.push_back(RUN_LIMIT - 2);
    runs.push_back(RUN_LIMIT - 1);
    runs.push_back(RUN_LIMIT);
    for (int i = 0; i < 40; i++) runs.push_back(1 + ({$urandom, $urandom} >> $urandom_range(63, 24)));

    for (int step = 0; step < runs.size(); step++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        commit = (step + slot) % 9;
        group_request[slot] = count_request(commit, runs[(step + slot) % runs.size()]);
      end
      check_group();
    end

    // Alignment, padding and no request in every slot
    for (int kind = 0; kind < 6; kind++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_request[slot] = '0;
        group_request[slot].valid = (kind != 5);
        group_request[slot].kind = (kind < 2) ? REQUEST_ALIGN : REQUEST_PAD;
        group_request[slot].trace_on = (kind == 1);
        group_request[slot].mark = (kind == 3);
        group_request[slot].pad_alone = (kind == 4);
      end
      check_group();
    end

    // Random groups of every kind, with waypoints compressed against each other
    for (int group = 0; group < RANDOM_GROUPS; group++) begin
      if (group % 64 == 0) last_address = {$urandom, $urandom};
      for (int slot = 0; slot < SLOTS; slot++) begin
        group_request[slot] = random_request();
        group_waypoint[slot] = group_request[slot].valid & (group_request[slot].kind == REQUEST_WAYPOINT);
      end
      check_group();
    end

    $display("%0d packets checked in %0d slots, %0d failures", checks, SLOTS, failures);
    if (failures != 0) begin
      $display("UNIT FAIL %0d of %0d packets", failures, checks);
      $fatal(1, "slot packets differ from the reference encoder");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
