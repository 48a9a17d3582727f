// Packet slot of the trace encoder: one request into one packet.
module trc_slot
  import trc_pkg::*;
#(
  parameter int SLOTS = 6,
  parameter int INDEX = 0
) (
  /* verilator lint_off UNUSEDSIGNAL */
  input  slot_request_t [SLOTS-1:0] group_request,     // a slot reads its own request and the targets ahead
  input  logic [SLOTS-1:0]          group_waypoint,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [TARGET_WIDTH-1:0]   last_address,
  output slot_packet_t              packet
);

  localparam int PACKET_BITS = 8 * PACKET_BYTES;
  localparam int TARGET_BYTES = TARGET_WIDTH / 8;

  // REQUEST DECODE
  slot_request_t request;
  logic          is_align;
  logic          is_count;
  logic          is_pad;
  logic          is_atom;
  logic          is_waypoint;

  assign request = group_request[INDEX];
  assign is_align = request.valid & (request.kind == REQUEST_ALIGN);
  assign is_count = request.valid & (request.kind == REQUEST_CYCLE_COUNT);
  assign is_pad = request.valid & (request.kind == REQUEST_PAD);
  assign is_atom = request.valid & ((request.kind == REQUEST_FLUSH_ATOM) | (request.kind == REQUEST_FILL));
  assign is_waypoint = request.valid & (request.kind == REQUEST_WAYPOINT);

  // ATOM PACKET
  logic [7:0]  atom_mask;
  logic [15:0] atom_packet;
  logic        has_atoms;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      atom_mask[i] = (4'(i) < request.count);
    end
  end

  assign atom_packet = {request.atom_bits & atom_mask, HEADER_ATOM + 8'(request.count) - 8'd1};
  assign has_atoms = (request.count != 4'd0);

  // ADDRESS COMPRESSION
  // The target is compared with every base it can have, and the nearest waypoint ahead in the group picks
  // the result, so no base is passed from slot to slot.
  logic [INDEX:0][TARGET_BYTES-1:0] differs;          // entry INDEX holds the last address
  logic [INDEX:0]                   base_select;
  logic [TARGET_BYTES-1:0]          byte_differs;
  logic [TARGET_BYTES-1:0]          byte_sent;
  logic [2:0]                       sent_bytes;
  logic [TARGET_WIDTH-1:0]          sent_target;

  always_comb begin
    for (int j = 0; j <= INDEX; j++) begin
      for (int i = 0; i < TARGET_BYTES; i++) begin
        if (j == INDEX) begin
          differs[j][i] = (request.value[8*i +: 8] != last_address[8*i +: 8]);
        end else begin
          differs[j][i] = (request.value[8*i +: 8] != group_request[j].value[8*i +: 8]);
        end
      end
    end
  end

  always_comb begin
    logic later;
    later = 1'b0;
    for (int j = INDEX - 1; j >= 0; j--) begin
      base_select[j] = group_waypoint[j] & ~later;
      later = later | group_waypoint[j];
    end
    base_select[INDEX] = ~later;
  end

  always_comb begin
    byte_differs = '0;
    for (int j = 0; j <= INDEX; j++) begin
      byte_differs = byte_differs | (differs[j] & {TARGET_BYTES{base_select[j]}});
    end
  end

  always_comb begin
    byte_sent = '0;
    sent_bytes = 3'd0;
    for (int i = 0; i < TARGET_BYTES; i++) begin
      if (byte_differs[i]) begin
        byte_sent = TARGET_BYTES'((1 << (i + 1)) - 1);
        sent_bytes = 3'(i + 1);
      end
    end
    if (request.sync) begin
      byte_sent = '1;
    end
  end

  always_comb begin
    for (int i = 0; i < TARGET_BYTES; i++) begin
      sent_target[8*i +: 8] = request.value[8*i +: 8] & {8{byte_sent[i]}};
    end
  end

  // WAYPOINT, TRAP OR SYNC PACKET
  logic        is_trap;
  logic        has_lane;
  logic [7:0]  waypoint_header;
  logic [63:0] waypoint_packet;
  logic [3:0]  waypoint_length;

  assign is_trap = (request.class_code == CLASS_EXCEPTION) | (request.class_code == CLASS_INTERRUPT);
  assign has_lane = request.sync | is_trap;

  always_comb begin
    if (request.sync) begin
      waypoint_header = HEADER_SYNC + 8'(request.class_code);
    end else begin
      waypoint_header = HEADER_WAYPOINT + {1'b0, request.class_code, 1'b0, sent_bytes};
    end
  end

  always_comb begin
    if (has_lane) begin
      waypoint_packet = {sent_target, 5'd0, request.lane, waypoint_header};
    end else begin
      waypoint_packet = {8'd0, sent_target, waypoint_header};
    end
  end

  always_comb begin
    if (request.sync) begin
      waypoint_length = 4'd8;
    end else begin
      waypoint_length = 4'd1 + 4'(has_lane) + 4'(sent_bytes);
    end
  end

  // CYCLE COUNT PACKET
  // The run length minus one goes out as LEB128, seven bits a byte, low group first.
  localparam int COUNT_GROUPS = (RUN_WIDTH + 6) / 7;

  logic [7*COUNT_GROUPS-1:0] count_value;
  logic [COUNT_GROUPS-1:0]   group_nonzero;
  logic [COUNT_GROUPS-1:0]   group_more;
  logic [8*COUNT_GROUPS-1:0] count_bytes;
  logic [2:0]                count_groups;

  assign count_value = (7*COUNT_GROUPS)'(request.value[RUN_WIDTH-1:0]);

  always_comb begin
    for (int i = 0; i < COUNT_GROUPS; i++) begin
      group_nonzero[i] = (count_value[7*i +: 7] != 7'd0);
    end
  end

  // A group that is zero and has no later nonzero group is never sent, and its byte is zero.
  always_comb begin
    for (int i = 0; i < COUNT_GROUPS; i++) begin
      group_more[i] = 1'b0;
      for (int j = i + 1; j < COUNT_GROUPS; j++) begin
        group_more[i] = group_more[i] | group_nonzero[j];
      end
      count_bytes[8*i +: 8] = {group_more[i], count_value[7*i +: 7]};
    end
  end

  always_comb begin
    count_groups = 3'd1;
    for (int i = 1; i < COUNT_GROUPS; i++) begin
      if (group_nonzero[i]) begin
        count_groups = 3'(i + 1);
      end
    end
  end

  // PACKET SELECT
  logic [PACKET_BITS-1:0] align_data;
  logic [PACKET_BITS-1:0] count_data;
  logic [PACKET_BITS-1:0] atom_data;
  logic [PACKET_BITS-1:0] waypoint_data;

  assign align_data = {8'd0, HEADER_TRACE_ON & {8{request.trace_on}}, {8{HEADER_ALIGNMENT}}};
  assign count_data = PACKET_BITS'({count_bytes, HEADER_CYCLE_COUNT + 8'(request.count)});
  assign atom_data = PACKET_BITS'(atom_packet);
  assign waypoint_data = has_atoms ? {waypoint_packet, atom_packet} : {16'd0, waypoint_packet};

  always_comb begin
    packet.pad = is_pad;
    packet.mark = is_pad & request.mark;
    packet.id_start = (is_align & request.trace_on) | (is_pad & request.pad_alone);
    packet.length = 4'd0;
    packet.data = '0;
    if (is_align) begin
      packet.length = 4'd8 + 4'(request.trace_on);
      packet.data = align_data;
    end
    if (is_count) begin
      packet.length = 4'd1 + 4'(count_groups);
      packet.data = count_data;
    end
    if (is_atom) begin
      packet.length = 4'd2;
      packet.data = atom_data;
    end
    if (is_waypoint) begin
      packet.length = waypoint_length + (has_atoms ? 4'd2 : 4'd0);
      packet.data = waypoint_data;
    end
  end

endmodule
