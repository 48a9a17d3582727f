// Byte packer of the trace encoder.
module trc_packer
  import trc_pkg::*;
#(
  parameter int SLOTS = 6
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          id_start,       // an entry takes the core copy of ATBID
  input  logic [6:0]                    id_start_value,
  input  logic                          group_valid,
  input  slot_packet_t [SLOTS-1:0]      group_packet,
  output logic                          group_ready,    // the group register can take a group
  input  logic [6:0]                    write_id,       // ID of the last row in the trace buffer
  input  logic                          change_busy,    // the trace buffer holds a change of ID
  output logic                          row_valid,
  output logic [8*ROW_BYTES-1:0]        row_data,       // row byte 0 in bits 7:0
  output logic                          row_mark,
  output logic [6:0]                    row_id,
  output logic [5:0]                    packed_bytes    // packet and padding bytes added this cycle
);

  localparam int ROW_BITS = 8 * ROW_BYTES;
  localparam int PACKET_BITS = 8 * PACKET_BYTES;
  localparam logic [6:0] ATBID_RESET = 7'h10;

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

  // GROUP REGISTER
  // The slot packets are registered once before the FIFO, and their partial sums are taken from these
  // flops, so every group in the FIFO carries its sums.
  typedef logic [SLOTS-1:0][SLOTS-1:0][5:0] span_sum_t;
  typedef logic [SLOTS-1:0][SLOTS-1:0]      span_fit_t;

  logic                     group_held;
  logic                     group_move;
  logic                     group_load;
  slot_packet_t [SLOTS-1:0] group_q;
  span_sum_t                group_sum;        // group_sum[s][k] is the byte count of packets s to k, saturated
  span_fit_t                group_fit;
  logic [1:0]               fifo_count;
  logic                     fifo_pop;
  logic                     plan_advance;

  logic                     start_hold_q;

  assign fifo_pop = plan_advance & (fifo_count != 2'd0);
  assign group_move = group_held & ((fifo_count != 2'd2) | fifo_pop);
  assign group_ready = (~group_held | group_move) & ~(start_hold_q & group_packet[0].id_start);
  assign group_load = group_valid & group_ready;

  for (genvar k = 0; k < SLOTS; k++) begin : g_group
    logic         group_clk;
    slot_packet_t packet_q;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      packet_q <= group_packet[k];
    end

    assign group_q[k] = packet_q;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      group_held <= 1'b0;
    end else begin
      group_held <= group_load | (group_held & ~group_move);
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [6:0] total;
      total = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (k >= s) begin
          total = total + 7'(group_q[k].length);
        end
        group_sum[s][k] = (total > 7'd63) ? 6'd63 : total[5:0];
        group_fit[s][k] = (k >= s) && (total <= 7'(ROW_BYTES));
      end
    end
  end

  // TRACE IDS
  // Each enable, and each flush while tracing is off, lists the core copy of ATBID, and the group that starts the
  // trace or holds the padding takes it at the input. At most six are on their way from the merger: three enables
  // in the record queue, whose events join below its threshold, one in the issue and request registers, and one
  // flush, since ATB flushes are answered one at a time. The list of eight therefore never fills.
  localparam int ID_PLACES = 8;

  logic [ID_PLACES-1:0][6:0] id_list_q;
  logic [2:0]                id_write_q;
  logic [2:0]                id_read_q;
  logic [3:0]                id_count_q;
  logic [6:0]                next_id;
  logic [6:0]                input_id_q;       // ID of the last group taken
  logic                      start_load;

  assign next_id = id_list_q[id_read_q];
  assign start_load = group_load & group_packet[0].id_start;

  always_ff @(posedge clk) begin
    if (id_start) begin
      id_list_q[id_write_q] <= id_start_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      id_write_q <= '0;
      id_read_q <= '0;
      id_count_q <= '0;
      input_id_q <= ATBID_RESET;
    end else begin
      id_write_q <= id_write_q + 3'(id_start);
      id_read_q <= id_read_q + 3'(start_load);
      id_count_q <= id_count_q + 4'(id_start) - 4'(start_load);
      if (start_load) begin
        input_id_q <= next_id;
      end
    end
  end

  // The trace buffer records one change of ID at a time, so a start under another ID waits at the input until a
  // row under the last ID taken has been written and no change is unread. The record queue then fills and stalls
  // the core. The hold is registered and also covers the cycle after a start is taken, while the list moves on.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      start_hold_q <= 1'b0;
    end else begin
      start_hold_q <= start_load
                      | ((id_count_q != '0) & (next_id != input_id_q) & (change_busy | (write_id != input_id_q)));
    end
  end

  // GROUP FIFO
  // Entry 0 is always the oldest group.
  logic                     fifo_load_first;
  logic                     fifo_load_second;
  slot_packet_t [SLOTS-1:0] fifo_first;
  span_sum_t                first_sum;
  span_fit_t                first_fit;
  logic                     second_pad;
  logic [SLOTS-1:0][5:0]    second_prefix;    // bytes from packet 0 to the end of each packet

  assign fifo_load_first = (fifo_count == 2'd0) ? group_move : fifo_pop & ((fifo_count == 2'd2) | group_move);
  assign fifo_load_second = group_move & ((fifo_count == 2'd1) ? ~fifo_pop : (fifo_count == 2'd2));

  for (genvar k = 0; k < SLOTS; k++) begin : g_fifo
    logic            first_clk;
    logic            second_clk;
    slot_packet_t    first_q;
    slot_packet_t    second_q;
    logic [k:0][5:0] first_sum_q;     // spans that end at packet k
    logic [k:0]      first_fit_q;
    logic [k:0][5:0] second_sum_q;
    logic [k:0]      second_fit_q;

    trc_clock_gate u_gate_first (
      .clk         (clk),
      .enable      (fifo_load_first),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    trc_clock_gate u_gate_second (
      .clk         (clk),
      .enable      (fifo_load_second),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      if (fifo_count == 2'd2) begin
        first_q <= second_q;
        first_sum_q <= second_sum_q;
        first_fit_q <= second_fit_q;
      end else begin
        first_q <= group_q[k];
        for (int s = 0; s <= k; s++) begin
          first_sum_q[s] <= group_sum[s][k];
          first_fit_q[s] <= group_fit[s][k];
        end
      end
    end

    always_ff @(posedge second_clk) begin
      second_q <= group_q[k];
      for (int s = 0; s <= k; s++) begin
        second_sum_q[s] <= group_sum[s][k];
        second_fit_q[s] <= group_fit[s][k];
      end
    end

    assign fifo_first[k] = first_q;
    assign second_prefix[k] = second_sum_q[0];

    if (k == 0) begin : g_pad
      assign second_pad = second_q.pad;
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_span
      if (s <= k) begin : g_held
        assign first_sum[s][k] = first_sum_q[s];
        assign first_fit[s][k] = first_fit_q[s];
      end else begin : g_none
        assign first_sum[s][k] = '0;
        assign first_fit[s][k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fifo_count <= 2'd0;
    end else begin
      fifo_count <= fifo_count + 2'(group_move) - 2'(fifo_pop);
    end
  end

  // HEAD GROUP REGISTER
  // The head group takes over FIFO entry 0 whenever the plan in force finishes the group held now.
  logic                     head_valid;
  slot_packet_t [SLOTS-1:0] held_packet;
  span_sum_t                held_sum;
  span_fit_t                held_fit;

  for (genvar k = 0; k < SLOTS; k++) begin : g_head
    logic            head_clk;
    slot_packet_t    packet_q;
    logic [k:0][5:0] sum_q;
    logic [k:0]      fit_q;

    trc_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_pop),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      packet_q <= fifo_first[k];
      for (int s = 0; s <= k; s++) begin
        sum_q[s] <= first_sum[s][k];
        fit_q[s] <= first_fit[s][k];
      end
    end

    assign held_packet[k] = packet_q;

    for (genvar s = 0; s < SLOTS; s++) begin : g_span
      if (s <= k) begin : g_held
        assign held_sum[s][k] = sum_q[s];
        assign held_fit[s][k] = fit_q[s];
      end else begin : g_none
        assign held_sum[s][k] = '0;
        assign held_fit[s][k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_valid <= 1'b0;
    end else if (plan_advance) begin
      head_valid <= (fifo_count != 2'd0);
    end
  end

  // SEGMENT PLAN
  // The packets of the next segment are chosen a cycle ahead, so the compaction starts from flops. A segment
  // is the rest of the head group and, once that fits, the first packets of the group behind it.
  logic                  plan_clk;
  logic                  plan_valid;
  logic                  plan_pad;
  logic [SLOTS-1:0]      plan_head_take;
  logic [SLOTS-1:0][5:0] plan_head_end;      // bytes from the segment start to the end of each packet
  logic [SLOTS-1:0][4:0] plan_head_offset;   // bytes from the segment start to each packet
  logic [SLOTS-1:0]      plan_head_resume;   // first packet of the head group left for later
  logic [SLOTS-1:0]      plan_next_take;
  logic [SLOTS-1:0][5:0] plan_next_end;
  logic [SLOTS-1:0][4:0] plan_next_offset;
  logic [SLOTS-1:0]      plan_next_resume;   // all clear when the group behind is taken whole

  logic                  upcoming_valid;
  logic                  upcoming_pad;
  logic [SLOTS-1:0]      upcoming_start;
  span_sum_t             upcoming_sum;
  span_fit_t             upcoming_fit;
  logic                  behind_ready;
  logic [SLOTS-1:0][5:0] behind_sum;

  logic [SLOTS-1:0]      head_take;
  logic [SLOTS-1:0][5:0] head_end;
  logic [SLOTS-1:0][4:0] head_offset;
  logic                  head_all;
  logic [5:0]            head_rest;
  logic                  merge;
  logic [SLOTS-1:0][6:0] next_total;
  logic [SLOTS-1:0]      next_take;
  logic                  advance;

  always_comb begin
    if (plan_advance) begin
      upcoming_valid = (fifo_count != 2'd0);
      upcoming_pad = fifo_first[0].pad;
      upcoming_start = plan_next_resume;
      upcoming_sum = first_sum;
      upcoming_fit = first_fit;
      behind_ready = (fifo_count == 2'd2) & ~second_pad;
      behind_sum = second_prefix;
    end else begin
      upcoming_valid = head_valid;
      upcoming_pad = held_packet[0].pad;
      upcoming_start = plan_head_resume;
      upcoming_sum = held_sum;
      upcoming_fit = held_fit;
      behind_ready = (fifo_count != 2'd0) & ~fifo_first[0].pad;
      behind_sum = first_sum[0];
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      head_take[k] = 1'b0;
      head_end[k] = '0;
      head_offset[k] = '0;
      for (int s = 0; s <= k; s++) begin
        head_take[k] = head_take[k] | (upcoming_start[s] & upcoming_fit[s][k]);
        head_end[k] = head_end[k] | ({6{upcoming_start[s]}} & upcoming_sum[s][k]);
        if (s < k) begin
          head_offset[k] = head_offset[k] | ({5{upcoming_start[s]}} & upcoming_sum[s][k-1][4:0]);
        end
      end
    end
    head_take = head_take & {SLOTS{upcoming_valid & ~upcoming_pad}};
  end

  assign head_all = head_take[SLOTS-1] | (upcoming_start == '0);
  assign head_rest = head_end[SLOTS-1];
  assign merge = upcoming_valid & ~upcoming_pad & head_all & behind_ready;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      next_total[k] = 7'(head_rest) + 7'(behind_sum[k]);
      next_take[k] = merge & (next_total[k] <= 7'(ROW_BYTES));
    end
  end

  assign advance = ~upcoming_valid | upcoming_pad | head_all;

  trc_clock_gate u_gate_plan (
    .clk         (clk),
    .enable      (upcoming_valid | plan_valid | rst_q),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk) begin
    if (rst_q) begin
      plan_valid <= 1'b0;
      plan_advance <= 1'b1;
      plan_head_take <= '0;
      plan_next_take <= '0;
      plan_next_resume <= SLOTS'(1);
    end else begin
      plan_valid <= upcoming_valid;
      plan_advance <= advance;
      plan_head_take <= head_take;
      plan_next_take <= next_take;
      plan_next_resume[0] <= ~next_take[0];
      for (int k = 1; k < SLOTS; k++) begin
        plan_next_resume[k] <= next_take[k-1] & ~next_take[k];
      end
    end
  end

  always_ff @(posedge plan_clk) begin
    plan_pad <= upcoming_pad;
    plan_head_end <= head_end;
    plan_head_offset <= head_offset;
    plan_head_resume[0] <= 1'b0;
    for (int k = 1; k < SLOTS; k++) begin
      plan_head_resume[k] <= head_take[k-1] & ~head_take[k];
    end
    plan_next_offset[0] <= head_rest[4:0];
    for (int k = 0; k < SLOTS; k++) begin
      plan_next_end[k] <= next_total[k][5:0];
    end
    for (int k = 1; k < SLOTS; k++) begin
      plan_next_offset[k] <= next_total[k-1][4:0];
    end
  end

  // COMPACTION
  // Bytes of a packet beyond its length are zero, so the placed packets are ORed together.
  logic [SLOTS-1:0]    head_last;
  logic [SLOTS-1:0]    next_last;
  logic [5:0]          head_length;
  logic [5:0]          next_length;
  logic [5:0]          take_length;
  logic [ROW_BITS-1:0] compact_data;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (k == SLOTS - 1) begin
        head_last[k] = plan_head_take[k];
        next_last[k] = plan_next_take[k];
      end else begin
        head_last[k] = plan_head_take[k] & ~plan_head_take[k+1];
        next_last[k] = plan_next_take[k] & ~plan_next_take[k+1];
      end
    end
  end

  always_comb begin
    head_length = '0;
    next_length = '0;
    for (int k = 0; k < SLOTS; k++) begin
      head_length = head_length | ({6{head_last[k]}} & plan_head_end[k]);
      next_length = next_length | ({6{next_last[k]}} & plan_next_end[k]);
    end
  end

  assign take_length = plan_next_take[0] ? next_length : head_length;

  always_comb begin
    compact_data = '0;
    for (int k = 0; k < SLOTS; k++) begin
      logic [ROW_BITS-1:0] head_placed;
      logic [ROW_BITS-1:0] next_placed;
      head_placed = ROW_BITS'(held_packet[k].data & {PACKET_BITS{plan_head_take[k]}}) << (8 * plan_head_offset[k]);
      next_placed = ROW_BITS'(fifo_first[k].data & {PACKET_BITS{plan_next_take[k]}}) << (8 * plan_next_offset[k]);
      compact_data = compact_data | head_placed | next_placed;
    end
  end

  // STRING REGISTER
  logic                string_valid;
  logic                string_pad;
  logic                string_mark;
  logic                string_id_start;
  logic [5:0]          string_length;
  logic [ROW_BITS-1:0] string_data;
  logic                string_clk;

  trc_clock_gate u_gate_string (
    .clk         (clk),
    .enable      (plan_valid),
    .test_enable (scan_en),
    .gated_clk   (string_clk)
  );

  always_ff @(posedge string_clk) begin
    string_pad <= plan_pad;
    string_mark <= held_packet[0].mark;
    string_id_start <= held_packet[0].id_start & (plan_head_take[0] | plan_pad);
    string_length <= take_length;
    string_data <= compact_data;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      string_valid <= 1'b0;
    end else begin
      string_valid <= plan_valid;
    end
  end

  // STAGING WINDOW
  // The rotate by the fill level, the merge and the length add form the only loop of the packer.
  logic [4:0]            fill;
  logic [ROW_BITS-1:0]   window;
  logic [2*ROW_BITS-1:0] doubled;
  logic [ROW_BITS-1:0]   rotated;
  logic [ROW_BITS-1:0]   keep;
  logic [ROW_BITS-1:0]   merged;
  logic [6:0]            fill_sum;
  logic                  window_full;
  logic                  emit;
  logic [ROW_BITS-1:0]   emit_data;
  logic                  window_clk;
  logic                  row_clk;

  assign doubled = {string_data, string_data};
  assign rotated = doubled[8*(ROW_BYTES-int'(fill)) +: ROW_BITS];

  always_comb begin
    for (int j = 0; j < ROW_BYTES; j++) begin
      keep[8*j +: 8] = {8{5'(j) < fill}};
    end
  end

  assign merged = (window & keep) | (rotated & ~keep);
  assign fill_sum = 7'(fill) + 7'(string_length);
  assign window_full = (fill_sum >= 7'(ROW_BYTES));
  assign emit = string_valid & (string_pad | window_full);
  assign emit_data = string_pad ? (window & keep) : merged;

  trc_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (string_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window <= window_full ? rotated : merged;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill <= 5'd0;
    end else if (string_valid) begin
      fill <= string_pad ? 5'd0 : fill_sum[4:0];
    end
  end

  // ROW ID
  // A trace starts in an empty window, since the trace before it ended with padding. Padding alone takes its ID
  // for the row that it ends.
  logic [6:0] window_id_q;
  logic [6:0] emit_id;

  assign emit_id = string_id_start ? input_id_q : window_id_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_id_q <= ATBID_RESET;
    end else if (string_valid) begin
      window_id_q <= emit_id;
    end
  end

  // ROW REGISTER
  trc_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= emit_data;
    row_mark <= string_pad & string_mark;
    row_id <= emit_id;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      row_valid <= 1'b0;
      packed_bytes <= 6'd0;
    end else begin
      row_valid <= emit;
      packed_bytes <= !string_valid ? 6'd0 : string_pad ? 6'(ROW_BYTES) - 6'(fill) : string_length;
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert (!(string_valid && string_length > 6'(ROW_BYTES)));
      assert (!(string_valid && string_id_start && !string_pad && fill != 5'd0));
      assert (!(plan_valid && plan_next_take[0] && fifo_first[0].id_start));
      assert (!(id_start && id_count_q == 4'(ID_PLACES)));
      assert (!(start_load && id_count_q == '0));
    end
  end

  for (genvar k = 1; k < SLOTS; k++) begin : g_pad_check
    always_ff @(posedge clk) begin
      if (checks_armed && !rst_q && head_valid) begin
        assert (!held_packet[k].pad);
        assert (!held_packet[k].id_start);
        assert (!(held_packet[0].pad && held_packet[k].length != 4'd0));
      end
    end
  end

endmodule
