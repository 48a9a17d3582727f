Power grid and clock trees after the V1 fix
===========================================

These runs follow SO4 (`closing.rst <closing.rst>`_). The RTL change for case V1 (ffc3c94) gave a new
netlist and so a new placement, and the grid was redesigned for the static IR drop. Builds are ``make final``
at eight threads unless the table says otherwise. Runs marked as trials were made outside the repository's
build folder from the commit named plus the change described, and none of them was kept.

The same layout, built again
----------------------------

Run R8 is 7139d9a built again from an empty build folder on a new machine. Every figure of R7 came back
exactly (setup +19.8 ps, hold +5.3 ps, skew 55.9, 44.3 and 44.3 ps at SS, TT and FF, 78,167 cells), so the
flow repeats at a fixed thread count.

Where the drop came from
------------------------

Sign-off's ir check alone on R8 (run IR8, 18 minutes) gave the SO4 figures again, 3.96% on VDD and 3.08% on
VSS. Its voltage file shows where the drop builds up:

.. list-table::
   :header-rows: 1

   * - Height band (um)
     - Mean VDD drop (mV)
     - Worst (mV)
   * - 0 to 6, south edge
     - 10.3
     - 13.1
   * - 36 to 42, top of the SRAM row
     - 19.3
     - 27.7
   * - 96 to 103, north edge
     - 4.3
     - 7.6

The SRAMs draw 141 of the 183 mW in the south 42 um, yet the cells at the south edge, next to the south feed
points, already lost 10 mV. So the drop was not only the north-to-south sheet resistance of the mesh (about
3.8 ohm a square, 1.6 um M9 at 21.6 um) but also the way down from M9 into the SRAMs and the rails: one
single-track M7 strap in eight gaps, M8 at 10.8 um and the SRAMs' M5 straps at 2.88 um. The top row's VSS rail
was 7.3 mV down on average.

Grid trials
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Grid
     - Result
   * - G1 (trial, four threads)
     - M8 and M9 2.0 um wide at a 6.0 um pair pitch (82 M9 straps a net), M5 every 1.44 um, single-track M7
       straps in every gap
     - ir passes, 0.955% VDD and 0.870% VSS (IRG1), worst at an SRAM's own M4 rails. But M3, M5 and M7 lost
       14, 20 and 47% of their routing capacity, 80,217 cells, core_clk skew 79.1 ps and 0.144 um of
       clknet_0_core_clk on M4
   * - N1 and T1 (trials)
     - G1 with M5 back to 5.76 um outside the SRAMs and 1.44 um over them
     - ir fails, 1.59% VDD and 2.38% VSS (IRN1): the drop falls to 1 to 5 mV in most places, but the top row's
       VSS rail between two M5 straps and the SRAM clock buffers lose 11 to 17 mV. T1 (timing-driven tree)
       ends at 64.8 ps of skew and puts 0.453 um of a trunk on M4
   * - R9 and R9b
     - the mesh, SRAM M5 at 1.44 um, M7 in every gap over the SRAMs only, the rest as R8
     - R9's own M7 vias broke 27,538 router rules: the grid generator puts VSS on the second free track and
       VDD on the third, the reverse of what the script assumed, and a via into a 2 um M8 strap needs the
       generator's 26-cut array. Corrected in R9b.

So the M5 straps over the logic matter as much as the mesh: at 5.76 um a rail can sit 2.9 um from the nearest
strap, and the rails under the busiest cells drop by more than the whole budget. The grid we keep is G1's
with the SRAMs' M5 straps at 1.44 um as well (run G2, below).

Skew after routing
------------------

Every new placement gave a different tree, and routing added 10 to 35 ps to it. We read the arrival of every
tree net after the tree and after routing (run R9c):

- The leaf wires changed by under 6 ps. The shift came from the nets above them.
- The builder had left 61 tree nets of 100 to 220 um. Each came out 13 to 20 ps slower than its estimate,
  and they made most of the 29 ps that routing added (54.4 to 83.2 ps).
