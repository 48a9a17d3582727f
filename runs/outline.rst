The 55% outline
===============

R11e and its sign-off run SO8 passed on an outline of 492.48 x 103.68 um (51,060 um2, 52.9% starting
utilization), which the floorplan script had widened to fit ten SRAM pin channels of 11.45 um and a 43.6 um gap.
The specification asks for about 4.5:1 at 55%, and the limits now hold the outline at no more than 49,300 um2.
These runs close the block again on 475.20 x 103.68 um (49,269 um2, 4.58:1, 54.9%). The derivation is in the plan
(Floorplan). Builds are ``make final``, at eight threads for runs R and seven for trials T, each from the commit
named or from that commit plus the change described.

Floorplan: channels from what they carry
----------------------------------------

The old channels took every SRAM pin north on M3 and M5 at half their tracks. The macro obstructs M1 to M4 only, so a
pin can rise on a stacked via at the channel side of the keep-out and cross the macros on M5 to M7. The channel then
holds two M5 via columns per pin edge, the hold cells at half density and the two keep-outs, 3.35 um, and the
middle gap grows to 107.32 um.

::

  OUTLINE cells 9959 scan 1372 padding 1232 hold 432 srams 14045 um2
  OUTLINE 475.20 x 103.68 um, channel 3.35 um, middle gap 107.32 um (38.60 needed), utilization 54.9%

Trial T5 kept a channel of 6.48 um instead (gap 76.0 um) to see what the narrow channel costs. Both routed with no
violation, so the pin escape through 3.35 um closes, and both ended 35 tracks over at the routing stage. T5 left the
core_clk skew at 85.4 ps at SS, which the ECO could not even out, so the narrow channel stayed (T4, then R12 at
eight threads, which repeated T4's figures).

Global routing: the count at the cut
------------------------------------

``scripts/cut_count.py`` counts, at vertical cuts, the nets whose routed wires must cross inside a band, by unit and
function, against the horizontal tracks left there on M2, M4 and M6 after the reservation, the straps and the
router's adjustment. On R11e's routed block, in the band y 44 to 75 um above the SRAM row:

- 1,068 to 1,199 nets cross the hot cuts (x 134 to 326 um), 85 to 94% of the 1,283 to 1,336 adjusted tracks, and
  M6 carries more than its adjusted capacity (329 against 308 at x 191.5). Over the SRAM row M6 is 47 to 68% used and
  the lane band 47 to 62%.
- The demand is the back end: record queue and packer nets make 69 to 77% of it. The row-bus write data is 4 to 12%,
  the SRAM read data 1 to 6%, clock 2 to 5% and scan 1 to 3%.
- The back end lies along the band as a pipeline from east to west: queue central fields at x 416 to 491, request
  registers about 362, packer group registers about 271, group FIFO about 210, head registers about 140, staging
  window and row registers at x 27 to 77. Each stage's bus crosses every cut between its ends.

The narrower outline keeps the band's height, so the same crossings meet the same tracks. Three trials at the new
outline followed the count.

.. list-table::
   :header-rows: 1
   :widths: 10 50 14 14 12

   * - Run
     - Change
     - Tracks over (repair, routing stage)
     - Setup at routing, final (ps)
     - Result
   * - T4, R12
     - new floorplan alone
     - 50, 35
     - -62.0, +6.1
     - baseline
   * - T6
     - row registers of the packer and the trace buffer in the middle gap, lane band at 45% density
     - 48, 42
     - -93.6, -78.1
     - worse
   * - T7
     - T6 with no global-route adjustment on M6
     - 68, 42
     - -96.0, -60.9
     - worse
   * - T8
     - T4 with the FIFO and ATB region only as deep as the two units need (14.3 um), the rest of the gap open
     - 6, 4
     - +9.7, +11.1
     - kept
   * - T9
     - T8 with the lane band at 45% density
     - 7, 11
     - +7.9, +10.5
     - worse

In T4 the whole middle gap, 107 x 48 um, was a region of the FIFO and the ATB master, 12% full, and a region keeps
other cells out. T8 holds only what these two units need at 40%. The back end then takes the upper part of the gap,
and its pipeline spans less of the width. At the same cuts of the band (y 44 to 76 um) the use fell from 85 to 93%
to 72 to 86%:

::

  x (um)   T4 must cross  use    T8 must cross  use
  100.0    1157           88%    1046           79%
  175.0    1155           88%    1126           85%
  275.0    1211           92%    1059           81%
  350.0    1227           93%    1046           82%

T6 moved the row registers into the gap. The reviewer of the floorplan showed beforehand that this pulls the 256-bit
string bus across the busiest cuts (design review, O2), and the run agreed. T7 tested whether M6's adjustment,
which rounds down to a whole track in every gcell, made the overflow: it did not. T9 made the lane band shallower to
give the middle band 3 um more height, and it came out worse than T8.

The four edges left in T8 lie at x 243.4 um, y 67 to 76 um, where the queue's select nets leave the coder and merger
box at the lane band's inner edge, and at x 181.3 um, y 44.5 um, at the top of column group 1 beside the gap. Each is
one track over. Detailed routing closes with no violation.

ECO: clock slew and skew
------------------------

T8 met timing (+11.1 ps setup, +8.0 ps hold) but its skew script failed at SS: 61.3 ps of skew, and a lane-1
capture flop at 64.6 ps of clock slew. The skew script had judged slew only at TT and now judges it at every corner
(R11e also fails it, with 60.0 ps at SS). The ECO's flavour swaps had put RVT buffers above the earliest sinks,
which drive their branches more slowly. A swap is now kept only where no register clock pin passes 55 ps at SS, and
the search passes through the clock gates, which also have one layout in every flavour. R13 (T8 with that ECO):

::

  ECO core_clk early buffer clkbuf_leaf_48_core_clk to BUFx12f_ASAP7_75t_R: skew 55.4 to 53.8 ps
  ECO core_clk skew 53.8 ps after 13 buffer swaps
  SKEW ss core_clk sinks 18453, insertion 331.9 to 388.1 ps, mean 354.2, skew 56.1 ps
  SKEW ss worst register clock slew 47.8 ps at u_capture.g_lane[6].target_q[3]$_DFF_P_/CLK

Ring pins at abutment
---------------------

The abutment check (two copies of the abstract east to west on the tile, a wire on every reserved track) found
``ring_out_data[3]`` of one copy on the same track as ``ring_in_data[2]`` of the next. R14 placed each ring output at
the height of its own ring input in the floorplan. That small move sent the placement elsewhere: 82 and 51 tracks
over, and -12.5 ps of setup after the ECO. The floorplan went back to R13's, and the ECO now moves the nine ring
outputs on the routed block and routes only their nets again (R15).

R15 repeats R13 up to the routing stage and adds only the ring move in the ECO. Its figures are those of R13:
+15.6 ps of setup at SS, +8.0 ps of hold at FF, 4 tracks over, no router violation, 81,335 cells, core_clk skew
56.1, 44.8 and 40.3 ps at SS, TT and FF with clock slew at most 47.8 ps, and the rules report clean. On R15 the
views check passes: every port of the five timing models within 0.21% of its period of the block, the abstract's
pins, size and origin equal to the netlist, DEF and GDS, and two abutted copies route all 324 M6 and 2,970 M7
reserved-track wires straight with the nine ring pairs joined and no router violation.

Pictures of R15, drawn by ``make picture CONGESTION_STAGE=route``: the routing stage's overflowing gcell edges
(``congestion_r15.png``) and the core_clk tree (``clock_r15.png``).

.. image:: congestion_r15.png
   :width: 100%

.. image:: clock_r15.png
   :width: 100%

Sign-off on the 55% outline: SO9
--------------------------------

SO9 is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of d20f834, which holds R15's flow and
the IR feed points of the new outline. The flow rebuilt R15 exactly (the routed DEF is the same byte for byte),
then the views, the views check, the project's checks (density, floorplan, scan chains, four-state reset, scan
shift, SLVT share, IR feed points) and the whole sign-off run. It took 67 minutes, 50 of them in sign-off. It
ends SIGNOFF PASS with 28 checks, and its figures replace SO8's in ``signoff.csv``.

