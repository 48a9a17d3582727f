// Sync request tracking of the trace encoder.
module trc_sync_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        sync_request,
  input  logic [5:0]  packed_bytes,
  input  logic [3:0]  cfg_sync_exponent,
  input  logic        record_traced,
  input  logic        record_waypoint,
  input  logic        enable_join,
  output logic        sync_take
);

  // SYNC_PERIOD is 2^(M+8) bytes, at most 2^23, and the count stops once it is reached.
  localparam int COUNT_WIDTH = 24;

  // RESET
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // PERIOD
  logic [COUNT_WIDTH-1:0] byte_count;
  logic [15:0]            period_mask;
  logic                   period_reached;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      period_mask[j] = (4'(j) >= cfg_sync_exponent);
    end
  end

  assign period_reached = |(byte_count[COUNT_WIDTH-1:8] & period_mask);

  // DUE FLAG
  // An enable makes the sync due in its own record, which is the first of the trace.
  logic sync_due;
  logic due_now;

  assign due_now = sync_due | enable_join;
  assign sync_take = record_traced & record_waypoint & due_now;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sync_due <= 1'b1;
      byte_count <= '0;
    end else begin
      sync_due <= sync_request | (~sync_take & (due_now | period_reached));
      if (sync_take) begin
        byte_count <= '0;
      end else if (!period_reached) begin
        byte_count <= byte_count + {{(COUNT_WIDTH-6){1'b0}}, packed_bytes};
      end
    end
  end

endmodule