- The evening-out of slow leaves after the tree (splits and upsized buffers, which hold the clock-pin slew)
  widened the spread from 41.5 to 55.3 ps on the estimate.

The flow now caps every tree net at 50 um (``-distance_between_buffers``) and, after the evening-out, feeds
each clock gate and each leaf buffer that lies more than 8 and 15 ps from the register mean from another tree
net of the same branch, chosen by timing four candidates. That took R9c's tree from 58.0 to 54.4 ps, and
the 50 um cap took the routed increase from 29 to 17 ps (run R9d, 71.3 ps final).

Tried and dropped:

- A tree built without looking at the data paths: 50 to 54 ps after the tree on two placements, but 79.2 ps
  routed and -8.9 ps of setup (N1).
- A non-default rule on every level of the tree: 66.7 ps routed instead of 71.8 ps, but 457 um of trunk wire
  on M4, against the rules (R9e).
- Splits and sizes bounded in the tree builder itself (``-max_sink_slew``): the same tree.
- Feeding gated branches anew on the routed block (89 gates moved on T1): hold fell to -97 ps.
- A second round of leaf feeds after the hold repair: 53.6 to 60.6 ps, worse.

The port register step of the ECO first moved capture flops onto leaf nets behind the record queue's clock
gates, which would have gated them, and onto whichever leaf came nearest, so that 18 flops landed on one leaf
(R9b). Its log showed both before any netlist left the run. It now keeps a register behind the same gate or
port and adds at most two registers to a leaf.

Global routing
--------------

Routing the block afresh after the repairs of the routing stage, instead of incrementally, leaves 52 tracks
over the adjusted capacity on R8's placement against 248 (trial GRX). Lower adjustments on M2, M4 and M6
(0.20, 0.05 and 0.02) still left 22 before the repair (GRX2), all on horizontal edges in the middle band
(x 120 to 300 um, y 42 to 78 um) where the packer and the record queue meet, so the adjustments were kept.

Run R10
-------

