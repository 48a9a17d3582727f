// Prints when the resets release and when ENABLE reaches each clock domain.
module trc_enable_times (
  input logic core_clk,
  input logic core_rst_n,
  input logic core_rst,
  input logic ring_enable,
  input logic core_enable
);

  // EDGES
  // The reset port is X until the bench first drives it, so its first rise is printed at 0 ns.
  bit measuring_last;
  longint core_cycles;

  always @(posedge core_clk) core_cycles++;

  always @(posedge core_rst_n) $display("TIME core_rst_n rise %.3f ns, core cycle %0d", $realtime, core_cycles);
  always @(negedge core_rst) $display("TIME core reset release %.3f ns, core cycle %0d", $realtime, core_cycles);
  always @(ring_enable) $display("TIME ring ENABLE %b %.3f ns, core cycle %0d", ring_enable, $realtime, core_cycles);
  always @(core_enable) $display("TIME core ENABLE %b %.3f ns, core cycle %0d", core_enable, $realtime, core_cycles);

  always @(posedge core_clk) begin
    if (trc_tb.measuring !== measuring_last)
      $display("TIME measuring %b %.3f ns, core cycle %0d", trc_tb.measuring, $realtime, core_cycles);
    measuring_last = trc_tb.measuring;
  end

  final $display("TIME end %.3f ns, core cycles %0d", $realtime, core_cycles);

endmodule

bind trc_top trc_enable_times u_enable_times (
  .core_clk    (core_clk),
  .core_rst_n  (core_rst_n),
  .core_rst    (core_rst),
  .ring_enable (u_regs.enable_q),
  .core_enable (u_cfg.cfg_enable_q)
);
