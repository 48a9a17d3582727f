// Top level of the Celadonite-TRC instruction trace encoder.
module trc_top
  import trc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         atb_clk,
  input  logic         atb_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [511:0] retire_data,
  output logic         retire_stall,

  output logic         atb_valid,
  output logic [127:0] atb_data,
  output logic [3:0]   atb_bytes,
  output logic [6:0]   atb_id,
  output logic         atb_afready,
  input  logic         atb_ready,
  input  logic         atb_afvalid,
  input  logic         atb_syncreq,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,        // read only by the chains stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int SLOTS = 6;

  // RESET SYNCHRONIZERS
  logic core_rst;
  logic atb_rst_sync_core;
  logic atb_rst_in_core;
  logic ring_rst_in_core;
  logic atb_rst;
  logic core_rst_sync_atb;
  logic core_rst_in_atb;
  logic ring_rst_in_atb;
  logic ring_rst;
  logic core_rst_in_ring;
  logic atb_rst_in_ring;
  logic trace_rst;

  trc_reset_sync u_core_rst_sync (.clk(core_clk), .rst_n_in(core_rst_n), .rst_out(core_rst));
  trc_reset_sync u_atb_rst_core_sync (.clk(core_clk), .rst_n_in(atb_rst_n), .rst_out(atb_rst_sync_core));
  trc_reset_sync u_ring_rst_core_sync (.clk(core_clk), .rst_n_in(ring_rst_n), .rst_out(ring_rst_in_core));
  trc_reset_sync u_atb_rst_sync (.clk(atb_clk), .rst_n_in(atb_rst_n), .rst_out(atb_rst));
  trc_reset_sync u_core_rst_atb_sync (.clk(atb_clk), .rst_n_in(core_rst_n), .rst_out(core_rst_sync_atb));
  trc_reset_sync u_ring_rst_atb_sync (.clk(atb_clk), .rst_n_in(ring_rst_n), .rst_out(ring_rst_in_atb));
  trc_reset_sync u_ring_rst_sync (.clk(ring_clk), .rst_n_in(ring_rst_n), .rst_out(ring_rst));
  trc_reset_sync u_core_rst_ring_sync (.clk(ring_clk), .rst_n_in(core_rst_n), .rst_out(core_rst_in_ring));
  trc_reset_sync u_atb_rst_ring_sync (.clk(ring_clk), .rst_n_in(atb_rst_n), .rst_out(atb_rst_in_ring));

  // The core and ATB resets reach the other domain's logic through a register of that domain, so every flop
  // there sees an assertion in the same cycle. The configuration crossing takes the ring reset the same way.
  trc_reset_capture u_atb_rst_core_capture (.clk(core_clk), .rst_in(atb_rst_sync_core), .rst_out(atb_rst_in_core));
  trc_reset_capture u_core_rst_atb_capture (.clk(atb_clk), .rst_in(core_rst_sync_atb), .rst_out(core_rst_in_atb));

  // An ATB reset restarts the core-side trace pipeline, so that the trace after it begins at a row boundary.
  assign trace_rst = core_rst | atb_rst_in_core;

  // CONFIGURATION
  logic        cfg_enable;
  logic [6:0]  cfg_atb_id;
  logic [3:0]  cfg_sync_exponent;
  logic        core_cfg_valid;
  logic        atb_cfg_valid;
  logic        flush_request;
  logic        sync_request;
  logic        atb_flush_pending;

  // FRONT END
  logic                               record_live;
  logic [3:0]                         commit_count;
  logic                               record_trap;
  logic                               record_waypoint;
  logic [LANES-1:0]                   waypoint_mask;
  logic [LANES-1:0]                   first_waypoint;
  logic [3:0]                         head_count;
  logic [7:0]                         head_bits;
  logic [2:0]                         tail_count;
  logic [6:0]                         tail_bits;
  logic [LANES-1:0][2:0]              segment_count;
  logic [LANES-1:0][6:0]              segment_bits;
  logic [LANES-1:0][2:0]              waypoint_class;
  logic [LANES-1:0][TARGET_WIDTH-1:0] waypoint_target;
  logic                               cc_valid;
  logic [3:0]                         cc_count;
  logic [RUN_WIDTH-1:0]               cc_length_m1;
  logic                               sync_take;
  logic                               record_traced;
  logic                               enable_join;
  logic                               flush_join;
  logic                               entry_valid;
  record_entry_t                      entry;
  logic [5:0]                         packed_bytes;
  logic [4:0]                         queue_count;
  logic [10:0]                        trace_level;
  logic                               id_start;
  logic [6:0]                         row_id;
  logic [6:0]                         write_id;
  logic                               change_busy;

  trc_capture u_capture (
    .clk             (core_clk),
    .rst             (trace_rst),
    .scan_en         (scan_en),
    .retire_data     (retire_data),
    .record_live     (record_live),
    .commit_count    (commit_count),
    .record_trap     (record_trap),
    .record_waypoint (record_waypoint),
    .waypoint_mask   (waypoint_mask),
    .first_waypoint  (first_waypoint),
    .head_count      (head_count),
    .head_bits       (head_bits),
    .tail_count      (tail_count),
    .tail_bits       (tail_bits),
    .segment_count   (segment_count),
    .segment_bits    (segment_bits),
    .waypoint_class  (waypoint_class),
    .waypoint_target (waypoint_target)
  );

  trc_rlc u_rlc (
    .clk           (core_clk),
    .rst           (trace_rst),
    .record_traced (record_traced),
    .flush_join    (flush_join),
    .sync_take     (sync_take),
    .record_trap   (record_trap),
    .commit_count  (commit_count),
    .cc_valid      (cc_valid),
    .cc_count      (cc_count),
    .cc_length_m1  (cc_length_m1)
  );

  trc_sync_gen u_sync_gen (
    .clk               (core_clk),
    .rst               (trace_rst),
    .sync_request      (sync_request),
    .packed_bytes      (packed_bytes),
    .cfg_sync_exponent (cfg_sync_exponent),
    .record_traced     (record_traced),
    .record_waypoint   (record_waypoint),
    .enable_join       (enable_join),
    .sync_take         (sync_take)
  );

  trc_atom_merger u_merger (
    .clk             (core_clk),
    .rst             (trace_rst),
    .cfg_enable      (cfg_enable),
    .flush_request   (flush_request),
    .queue_count     (queue_count),
    .trace_level     (trace_level),
    .record_live     (record_live),
    .record_waypoint (record_waypoint),
    .waypoint_mask   (waypoint_mask),
    .first_waypoint  (first_waypoint),
    .head_count      (head_count),
    .head_bits       (head_bits),
    .tail_count      (tail_count),
    .tail_bits       (tail_bits),
    .segment_count   (segment_count),
    .segment_bits    (segment_bits),
    .waypoint_class  (waypoint_class),
    .waypoint_target (waypoint_target),
    .cc_valid        (cc_valid),
    .cc_count        (cc_count),
    .cc_length_m1    (cc_length_m1),
    .sync_take       (sync_take),
    .record_traced   (record_traced),
    .enable_join     (enable_join),
    .flush_join      (flush_join),
    .id_start        (id_start),
    .entry_valid     (entry_valid),
    .entry           (entry)
  );

  // BACK END
  slot_request_t [SLOTS-1:0]   slot_request;
  logic [SLOTS-1:0]            slot_waypoint;
  slot_packet_t [SLOTS-1:0]    slot_packet;
  logic [TARGET_WIDTH-1:0]     last_address;
  logic                        group_valid;
  logic                        group_ready;
  logic                        row_valid;
  logic [8*ROW_BYTES-1:0]      row_data;
  logic                        row_mark;

  trc_record_queue #(.SLOTS(SLOTS)) u_queue (
    .clk               (core_clk),
    .rst               (trace_rst),
    .scan_en           (scan_en),
    .entry_valid       (entry_valid),
    .entry             (entry),
    .queue_count       (queue_count),
    .slot_request      (slot_request),
    .slot_waypoint     (slot_waypoint),
    .group_valid       (group_valid),
    .group_ready       (group_ready),
    .last_address      (last_address)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    trc_slot #(.SLOTS(SLOTS), .INDEX(slot)) u_slot (
      .group_request  (slot_request),
      .group_waypoint (slot_waypoint),
      .last_address   (last_address),
      .packet         (slot_packet[slot])
    );
  end

  trc_packer #(.SLOTS(SLOTS)) u_packer (
    .clk            (core_clk),
    .rst            (trace_rst),
    .scan_en        (scan_en),
    .id_start       (id_start),
    .id_start_value (cfg_atb_id),
    .group_valid    (group_valid),
    .group_packet   (slot_packet),
    .group_ready    (group_ready),
    .write_id       (write_id),
    .change_busy    (change_busy),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_mark       (row_mark),
    .row_id         (row_id),
    .packed_bytes   (packed_bytes)
  );

  // TRACE BUFFER AND ATB
  logic [2:0]             fifo_free;
  logic                   fifo_write;
  logic [8*ROW_BYTES-1:0] fifo_write_data;
  logic                   fifo_write_mark;
  logic [6:0]             fifo_write_id;
  logic                   fifo_read;
  logic                   fifo_read_valid;
  logic [8*ROW_BYTES-1:0] fifo_read_data;
  logic                   fifo_read_mark;
  logic [6:0]             fifo_read_id;

  trc_trace_buffer u_buffer (
    .clk             (core_clk),
    .rst             (trace_rst),
    .scan_en         (scan_en),
    .atb_rst_in_core (atb_rst_in_core),
    .row_valid       (row_valid),
    .row_data        (row_data),
    .row_mark        (row_mark),
    .row_id          (row_id),
    .write_id        (write_id),
    .change_busy     (change_busy),
    .fifo_free       (fifo_free),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_write_data),
    .fifo_mark       (fifo_write_mark),
    .fifo_id         (fifo_write_id),
    .level           (trace_level)
  );

  trc_row_fifo u_fifo (
    .core_clk        (core_clk),
    .core_rst        (trace_rst),
    .atb_rst_in_core (atb_rst_in_core),
    .scan_en         (scan_en),
    .write           (fifo_write),
    .write_data      (fifo_write_data),
    .write_mark      (fifo_write_mark),
    .write_id        (fifo_write_id),
    .free            (fifo_free),
    .atb_clk         (atb_clk),
    .atb_rst         (atb_rst),
    .core_rst_in_atb (core_rst_in_atb),
    .read            (fifo_read),
    .read_valid      (fifo_read_valid),
    .read_data       (fifo_read_data),
    .read_mark       (fifo_read_mark),
    .read_id         (fifo_read_id)
  );

  trc_atb_master u_atb (
    .clk                (atb_clk),
    .rst                (atb_rst),
    .scan_en            (scan_en),
    .core_rst_in_atb    (core_rst_in_atb),
    .row_valid          (fifo_read_valid),
    .row_data           (fifo_read_data),
    .row_mark           (fifo_read_mark),
    .row_id             (fifo_read_id),
    .row_take           (fifo_read),
    .atb_cfg_valid      (atb_cfg_valid),
    .atb_valid          (atb_valid),
    .atb_data           (atb_data),
    .atb_bytes          (atb_bytes),
    .atb_id             (atb_id),
    .atb_afready        (atb_afready),
    .atb_ready          (atb_ready),
    .atb_afvalid        (atb_afvalid),
    .atb_syncreq        (atb_syncreq),
    .flush_pending      (atb_flush_pending),
    .core_clk           (core_clk),
    .core_rst           (trace_rst),
    .atb_rst_in_core    (atb_rst_in_core),
    .core_flush_request (flush_request),
    .core_sync_request  (sync_request)
  );

  logic queue_high;
  logic level_high;

  trc_stall u_stall (
    .clk            (core_clk),
    .rst            (core_rst),
    .core_rst_n     (core_rst_n),
    .core_cfg_valid (core_cfg_valid),
    .queue_count    (queue_count),
    .level          (trace_level),
    .queue_high     (queue_high),
    .level_high     (level_high),
    .retire_stall   (retire_stall)
  );

  // REGISTER RING
  logic        reg_write;
  logic [6:0]  reg_address;
  logic [7:0]  reg_write_data;
  logic [7:0]  reg_read_data;
  logic        reg_read;
  logic        ring_cfg_enable;
  logic [6:0]  ring_cfg_atb_id;
  logic [3:0]  ring_cfg_sync_exponent;
  logic        config_written;
  logic        status_enabled;
  logic        status_stalled;
  logic        status_core_configured;
  logic        status_atb_configured;
  logic        status_flush_pending;
  logic [10:0] status_level;
  logic [15:0] status_stalls;
  logic        status_queue_stalled;
  logic        status_buffer_stalled;

  trc_ring_node u_ring (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read       (reg_read),
    .reg_read_data  (reg_read_data)
  );

  trc_regs u_regs (
    .clk                    (ring_clk),
    .rst                    (ring_rst),
    .scan_en                (scan_en),
    .write                  (reg_write),
    .read                   (reg_read),
    .address                (reg_address),
    .write_data             (reg_write_data),
    .read_data              (reg_read_data),
    .cfg_enable             (ring_cfg_enable),
    .cfg_atb_id             (ring_cfg_atb_id),
    .cfg_sync_exponent      (ring_cfg_sync_exponent),
    .config_written         (config_written),
    .status_enabled         (status_enabled),
    .status_stalled         (status_stalled),
    .status_core_configured (status_core_configured),
    .status_atb_configured  (status_atb_configured),
    .status_flush_pending   (status_flush_pending),
    .status_level           (status_level),
    .status_stalls          (status_stalls),
    .status_queue_stalled   (status_queue_stalled),
    .status_buffer_stalled  (status_buffer_stalled)
  );

  trc_cfg_cdc u_cfg (
    .ring_clk               (ring_clk),
    .core_clk               (core_clk),
    .atb_clk                (atb_clk),
    .scan_en                (scan_en),
    .ring_rst               (ring_rst),
    .core_rst               (core_rst),
    .atb_rst                (atb_rst),
    .core_rst_in_ring       (core_rst_in_ring),
    .atb_rst_in_ring        (atb_rst_in_ring),
    .ring_rst_in_core       (ring_rst_in_core),
    .ring_rst_in_atb        (ring_rst_in_atb),
    .ring_cfg_enable        (ring_cfg_enable),
    .ring_cfg_atb_id        (ring_cfg_atb_id),
    .ring_cfg_sync_exponent (ring_cfg_sync_exponent),
    .config_written         (config_written),
    .status_enabled         (status_enabled),
    .status_stalled         (status_stalled),
    .status_core_configured (status_core_configured),
    .status_atb_configured  (status_atb_configured),
    .status_flush_pending   (status_flush_pending),
    .status_level           (status_level),
    .status_stalls          (status_stalls),
    .status_queue_stalled   (status_queue_stalled),
    .status_buffer_stalled  (status_buffer_stalled),
    .cfg_enable             (cfg_enable),
    .cfg_atb_id             (cfg_atb_id),
    .cfg_sync_exponent      (cfg_sync_exponent),
    .core_cfg_valid         (core_cfg_valid),
    .core_stalled           (retire_stall),
    .core_queue_high        (queue_high),
    .core_buffer_high       (level_high),
    .core_level             (trace_level),
    .atb_cfg_valid          (atb_cfg_valid),
    .atb_flush_pending      (atb_flush_pending)
  );

  // SCAN
  // The chains are stitched in the layout; until then the scan outputs are tied low.
  assign scan_out = '0;

endmodule
