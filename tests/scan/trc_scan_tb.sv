// Scan shift through every chain of the stitched netlist of trc_top.
module trc_scan_tb;

  `include "trc_scan_chains.svh"

  localparam real PERIOD_NS = 10.0;            // scan shift at 100 MHz on all three clock pins
  localparam int MARGIN = 64;                  // bits compared beyond the longest chain

  // PORTS
  logic         shift_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         atb_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [511:0] retire_data = '0;
  logic         retire_stall;
  logic         atb_valid;
  logic         atb_afready;
  logic [127:0] atb_data;
  logic [3:0]   atb_bytes;
  logic [6:0]   atb_id;
  logic         atb_ready = 1'b0;
  logic         atb_afvalid = 1'b0;
  logic         atb_syncreq = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 'x;                 // unknown until the first shift, like the chains
  wire  [15:0]  scan_out;

  trc_top dut (
    .core_clk       (shift_clk),
    .atb_clk        (shift_clk),
    .ring_clk       (shift_clk),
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

  always #(PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // SHIFT AND COMPARE
  // Every chain starts unknown, so its output must stay unknown until exactly its length in shifts has passed,
  // and from then on return the bits shifted in, inverted where the chain inverts.
  int unsigned seed = 1;
  int longest;
  int failures;
  logic [15:0] shifted_in [];
  int compared [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    foreach (CHAIN_FLOPS[chain]) longest = CHAIN_FLOPS[chain] > longest ? CHAIN_FLOPS[chain] : longest;
    shifted_in = new[longest + MARGIN];
    foreach (early[chain]) early[chain] = -1;

    for (int shift = 0; shift < longest + MARGIN; shift++) begin
      @(negedge shift_clk);
      if (shift > 0) check(shift - 1);
      shifted_in[shift] = 16'($urandom);
      scan_in = shifted_in[shift];
    end
    @(negedge shift_clk);
    check(longest + MARGIN - 1);

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %4d flops, %s, %0d bits compared, %0d wrong%s", chain, CHAIN_FLOPS[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", compared[chain], wrong[chain],
               early[chain] >= 0 ? $sformatf(", known after %0d shifts", early[chain]) : "");
      if (wrong[chain] > 0 || early[chain] >= 0 || compared[chain] < MARGIN) begin
        $error("chain %0d does not shift as its layout says", chain);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // After the shift with index shift has been clocked in, chain k shows the bit shifted in CHAIN_FLOPS[k] - 1
  // shifts earlier.
  task automatic check(int shift);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int source;
      source = shift - CHAIN_FLOPS[chain] + 1;
      if (source < 0) begin
        if (!$isunknown(scan_out[chain]) && early[chain] < 0) early[chain] = shift + 1;
      end else begin
        compared[chain]++;
        if (scan_out[chain] !== (shifted_in[source][chain] ^ CHAIN_INVERTS[chain])) wrong[chain]++;
      end
    end
  endtask

  initial begin
    wait (longest > 0);
    #(PERIOD_NS * (longest + MARGIN + 16));
    $fatal(1, "SCAN FAIL watchdog at %0t", $realtime);
  end

endmodule
