First placement at 1.45 GHz
===========================

The first full-size placement of the RTL (run P1, flow at 197ff0f) missed core_clk by far.
Only ``repair_design`` ran after global placement, and the two worst path groups were driven by
weak, overloaded gates.

::

  PLACE setup ss core_clk WNS   -190.4 ps  TNS   -56465.4 ps
  u_queue.g_request[0].request_q[9] -> u_packer.g_group[0].packet_q[38]   -190.4
  u_buffer.level_nonzero_q -> u_buffer.level_q[10]                        -180.9
  rebuffer1676/Y (INVx1_ASAP7_75t_L)  fanout 4, 11.4 fF, slew 145.9 ps

The first group is the slot stage: address compression against the nearest earlier waypoint
and the packet assembly, about twelve levels between the slot request registers and the
packer's group register. The second is the read decision of the trace buffer, whose enable
fans out to the four column groups along the SRAM row. Both had INVx1 and BUFx2 cells driving
10 to 25 fF with slews of 100 to 150 ps, so the logic depth was not the main loss.

We added ``repair_timing -setup`` after ``repair_design`` (run P2, a scratch copy of the P1
flow). WNS went to -37.6 ps, now limited by the record queue's head pointer feeding the
request-mask ranks of the two head entries (a 16:1 selection followed by population counts),
and by the slot stage again. Offering SLVT cells to the repair (run P3, 9bb2cfa) removed the
rest: no endpoint has negative slack, the worst core_clk path has +16.4 ps, and SLVT makes up
8.1% of the cells, against the limit of 32%.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS (ps)
     - TNS (ps)
     - Cells
     - LVT / RVT / SLVT
   * - P1
     - -190.4
     - -56,465
     - 76,671
     - 23.3 / 76.7 / 0 %
   * - P2
     - -37.6
     - -1,926
     - 76,754
     - 26.6 / 73.4 / 0 %
   * - P3
     - +16.4
     - 0
     - 77,062
     - 16.4 / 75.6 / 8.1 %

What P3 does not show: the clocks are ideal, the parasitics are placement estimates, and
the SRAM hold buffers, the clock trees and routing are not built yet. The slot stage and the
queue's rank selection remain the paths to watch. If routing takes back more than their 16 ps,
the fallback is a register after the address compression (about 500 flops, one more group in
flight, which the STALL_LEVEL derivation in the plan already allows for), and ranks stored per
entry at write time.

At P3 the worst 8.64 um bin is 55.2% full (lane 4's region), against the 60% limit, and the
floorplan checks pass (utilization, pin sides, macro orientation, reserved tracks, routing
layers, and sixteen chains of 1,176 to 1,177 flops).