R10 is the clean build of 725157e: G2's grid, R9d's tree (50 um cap, gates and leaves fed anew, no non-default
rule beyond the builder's own), the corrected port register step and the fresh global route. Built a second
time from an empty folder, it gave the same SPEF byte for byte. From the flow's own reports:

::

  FINAL setup ss WNS     10.8 ps  TNS        0.0 ps
  FINAL hold  ff WNS      5.2 ps  TNS        0.0 ps
  FINAL shift hold ff WNS      5.2 ps  TNS        0.0 ps
  FINAL 80663 cells without fill and taps
  SKEW ss core_clk sinks 18453, insertion 357.3 to 425.8 ps, mean 381.0, skew 68.5 ps
  SKEW tt core_clk sinks 18453, insertion 264.1 to 312.8 ps, mean 282.5, skew 48.7 ps
  SKEW ff core_clk sinks 18453, insertion 212.5 to 248.5 ps, mean 226.7, skew 36.0 ps
  SKEW ss SRAM clock pins lead the register mean by -17.3 to 10.7 ps
  FAIL clock trunks: 995 nets, 0.144 um of wire below M5 outside via stacks to pins
    clknet_4_3_0_core_clk M4 0.144 um

.. list-table::
   :header-rows: 1

   * - Figure
     - R8 (grid and tree of R7)
     - R10
   * - Static IR drop, VDD and VSS
     - 3.96%, 3.08% (IR8)
     - 0.820%, 0.759% on the same grid (IRG2)
   * - core_clk skew at SS, TT, FF
     - 55.9, 44.3, 44.3 ps
     - 68.5, 48.7, 36.0 ps
   * - Setup at SS, hold at FF
     - +19.8, +5.3 ps
     - +10.8, +5.2 ps
   * - Cells without fill and taps
     - 78,167
     - 80,663
   * - Global route over the adjusted capacity, after the repairs
     - 248 tracks
     - 56 tracks
   * - Clock trunk wire below M5
     - none
     - 0.144 um

The skew at SS and the trunk jog are misses, listed in ``signoff/pending`` as ``core_clk_skew`` and
``clock_trunk_wire``, and the flow's checks pass them only while those rows stand. The jog is three M4 tracks
between two M5 segments of a trunk. Every build with M7 straps in every gap had such a jog, 0.14 to 1.6 um
(G1, N1, T1, F2 and R10, whatever the M5 pitch), and R9, with M7 straps in every eighth gap outside the
SRAMs, had none. The M7 straps take two of the four free tracks of each gap, so the trunks' vertical runs
crowd onto M5, whose supply straps then force the jog. The SRAM lead stays within 25 ps.

Sign-off runs SO5, SO5b and SO6
-------------------------------

SO5 is the whole sign-off run on R10 (44 minutes with ``--record``, while other runs shared the machine). It
ends SIGNOFF FAIL: 27 checks pass, ir and clocks among them, and slack fails on one scan input in shift mode:

::

  FAIL  slack        40 of 42 items passed, 1469 s
        fail hold/shift/FF: -0.006117 ns (at least 0), scan_in[2] to u_queue.g_lane[0].g_entry[3].fields_q[55]$_DFF_P_/SI
  PASS  ir           2 of 2 items passed, 2141 s
  PASS  clocks       22 of 22 items passed, 2628 s
  SIGNOFF FAIL trc (not signed off): 27 passed; failed: slack

The scan input's delay counts from a register at the mean clock arrival, which the constraints pick when
they are read, and the ECO had read them before the extracted wires, so it picked another register than
sign-off and saw +5 ps on this path. The ECO now reads both modes' constraints again after extraction,
sees -4.9 ps and repairs it (R10b). Sign-off's slack check alone on R10b (SO5b, 11 minutes) passes 42 of 42
items, with setup +15.1 ps and hold +3.4 ps.

The port register step moved no register on R10 (all 429 within 20 ps of their mean by the flow's timing),
and sign-off's clocks check passes, so the port skew of SO4 (35.4 ps) is met.

Equivalence of the placed and routed netlists
---------------------------------------------

CI's first run on 725157e failed both equivalence steps: the checker ended without an answer on the placed
netlist of R10 (no relation between the registers found, 405 s), and the same on the routed one. It still
proves the synthesized netlist, without any reset, in about 30 s. With the three resets named and the
registers that the reset leaves unset chosen after it, the placed netlist used up the search budget
(1,336 and 1,458 s) with no answer. Sign-off's equiv and rtl checks pass on R10 (SO5) and on R10b (6 of 6
items each, 2 minutes), and the bench passes on the routed netlist (gatesim, 22 of 22). CI now runs the
checker on the synthesized netlist and sign-off's two checks on the routed one. Why the checker loses the
register relation after placement has not been found: placement's timing repair rebuilds 179 cones of
logic, and it is the first thing to look at.

SO6 is the whole sign-off run on R10b (48 minutes with ``--record``, sharing the machine with CI). It ends
SIGNOFF PASS, the first on this block:

::

  PASS  slack        42 of 42 items passed, 1200 s
  PASS  power        5 of 5 items passed, 1330 s
  PASS  ir           2 of 2 items passed, 1868 s
  PASS  clocks       22 of 22 items passed, 2281 s
  PASS  routing      5 of 5 items passed, 2841 s
  SIGNOFF PASS trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``signoff.csv``: setup slack +15.1 ps, hold slack +3.4 ps, 185.1 mW, 13,492 um2 of cells.
The block is still not signed off, because the project's own skew and trunk-rule checks and the global route
miss their targets (``signoff/pending``), and the equivalence checker has no answer on the routed netlist.
