// Counts one trace buffer SRAM's accesses and the edges of its own clock.
module trc_sram_activity (
  input logic clk,
  input logic macro_clk,
  input logic chip_enable,
  input logic write_enable
);

  // COUNTS
  // The measuring flag is the testbench's own, read by name because the SRAM sees nothing of the run.
  longint cycles, writes, reads;
  longint measured_cycles, measured_writes, measured_reads;
  longint edges, idle_edges;

  // An edge of the macro's clock in a cycle without an access would cost power for nothing.
  always @(posedge macro_clk) begin
    edges++;
    if (chip_enable !== 1'b1) idle_edges++;
  end

  always @(posedge clk) begin
    cycles++;
    if (chip_enable === 1'b1 && write_enable === 1'b1) writes++;
    if (chip_enable === 1'b1 && write_enable !== 1'b1) reads++;
    if (trc_tb.measuring) begin
      measured_cycles++;
      if (chip_enable === 1'b1 && write_enable === 1'b1) measured_writes++;
      if (chip_enable === 1'b1 && write_enable !== 1'b1) measured_reads++;
    end
  end

  // REPORT
  final $display("SRAM %m cycles %0d writes %0d reads %0d measured_cycles %0d measured_writes %0d measured_reads %0d edges %0d idle_edges %0d end_ns %.3f",
                 cycles, writes, reads, measured_cycles, measured_writes, measured_reads, edges, idle_edges, $realtime);

endmodule

bind trc_sram trc_sram_activity u_sram_activity (
  .clk          (clk),
  .macro_clk    (macro_clk),
  .chip_enable  (chip_enable),
  .write_enable (write_enable)
);
