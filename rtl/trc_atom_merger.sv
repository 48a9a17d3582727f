// Atom buffer, trace events and record entry assembly of the trace encoder.
module trc_atom_merger
  import trc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                cfg_enable,
  input  logic                                flush_request,
  input  logic [4:0]                          queue_count,
  input  logic [10:0]                         trace_level,
  input  logic                                record_live,
  input  logic                                record_waypoint,
  input  logic [LANES-1:0]                    waypoint_mask,
  input  logic [LANES-1:0]                    first_waypoint,
  input  logic [3:0]                          head_count,
  input  logic [7:0]                          head_bits,
  input  logic [2:0]                          tail_count,
  input  logic [6:0]                          tail_bits,
  input  logic [LANES-1:0][2:0]               segment_count,
  input  logic [LANES-1:0][6:0]               segment_bits,
  input  logic [LANES-1:0][2:0]               waypoint_class,
  input  logic [LANES-1:0][TARGET_WIDTH-1:0]  waypoint_target,
  input  logic                                cc_valid,
  input  logic [3:0]                          cc_count,
  input  logic [RUN_WIDTH-1:0]                cc_length_m1,
  input  logic                                sync_take,
  output logic                                record_traced,
  output logic                                enable_join,
  output logic                                flush_join,
  output logic                                id_start,         // the entry takes the core copy of ATBID
  output logic                                entry_valid,
  output record_entry_t                       entry
);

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

  // EVENTS
  // The enable state follows the core copy of ENABLE, and a change joins a record only while the queue has room
  // and the trace buffer is below its stall level, so that repeated flushes cannot overfill a buffer that is not
  // drained. A disable that waits is kept when ENABLE returns to 1, so the trace ends and the enable after it starts
  // a new trace under the ATBID of its own record.
  logic buffer_high_q;
  logic tracing;
  logic flush_pending;
  logic record_active;
  logic event_open;
  logic disable_join;
  logic stop_pending;
  logic atb_flush_join;

  assign record_active = record_live & ~rst_q;
  assign event_open = record_active & (queue_count < 5'(QUEUE_THRESHOLD)) & ~buffer_high_q;
  assign enable_join = event_open & cfg_enable & ~tracing;
  assign disable_join = event_open & (~cfg_enable | stop_pending) & tracing;
  assign atb_flush_join = event_open & flush_pending;
  assign flush_join = disable_join | atb_flush_join;
  assign record_traced = enable_join | (record_active & tracing & ~disable_join);

  always_ff @(posedge clk) begin
    buffer_high_q <= trace_level >= 11'(STALL_LEVEL);
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tracing <= 1'b0;
      stop_pending <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      tracing <= enable_join | (tracing & ~disable_join);
      stop_pending <= tracing & ~disable_join & (~cfg_enable | stop_pending);
      flush_pending <= flush_request | (flush_pending & ~atb_flush_join);
    end
  end

  // ATOM BUFFER
  // The buffer bits above the fill level are kept at zero, so new outcomes are ORed in without a mask.
  logic [2:0]  buffer_level;
  logic [6:0]  buffer_bits;
  logic [14:0] merged;
  logic [3:0]  merged_count;
  logic [3:0]  start_count;
  logic [7:0]  start_low;
  logic [6:0]  start_high;
  logic        fill;
  logic [2:0]  close_count;
  logic [6:0]  close_bits;

  assign merged = {8'b0, buffer_bits} | ({7'b0, head_bits} << buffer_level);
  assign merged_count = {1'b0, buffer_level} + head_count;

  // A flush empties the buffer ahead of the record, so its atoms start from an empty buffer.
  assign start_count = flush_join ? head_count : merged_count;
  assign start_low = flush_join ? head_bits : merged[7:0];
  assign start_high = flush_join ? 7'b0 : merged[14:8];

  assign fill = record_traced & start_count[3];
  assign close_count = start_count[2:0];
  assign close_bits = start_count[3] ? start_high : start_low[6:0];

  always_ff @(posedge clk) begin
    if (rst_q | ~record_traced) begin
      buffer_level <= '0;
      buffer_bits <= '0;
    end else if (record_waypoint) begin
      buffer_level <= tail_count;
      buffer_bits <= tail_bits;
    end else begin
      buffer_level <= close_count;
      buffer_bits <= close_bits;
    end
  end

  // RECORD ENTRY
  // The first entry after a reset or restart starts with an alignment packet even when it is only a flush, because
  // the rows before the reset may end inside a packet.
  logic [LANES-1:0] waypoint_valid;
  logic             restart_align;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      restart_align <= 1'b1;
    end else if (entry_valid) begin
      restart_align <= 1'b0;
    end
  end

  assign waypoint_valid = waypoint_mask & {LANES{record_traced}};

  always_comb begin
    entry.align = enable_join | sync_take | (restart_align & flush_join);
    entry.trace_on = enable_join;
    entry.cc_valid = cc_valid;
    entry.cc_count = cc_count;
    entry.cc_length_m1 = cc_length_m1;
    entry.fatom_valid = flush_join & (buffer_level != '0);
    entry.fatom_count = {1'b0, buffer_level};
    entry.fatom_bits = {1'b0, buffer_bits};
    entry.pad_valid = flush_join;
    entry.pad_mark = atb_flush_join;
    entry.pad_alone = flush_join & ~tracing & ~enable_join;
    entry.fill_valid = fill;
    entry.fill_bits = start_low;
    for (int i = 0; i < LANES; i++) begin
      entry.waypoint[i].valid = waypoint_valid[i];
      entry.waypoint[i].atom_count = first_waypoint[i] ? {1'b0, close_count} : {1'b0, segment_count[i]};
      entry.waypoint[i].atom_bits = first_waypoint[i] ? {1'b0, close_bits} : {1'b0, segment_bits[i]};
      entry.waypoint[i].class_code = waypoint_class[i];
      entry.waypoint[i].sync = first_waypoint[i] & sync_take;
      entry.waypoint[i].target = waypoint_target[i];
    end
  end

  assign id_start = enable_join | entry.pad_alone;
  assign entry_valid = entry.align | cc_valid | flush_join | fill | (|waypoint_valid);

  // CHECKS
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert (!(enable_join & disable_join));
      assert (tracing | (buffer_level == '0));
    end
  end

endmodule
