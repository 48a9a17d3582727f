// Shared sizes and record-entry types of the trace encoder.
package trc_pkg;

  // SIZES
  localparam int LANES = 8;
  localparam int TARGET_WIDTH = 48;
  localparam int RUN_WIDTH = 40;
  localparam int ATOM_CAPACITY = 8;
  localparam int QUEUE_DEPTH = 16;
  localparam int QUEUE_THRESHOLD = 5;
  localparam int BUFFER_BANKS = 5;
  localparam int BUFFER_COLUMNS = 4;
  localparam int BANK_ROWS = 256;
  localparam int BUFFER_ROWS = BUFFER_BANKS * BANK_ROWS;
  localparam int STALL_LEVEL = 1152;
  localparam int ROW_BYTES = 32;
  localparam int PACKET_BYTES = 10;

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
  localparam logic [7:0] HEADER_PADDING = 8'h00;
  localparam logic [7:0] HEADER_TRACE_ON = 8'h01;
  localparam logic [7:0] HEADER_CYCLE_COUNT = 8'h10;
  localparam logic [7:0] HEADER_ATOM = 8'h20;
  localparam logic [7:0] HEADER_WAYPOINT = 8'h80;
  localparam logic [7:0] HEADER_SYNC = 8'h90;
  localparam logic [7:0] HEADER_ALIGNMENT = 8'hFF;

  // RECORD ENTRY
  typedef struct packed {
    logic                    valid;
    logic [3:0]              atom_count;   // atoms closed by this waypoint, 0 to 7
    logic [7:0]              atom_bits;    // oldest outcome in bit 0
    logic [2:0]              class_code;
    logic                    sync;
    logic [TARGET_WIDTH-1:0] target;
  } waypoint_request_t;

  typedef struct packed {
    logic                 align;
    logic                 trace_on;      // alignment starts a trace
    logic                 cc_valid;
    logic [3:0]           cc_count;
    logic [RUN_WIDTH-1:0] cc_length_m1;
    logic                 fatom_valid;
    logic [3:0]           fatom_count;   // 1 to 7
    logic [7:0]           fatom_bits;
    logic                 pad_valid;
    logic                 pad_mark;      // flush requested over ATB
    logic                 pad_alone;     // flush while tracing is off
    logic                 fill_valid;
    logic [7:0]           fill_bits;
    waypoint_request_t [LANES-1:0] waypoint;
  } record_entry_t;

  // SLOT REQUEST
  typedef enum logic [2:0] {
    REQUEST_ALIGN,
    REQUEST_CYCLE_COUNT,
    REQUEST_FLUSH_ATOM,
    REQUEST_PAD,
    REQUEST_FILL,
    REQUEST_WAYPOINT
  } request_kind_t;

  typedef struct packed {
    logic                    valid;
    request_kind_t           kind;
    logic [2:0]              lane;
    logic [3:0]              count;        // cycle count K, or atoms in the atom packet
    logic [7:0]              atom_bits;
    logic [2:0]              class_code;
    logic                    sync;
    logic                    trace_on;
    logic                    mark;
    logic                    pad_alone;
    logic [TARGET_WIDTH-1:0] value;        // run length minus 1, or target
  } slot_request_t;

  // SLOT PACKET
  typedef struct packed {
    logic                      pad;
    logic                      mark;
    logic                      id_start;   // takes the next listed ATB ID
    logic [3:0]                length;     // 0 to 10 bytes
    logic [8*PACKET_BYTES-1:0] data;       // first byte in bits 7:0
  } slot_packet_t;

endpackage
