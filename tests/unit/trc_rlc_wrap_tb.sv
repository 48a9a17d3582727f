// Unit test of the run-length coder at the largest run of 2^40 records.
module trc_rlc_wrap_tb;

  import trc_pkg::*;

  localparam logic [3:0] COMMIT = 4'd5;
  localparam logic [3:0] OTHER_COMMIT = 4'd2;
  localparam logic [RUN_WIDTH-1:0] FULL_RUN = '1;    // length field of a run of 2^40 records

  logic                 clk;
  logic                 rst;
  logic                 record_traced;
  logic                 flush_join;
  logic                 sync_take;
  logic                 record_trap;
  logic [3:0]           commit_count;
  logic                 cc_valid;
  logic [3:0]           cc_count;
  logic [RUN_WIDTH-1:0] cc_length_m1;
  int                   failures;
  int                   packets;

  trc_rlc dut (
    .clk           (clk),
    .rst           (rst),
    .record_traced (record_traced),
    .flush_join    (flush_join),
    .sync_take     (sync_take),
    .record_trap   (record_trap),
    .commit_count  (commit_count),
    .cc_valid      (cc_valid),
    .cc_count      (cc_count),
    .cc_length_m1  (cc_length_m1)
  );

  // CLOCK AND WATCHDOG
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  initial begin
    #1000;
    $display("watchdog: test not finished after 1000 ns");
    $display("UNIT FAIL");
    $finish;
  end

  // RECORDS
  // A record is presented after a rising edge, and the request it raises is read before the next one.
  task automatic present(logic [3:0] commit, bit packet, logic [3:0] packet_commit, logic [RUN_WIDTH-1:0] packet_length);
    commit_count = commit;
    record_traced = 1'b1;
    #0.3;
    if (cc_valid)
      packets++;
    if (cc_valid !== packet) begin
      failures++;
      $display("record with K=%0d: cycle-count request %b, expected %b", commit, cc_valid, packet);
    end else if (packet && (cc_count !== packet_commit || cc_length_m1 !== packet_length)) begin
      failures++;
      $display("cycle count K=%0d, length field %h, expected K=%0d, length field %h", cc_count, cc_length_m1,
               packet_commit, packet_length);
    end
    @(posedge clk);
    #0.1;
  endtask

  // SEQUENCE
  initial begin
    rst = 1'b1;
    record_traced = 1'b0;
    flush_join = 1'b0;
    sync_take = 1'b0;
    record_trap = 1'b0;
    commit_count = COMMIT;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;

    // Open a run of K=5
    present(COMMIT, 0, 4'd0, '0);
    present(COMMIT, 0, 4'd0, '0);

    // The run is taken to 2^40 - 2 records and grows to its limit
    dut.run_length = FULL_RUN - 2;
    present(COMMIT, 0, 4'd0, '0);
    present(COMMIT, 0, 4'd0, '0);

    // The next record sends the full run and opens a new one of the same count
    present(COMMIT, 1, COMMIT, FULL_RUN);
    present(COMMIT, 0, 4'd0, '0);
    present(OTHER_COMMIT, 1, COMMIT, RUN_WIDTH'(1));
    present(OTHER_COMMIT, 0, 4'd0, '0);

    $display("%0d cycle-count requests, %0d failures", packets, failures);
    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
