// Record queue of the trace encoder and the issue of its requests to the packet slots.
module trc_record_queue
  import trc_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          entry_valid,
  input  record_entry_t                 entry,
  output logic [4:0]                    queue_count,        // entries held after the write
  output slot_request_t [SLOTS-1:0]     slot_request,
  output logic [SLOTS-1:0]              slot_waypoint,      // the request is a waypoint or sync
  output logic                          group_valid,
  input  logic                          group_ready,
  output logic [TARGET_WIDTH-1:0]       last_address
);

  localparam int POSITIONS = 5 + LANES;
  localparam int CANDIDATES = 2 * POSITIONS;
  localparam int POSITION_PAD = 3;

  typedef struct packed {
    logic                 align;
    logic                 trace_on;
    logic                 cc_valid;
    logic [3:0]           cc_count;
    logic [RUN_WIDTH-1:0] cc_length_m1;
    logic                 fatom_valid;
    logic [3:0]           fatom_count;
    logic [7:0]           fatom_bits;
    logic                 pad_valid;
    logic                 pad_mark;
    logic                 pad_alone;
    logic                 fill_valid;
    logic [7:0]           fill_bits;
    logic [LANES-1:0]     waypoint_valid;
  } central_t;

  typedef struct packed {
    logic [3:0]              atom_count;
    logic [7:0]              atom_bits;
    logic [2:0]              class_code;
    logic                    sync;
    logic [TARGET_WIDTH-1:0] target;
  } lane_t;

  typedef struct packed {
    logic [POSITIONS-1:0]      mask;
    logic [POSITIONS-1:0][3:0] rank;    // requests of the entry ahead of each position
    logic [3:0]                total;
  } summary_t;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // The checks start after the first reset, because the state before it is unknown. The flag
  // drives nothing but the checks, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      checks_armed <= 1'b1;
    end
  end

  // POINTERS AND COUNTS
  // Pointers are one-hot so that the write enables and the read selects need no decoder.
  logic [QUEUE_DEPTH-1:0] tail;
  logic [QUEUE_DEPTH-1:0] head;
  logic [4:0]             available;    // entries written and not yet fully issued
  logic                   issue_advance;
  logic [1:0]             consumed;
  logic [5:0]             held_next;

  function automatic logic [QUEUE_DEPTH-1:0] rotate(logic [QUEUE_DEPTH-1:0] pointer, int unsigned steps);
    rotate = (pointer << steps) | (pointer >> (QUEUE_DEPTH - steps));
  endfunction

  function automatic logic [QUEUE_DEPTH-1:0] step(logic [QUEUE_DEPTH-1:0] pointer, logic [1:0] steps);
    case (steps)
      2'd0: step = pointer;
      2'd1: step = rotate(pointer, 1);
      default: step = rotate(pointer, 2);
    endcase
  endfunction

  assign issue_advance = group_ready;
  assign held_next = 6'(available) + 6'(entry_valid) - 6'(consumed);
  assign queue_count = available;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tail <= QUEUE_DEPTH'(1);
      head <= QUEUE_DEPTH'(1);
      available <= '0;
    end else begin
      tail <= entry_valid ? rotate(tail, 1) : tail;
      head <= step(head, consumed);
      available <= held_next[4:0];
    end
  end

  // CENTRAL STORAGE
  central_t [QUEUE_DEPTH-1:0] central;
  central_t                   central_in;

  always_comb begin
    central_in.align = entry.align;
    central_in.trace_on = entry.trace_on;
    central_in.cc_valid = entry.cc_valid;
    central_in.cc_count = entry.cc_count;
    central_in.cc_length_m1 = entry.cc_length_m1;
    central_in.fatom_valid = entry.fatom_valid;
    central_in.fatom_count = entry.fatom_count;
    central_in.fatom_bits = entry.fatom_bits;
    central_in.pad_valid = entry.pad_valid;
    central_in.pad_mark = entry.pad_mark;
    central_in.pad_alone = entry.pad_alone;
    central_in.fill_valid = entry.fill_valid;
    central_in.fill_bits = entry.fill_bits;
    for (int i = 0; i < LANES; i++) begin
      central_in.waypoint_valid[i] = entry.waypoint[i].valid;
    end
  end

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic     entry_clk;
    central_t fields_q;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_valid & tail[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fields_q <= central_in;
    end

    assign central[e] = fields_q;
  end

  logic [QUEUE_DEPTH-1:0][POSITIONS-1:0] stored_mask;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_mask
    assign stored_mask[e] = {central[e].waypoint_valid, central[e].fill_valid, central[e].pad_valid,
                             central[e].fatom_valid, central[e].cc_valid, central[e].align};
  end

  // WINDOW
  // The two head entries are summarized one cycle ahead so that the issue decision starts from flops.
  summary_t [3:0] ahead;
  summary_t [1:0] window;
  logic     [1:0] window_valid;

  // Each rank is its own population count to keep the ranks off a carry chain.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [QUEUE_DEPTH-1:0] select;
      select = rotate(head, j);
      ahead[j].mask = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        ahead[j].mask = ahead[j].mask | (stored_mask[e] & {POSITIONS{select[e]}});
      end
      for (int p = 0; p < POSITIONS; p++) begin
        ahead[j].rank[p] = 4'($countones(ahead[j].mask & POSITIONS'((1 << p) - 1)));
      end
      ahead[j].total = 4'($countones(ahead[j].mask));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_valid <= 2'b00;
    end else begin
      window_valid[0] <= (available > 5'(consumed));
      window_valid[1] <= (available > 5'(consumed) + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    window[0] <= ahead[consumed];
    window[1] <= ahead[consumed + 2'd1];
  end

  // ISSUE DECISION
  // A group takes requests in program order, across the entry boundary, and ends before and after a PAD.
  logic [3:0]            issued;     // requests of the head entry already issued
  logic [3:0]            remaining;
  logic                  pad_left;
  logic                  pad_first;
  logic                  head_all;
  logic                  next_open;
  logic                  next_all;
  logic [3:0]            next_limit;
  logic [4:0]            next_room;
  logic [3:0]            next_taken;
  logic [CANDIDATES-1:0] chosen;
  logic [CANDIDATES-1:0][4:0] group_rank;
  logic                  issue_fire;

  assign remaining = window[0].total - issued;
  assign pad_left = window[0].mask[POSITION_PAD] & (window[0].rank[POSITION_PAD] >= issued);
  assign pad_first = pad_left & (window[0].rank[POSITION_PAD] == issued);
  assign head_all = window_valid[0] & (pad_first ? (remaining == 4'd1) : (~pad_left & (remaining <= 4'(SLOTS))));
  assign next_open = head_all & ~pad_first & window_valid[1];
  assign next_limit = window[1].mask[POSITION_PAD] ? window[1].rank[POSITION_PAD] : window[1].total;
  assign next_room = 5'(SLOTS) - 5'(remaining);
  assign next_all = next_open & ~window[1].mask[POSITION_PAD] & (5'(window[1].total) <= next_room);
  assign next_taken = (5'(next_limit) < next_room) ? next_limit : next_room[3:0];

  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      logic head_allowed;
      logic next_allowed;
      if (p < POSITION_PAD) begin
        head_allowed = 1'b1;
        next_allowed = 1'b1;
      end else if (p == POSITION_PAD) begin
        head_allowed = pad_first;
        next_allowed = 1'b0;
      end else begin
        head_allowed = ~pad_left;
        next_allowed = ~window[1].mask[POSITION_PAD];
      end
      group_rank[p] = 5'(window[0].rank[p]) - 5'(issued);
      group_rank[POSITIONS+p] = 5'(remaining) + 5'(window[1].rank[p]);
      chosen[p] = window_valid[0] & window[0].mask[p] & (window[0].rank[p] >= issued) & head_allowed
                  & (group_rank[p] < 5'(SLOTS));
      chosen[POSITIONS+p] = next_open & window[1].mask[p] & next_allowed & (group_rank[POSITIONS+p] < 5'(SLOTS));
    end
  end

  assign issue_fire = issue_advance & window_valid[0];
  assign consumed = issue_fire ? (2'(head_all) + 2'(next_all)) : 2'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      issued <= '0;
    end else if (issue_fire) begin
      if (!head_all) begin
        issued <= pad_left & ~pad_first ? window[0].rank[POSITION_PAD] : issued + (pad_first ? 4'd1 : 4'(SLOTS));
      end else if (next_all | ~next_open) begin
        issued <= '0;
      end else begin
        issued <= next_taken;
      end
    end
  end

  // ISSUE STAGE
  // The two head entries are read out beside the decision, so the storage is free once an entry is issued.
  logic                             select_clk;
  logic                             read_clk;
  logic [SLOTS-1:0][CANDIDATES-1:0] issue_select;
  central_t [1:0]                   issue_central;
  central_t [1:0]                   central_read;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [QUEUE_DEPTH-1:0] select;
      select = rotate(head, j);
      central_read[j] = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        central_read[j] = central_read[j] | (central[e] & {$bits(central_t){select[e]}});
      end
    end
  end

  trc_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (issue_advance | rst_q),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  trc_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (issue_advance),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge select_clk) begin
    if (rst_q) begin
      issue_select <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        for (int c = 0; c < CANDIDATES; c++) begin
          issue_select[k][c] <= chosen[c] & (group_rank[c] == 5'(k));
        end
      end
    end
  end

  always_ff @(posedge read_clk) begin
    issue_central <= central_read;
  end

  // REQUEST CANDIDATES
  slot_request_t [CANDIDATES-1:0] candidate;
  lane_t         [1:0][LANES-1:0] issue_lane;

  always_comb begin
    candidate = '0;
    for (int e = 0; e < 2; e++) begin
      candidate[POSITIONS*e+0].valid = 1'b1;
      candidate[POSITIONS*e+0].kind = REQUEST_ALIGN;
      candidate[POSITIONS*e+0].trace_on = issue_central[e].trace_on;

      candidate[POSITIONS*e+1].valid = 1'b1;
      candidate[POSITIONS*e+1].kind = REQUEST_CYCLE_COUNT;
      candidate[POSITIONS*e+1].count = issue_central[e].cc_count;
      candidate[POSITIONS*e+1].value = TARGET_WIDTH'(issue_central[e].cc_length_m1);

      candidate[POSITIONS*e+2].valid = 1'b1;
      candidate[POSITIONS*e+2].kind = REQUEST_FLUSH_ATOM;
      candidate[POSITIONS*e+2].count = issue_central[e].fatom_count;
      candidate[POSITIONS*e+2].atom_bits = issue_central[e].fatom_bits;

      candidate[POSITIONS*e+3].valid = 1'b1;
      candidate[POSITIONS*e+3].kind = REQUEST_PAD;
      candidate[POSITIONS*e+3].mark = issue_central[e].pad_mark;
      candidate[POSITIONS*e+3].pad_alone = issue_central[e].pad_alone;

      candidate[POSITIONS*e+4].valid = 1'b1;
      candidate[POSITIONS*e+4].kind = REQUEST_FILL;
      candidate[POSITIONS*e+4].count = 4'(ATOM_CAPACITY);
      candidate[POSITIONS*e+4].atom_bits = issue_central[e].fill_bits;

      for (int i = 0; i < LANES; i++) begin
        candidate[POSITIONS*e+5+i].valid = 1'b1;
        candidate[POSITIONS*e+5+i].kind = REQUEST_WAYPOINT;
        candidate[POSITIONS*e+5+i].lane = 3'(i);
        candidate[POSITIONS*e+5+i].count = issue_lane[e][i].atom_count;
        candidate[POSITIONS*e+5+i].atom_bits = issue_lane[e][i].atom_bits;
        candidate[POSITIONS*e+5+i].class_code = issue_lane[e][i].class_code;
        candidate[POSITIONS*e+5+i].sync = issue_lane[e][i].sync;
        candidate[POSITIONS*e+5+i].value = issue_lane[e][i].target;
      end
    end
  end

  // LANE SLICES
  // Waypoint fields stay beside their lane, each slice with its own copy of the head pointer.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    lane_t [QUEUE_DEPTH-1:0] stored;
    lane_t                   lane_in;
    logic [QUEUE_DEPTH-1:0]  lane_head;
    lane_t [1:0]             lane_read;
    lane_t [1:0]             lane_issue;
    logic                    lane_read_clk;

    assign lane_in.atom_count = entry.waypoint[i].atom_count;
    assign lane_in.atom_bits = entry.waypoint[i].atom_bits;
    assign lane_in.class_code = entry.waypoint[i].class_code;
    assign lane_in.sync = entry.waypoint[i].sync;
    assign lane_in.target = entry.waypoint[i].target;

    for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
      logic  entry_clk;
      lane_t fields_q;

      trc_clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_valid & tail[e] & entry.waypoint[i].valid),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        fields_q <= lane_in;
      end

      assign stored[e] = fields_q;
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        lane_head <= QUEUE_DEPTH'(1);
      end else begin
        lane_head <= step(lane_head, consumed);
      end
    end

    always_comb begin
      for (int j = 0; j < 2; j++) begin
        logic [QUEUE_DEPTH-1:0] select;
        select = rotate(lane_head, j);
        lane_read[j] = '0;
        for (int e = 0; e < QUEUE_DEPTH; e++) begin
          lane_read[j] = lane_read[j] | (stored[e] & {$bits(lane_t){select[e]}});
        end
      end
    end

    trc_clock_gate u_gate_read (
      .clk         (clk),
      .enable      (issue_advance),
      .test_enable (scan_en),
      .gated_clk   (lane_read_clk)
    );

    always_ff @(posedge lane_read_clk) begin
      lane_issue <= lane_read;
    end

    assign issue_lane[0][i] = lane_issue[0];
    assign issue_lane[1][i] = lane_issue[1];

    always_ff @(posedge clk) begin
      if (checks_armed && !rst_q) begin
        assert (lane_head == head);
      end
    end
  end

  // SLOT REQUEST REGISTERS
  for (genvar k = 0; k < SLOTS; k++) begin : g_request
    logic          request_clk;
    slot_request_t request_q;
    logic          waypoint_q;
    slot_request_t request_in;

    always_comb begin
      request_in = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        request_in = request_in | (candidate[c] & {$bits(slot_request_t){issue_select[k][c]}});
      end
    end

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_advance | rst_q),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk) begin
      if (rst_q) begin
        request_q.valid <= 1'b0;
        waypoint_q <= 1'b0;
      end else begin
        request_q.valid <= request_in.valid;
        waypoint_q <= request_in.valid & (request_in.kind == REQUEST_WAYPOINT);
      end
    end

    always_ff @(posedge request_clk) begin
      request_q.kind <= request_in.kind;
      request_q.lane <= request_in.lane;
      request_q.count <= request_in.count;
      request_q.atom_bits <= request_in.atom_bits;
      request_q.class_code <= request_in.class_code;
      request_q.sync <= request_in.sync;
      request_q.trace_on <= request_in.trace_on;
      request_q.mark <= request_in.mark;
      request_q.pad_alone <= request_in.pad_alone;
      request_q.value <= request_in.value;
    end

    assign slot_request[k] = request_q;
    assign slot_waypoint[k] = waypoint_q;
  end

  always_comb begin
    group_valid = 1'b0;
    for (int k = 0; k < SLOTS; k++) begin
      group_valid = group_valid | slot_request[k].valid;
    end
  end

  // LAST ADDRESS
  // No reset is needed because the first waypoint after a reset is always a sync.
  logic                    base_clk;
  logic                    group_waypoint;
  logic [TARGET_WIDTH-1:0] group_last_target;

  always_comb begin
    group_waypoint = 1'b0;
    group_last_target = '0;
    for (int k = 0; k < SLOTS; k++) begin
      group_waypoint = group_waypoint | slot_waypoint[k];
      if (slot_waypoint[k]) begin
        group_last_target = slot_request[k].value;
      end
    end
  end

  trc_clock_gate u_gate_base (
    .clk         (clk),
    .enable      (issue_advance & group_waypoint),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    last_address <= group_last_target;
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert (held_next <= 6'(QUEUE_DEPTH));
      assert (!(window_valid[0] && remaining == 4'd0));
    end
  end

endmodule
