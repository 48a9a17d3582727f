// Run-length coder of record commit counts for the trace encoder.
module trc_rlc
  import trc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  record_traced,
  input  logic                  flush_join,
  input  logic                  sync_take,
  input  logic                  record_trap,
  input  logic [3:0]            commit_count,
  output logic                  cc_valid,
  output logic [3:0]            cc_count,
  output logic [RUN_WIDTH-1:0]  cc_length_m1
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

  // RUN STATE
  // The count and length are rewritten every cycle and only read while a run is open, so they carry no reset.
  logic                 run_open;
  logic [3:0]           run_commit;
  logic [RUN_WIDTH-1:0] run_length;            // records in the run minus 1
  logic                 run_full;
  logic                 run_break;
  logic                 run_start;

  assign run_full = &run_length;
  assign run_break = (commit_count != run_commit) | record_trap | sync_take | run_full;
  assign run_start = ~run_open | flush_join | run_break;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      run_open <= 1'b0;
    end else begin
      run_open <= record_traced;
    end
  end

  always_ff @(posedge clk) begin
    run_commit <= commit_count;
    if (run_start) begin
      run_length <= '0;
    end else begin
      run_length <= run_length + 1'b1;
    end
  end

  // CYCLE COUNT REQUEST
  assign cc_valid = run_open & (flush_join | (record_traced & run_break));
  assign cc_count = run_commit;
  assign cc_length_m1 = run_length;

  // CHECKS
  // A run stays open only while records are traced, or a flush closes it.
  always_ff @(posedge clk) begin
    if (checks_armed && !rst_q) begin
      assert (!run_open | record_traced | flush_join);
    end
  end

endmodule
