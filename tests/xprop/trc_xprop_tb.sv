// Four-state check that no control output of trc_top is unknown once the resets have run.
module trc_xprop_tb;

  // TIMING
  localparam real CORE_PERIOD_NS = 0.68966;
  localparam real ATB_PERIOD_NS = 1.25;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;             // minimum length of every reset
  localparam real WATCHDOG_NS = 50000.0;

  // TRAFFIC
  localparam int CORE_CYCLES = 3000;           // between the resets of the second phase
  localparam int LANES = 8;
  localparam int MIN_BEATS = 100;              // ATB beats needed for the run to count
  localparam int MIN_RING_BYTES = 30;

  // REGISTERS
  localparam bit [6:0] REG_CTRL = 7'h01;
  localparam bit [6:0] REG_ATBID = 7'h02;
  localparam bit [6:0] REG_SYNC = 7'h03;
  localparam bit [6:0] REG_STATUS = 7'h08;
  localparam bit [6:0] REG_LEVEL_LO = 7'h09;

  // PORTS
  logic         core_clk = 1'b0;
  logic         atb_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         atb_rst_n;
  logic         ring_rst_n;
  logic [511:0] retire_data;
  logic         retire_stall;
  logic         atb_valid;
  logic         atb_afready;
  logic [127:0] atb_data;
  logic [3:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_ready;
  logic         atb_afvalid;
  logic         atb_syncreq;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  trc_top dut (
    .core_clk       (core_clk),
    .atb_clk        (atb_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .atb_rst_n      (atb_rst_n),
    .ring_rst_n     (ring_rst_n),
    .retire_data    (retire_data),
    .retire_stall   (retire_stall),
    .atb_valid      (atb_valid),
    .atb_afready    (atb_afready),
    .atb_data       (atb_data),
    .atb_bytes      (atb_bytes),
    .atb_id         (atb_id),
    .atb_ready      (atb_ready),
    .atb_afvalid    (atb_afvalid),
    .atb_syncreq    (atb_syncreq),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  int unsigned seed = 1;
  bit checking;
  int failures;
  longint checks;
  longint beats;
  longint ring_bytes;
  longint stalls;
  longint flushes;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $error("%0t: %s", $realtime, text);
    end
  endfunction

  // CLOCKS
  // Each clock starts at its own random phase, so the resets fall at a different point of every cycle.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    fork
      begin
        #($urandom_range(999) * CORE_PERIOD_NS / 1000.0);
        forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
      end
      begin
        #($urandom_range(999) * ATB_PERIOD_NS / 1000.0);
        forever #(ATB_PERIOD_NS / 2.0) atb_clk = ~atb_clk;
      end
      begin
        #($urandom_range(999) * RING_PERIOD_NS / 1000.0);
        forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
      end
    join_none
  end

  // OUTPUT CHECKS
  // Outputs are sampled at the falling edge of their clock, half a cycle clear of the flops that drive them.
  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(retire_stall)) fail("retire_stall is unknown");
      if (retire_stall === 1'b1) stalls++;
    end
  end

  always @(negedge atb_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(atb_valid)) fail("atb_valid is unknown");
      if ($isunknown(atb_afready)) fail("atb_afready is unknown");
      if ($isunknown(atb_id)) fail($sformatf("atb_id is %b", atb_id));
      if ($isunknown(atb_bytes)) fail($sformatf("atb_bytes is %b", atb_bytes));
      if (atb_valid === 1'b1 && $isunknown(atb_data)) fail($sformatf("atb_data is %h while valid", atb_data));
      if (atb_valid === 1'b1 && atb_ready === 1'b1) beats++;
      if (atb_afready === 1'b1) flushes++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      checks++;
      if ($isunknown(ring_out_valid)) fail("ring_out_valid is unknown");
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) fail($sformatf("ring_out_data is %b while valid", ring_out_data));
      if (ring_out_valid === 1'b1) ring_bytes++;
    end
  end

  // RETIRE BUS
  // Reserved bits and every field of an invalid lane are driven unknown, since the encoder must never read them.
  // So is the target of a lane that is no waypoint. Valid lanes stop in the cycle after retire_stall is sampled
  // high, which is sooner than the core must.
  bit core_running;
  bit stall_seen;

  function automatic logic [63:0] lane_value(bit valid);
    logic [63:0] lane;
    logic [2:0] kind;
    lane = 'x;
    if (!valid) begin
      lane[63] = 1'b0;
      return lane;
    end
    kind = 3'($urandom_range(7));
    lane[63] = 1'b1;
    lane[62:60] = kind;
    lane[59] = 1'($urandom);
    if (kind >= 3'd3) begin
      lane[47:0] = {$urandom_range(1) ? 16'h0 : 16'($urandom), 32'($urandom)};
    end
    return lane;
  endfunction

  always @(posedge core_clk) begin
    int busy;
    stall_seen <= retire_stall !== 1'b0;
    busy = $urandom_range(99);
    for (int lane = 0; lane < LANES; lane++) begin
      retire_data[64 * lane +: 64] <= lane_value(core_running && !stall_seen && busy < 85 && $urandom_range(99) < 60);
    end
  end

  // ATB SLAVE
  bit atb_running;

  always @(posedge atb_clk) begin
    atb_ready <= atb_running ? $urandom_range(99) < 80 : 1'b0;
    atb_syncreq <= atb_running && $urandom_range(999) < 2;
    if (!atb_running) begin
      atb_afvalid <= 1'b0;
    end else if (atb_afvalid && atb_afready) begin
      atb_afvalid <= 1'b0;
    end else if (!atb_afvalid && $urandom_range(999) < 3) begin
      atb_afvalid <= 1'b1;
    end
  end

  // REGISTER RING
  // The data byte of a read served here is driven unknown, because the node replaces it.
  task automatic ring_frame(bit [6:0] hop, bit write, bit [6:0] address, logic [7:0] data);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= {1'b0, hop};
    @(posedge ring_clk);
    ring_in_data <= {write, address};
    @(posedge ring_clk);
    ring_in_data <= data;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= 8'hxx;
    repeat ($urandom_range(3)) @(posedge ring_clk);
  endtask

  task automatic configure();
    ring_frame(7'd0, 1'b1, REG_ATBID, 8'($urandom_range(127)));
    ring_frame(7'd0, 1'b1, REG_SYNC, 8'($urandom_range(2)));
    ring_frame(7'd0, 1'b1, REG_CTRL, 8'h01);
  endtask

  task automatic poll();
    ring_frame(7'd0, 1'b0, REG_STATUS, 8'hxx);
    ring_frame(7'd0, 1'b0, REG_LEVEL_LO, 8'hxx);
    ring_frame(7'd1, 1'b0, REG_STATUS, 8'($urandom));
  endtask

  // RESETS
  task automatic pulse_reset(ref logic reset_n);
    reset_n = 1'b0;
    #(RESET_NS);
    reset_n = 1'b1;
  endtask

  task automatic run_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    core_rst_n = 1'b0;
    atb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    atb_ready = 1'b0;
    atb_afvalid = 1'b0;
    atb_syncreq = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      retire_data[64 * lane +: 64] = lane_value(1'b0);
    end

    // All three resets together, from power-up
    #(RESET_NS);
    core_rst_n = 1'b1;
    atb_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    core_running = 1'b1;
    atb_running = 1'b1;

    // Trace on, then traffic with status reads
    configure();
    fork
      run_core(CORE_CYCLES);
      repeat (4) poll();
    join

    // Each reset alone in mid-traffic, then all three at once
    pulse_reset(core_rst_n);
    run_core(CORE_CYCLES);
    pulse_reset(atb_rst_n);
    run_core(CORE_CYCLES);
    pulse_reset(ring_rst_n);
    configure();
    run_core(CORE_CYCLES);
    fork
      pulse_reset(core_rst_n);
      pulse_reset(atb_rst_n);
      pulse_reset(ring_rst_n);
    join
    configure();
    fork
      run_core(CORE_CYCLES);
      repeat (2) poll();
    join

    // VERDICT
    checking = 1'b0;
    $display("XPROP %0d output checks, %0d stalled cycles, %0d ATB beats, %0d flushes, %0d ring bytes",
             checks, stalls, beats, flushes, ring_bytes);
    if (beats < MIN_BEATS) fail($sformatf("only %0d ATB beats, at least %0d needed", beats, MIN_BEATS));
    if (ring_bytes < MIN_RING_BYTES) fail($sformatf("only %0d ring bytes, at least %0d needed", ring_bytes, MIN_RING_BYTES));
    if (failures > 0) begin
      $display("XPROP FAIL %0d unknown or missing values", failures);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_NS);
    $fatal(1, "XPROP FAIL watchdog at %0t", $realtime);
  end

endmodule