=============================  ==================  ==================
Figure                         SO8 (R11e, 492 um)  SO9 (R15, 475 um)
=============================  ==================  ==================
Setup slack, SS                +20.7 ps            +23.7 ps
Hold slack, FF                 +5.8 ps             +6.1 ps
core_clk port skew, SS         met, not kept       31.8 ps (limit 34.5)
Power at TT, workload          184.67 mW           184.01 mW
Static IR drop, VDD and VSS    0.82%, 0.76%        0.95%, 0.81%
Cell area                      13,445 um2          13,377 um2
Die area                       51,060 um2          49,269 um2
Wire length                    1.258 m             1.164 m
=============================  ==================  ==================

The IR drop rose with the narrower outline, since 79 strap pairs now feed the same power where 82 did. Its worst
point on VDD is at an SRAM clock buffer of column group 0 (6.67 mV), under the 1% limit, and it remains an upper
bound because sign-off adds 3 mW to each SRAM's Liberty power. Lines of sign-off's summary::

    PASS  rebuilt      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       22 of 22 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    SIGNOFF PASS trc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock is not compared in a clone outside the project's own working folder, as in CI. ``signoff lock`` in the
working folder compares it. ``make signoff`` at d20f834 did not build the final skew and rules reports, since it
asked only for the database. The DEF is the one that R15's reports were made from, and ``make signoff`` now
builds them too (8f1252f).

Release 1.0: REL1 and REL2
--------------------------

The release commit is fc74b75, which holds SO9's flow and record, the edge access check and the notes on it. A
fresh clone of it in the project's working folder, with an empty build folder, ran ``make signoff THREADS=8``
(REL1, 61 minutes). The flow rebuilt R15 again (the routed DEF and the skew report are the same byte for byte).
Every project check passed, the views check now with the abutment check at the one-tile gap and the edge access
check, and sign-off ended SIGNOFF PASS with 30 checks. Beside SO9's 28, it compared the lock (2 of 2 items) and
SO9's record (17 of 17 figures equal). In the same clone, ``signoff run signoff/trc.toml --release --out
build/signoff/release`` followed (REL2)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 106 of the die's 528 windows; --seed draws others
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS trc: 30 passed; not applicable: frozen, antenna, levels, faults

REL2 took about 40 minutes, and its report marks the run as a release run with nothing left out. Note that sign-off's
DRC deck runs on a sample of the die's windows in every run (106 of 528 here, as in SO9 and REL1), so DRC
is passed on that sample and not on every window.

On a second clean clone of fc74b75, ``.ci/run`` with an empty home folder passed 13 of 13 steps in 27 minutes
(1,640 s of steps).

Not run or still open
---------------------

- The abutment check places copies with no gap. The west edge's M4 pins other than the ring's (``ring_clk``,
  ``ring_rst_n`` and the scan ports) then face the west neighbour's obstructions, so the cluster cannot reach them
  between abutted copies. The check does not test this. Since then the integration notes ask for a gap of at least
  one tile between copies side by side, and the edge access check shows that the pins are reached through it.

- Global routing still ends 4 tracks over in T8 and R13, and signoff/pending keeps the row with that figure.
- R12's final skew check read 98.7 ps at SS while R13 started in the same build folder. T4, from the same commit,
  read 50.6 ps. R12 was not repeated, since R13 replaced it.
