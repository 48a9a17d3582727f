Release 2.1
===========

Release 2.1 lays out the frozen RTL of release 2.0 again with spare cells for metal-only changes, times the
transition of ``scan_en`` in the shift mode, and tries to bring the global route to zero overflow. The outline,
ports, pin shapes, pin order and reserved tracks are release 2.0's. Runs R17 to R21 are the flow at full size
(``make final`` with ``THREADS=8``, about 10 minutes each), the GR runs are placements judged at the global route of
the repair stage, SO11 and SO12 are whole sign-off runs of R20 and R21, and R21 is the release layout.

Spare cells (run R17)
---------------------

R17 is release 2.0's flow with ``flow/spares.tcl`` called from the floorplan step, the spare flops kept out of scan
stitching, and nothing else changed. The floorplan step placed 53 groups of 16 cells and fixed them:

.. code-block:: text

   SPARE 53 groups, 848 cells, fixed
   SCAN stitched 18880 flops (atb_clk 309 core_clk 18457 ring_clk 114) into 16 chains with 2 lockup latches

``scripts/spare_check.py`` on the placed layout and, with ``--placed``, on the final one:

.. code-block:: text

   SPARES PASS every spare at the location, orientation and cell it has in the placed layout
   SPARES PASS every spare input on a tie net spare_<group>_low<index> of its own group
   SPARES PASS every spare output open
   SPARES PASS none of the 106 spare flops on a scan chain (SI tied low, QN open)
   SPARES PASS coverage of 80918 cells outside the SRAM pin channels: farthest rebuffer1418 at (159.7, 42.8) um,
     19.9 um from group 4 (at most 20 um)
   SPARES note 726 cells in the SRAM pin channels (below y 42.0 um, outside the gap from x 183.9 to 291.3 um) are
     not judged against the limit, the farthest rebuffer1388 at (128.1, 0.1) um, 54.7 um from group 4
   SPARES 53 groups, 848 spare cells, 1.03% of 82492 standard cells (fillers and taps not counted), spare area
     112.0 um2

The cells in the SRAM pin channels are the channels' hold cells, and a change there would take its cells from the
nearest group above the SRAM row. The check fails on each hand-edited copy that ``tests/cases/spares/spare_cases.py``
makes from the placed DEF (an output of a spare on a net of the design, a spare moved by 20 um, a tie cell removed,
a spare made PLACED, and all four at once), 9 of 9 cases as expected.

- The rules report passes on the routed block, padding included (42,602 cells with five or more signal pins, none
  without a free site on each side). The groups keep one site between cells, and two between padded cells, since
  the legaliser counts the padding of fixed cells too (a first try with one site everywhere failed its check on 106
  pairs).
- Timing repair leaves the groups alone, which it reports for the tie cells (RSZ-9918, 106 outputs held by
  dont_touch).
- The clock tree step passes the spare flops and gate by, since their clock pins are tied.
- The density check passes with the spares (worst bin 59.3%). Utilization is 54.2% with them and 54.0% without, and
  the spares raise no bin by more than 2.8 points (42.4% to 45.3% at (43.2, 51.8) um).
- Sign-off's logic group passes on R17 with no entry for the spares: equivalence with the synthesized netlist and
  with the RTL, structure and crossings. The formal check of the final netlist against the RTL (``make
  equiv-final``) gives EQUIVALENT.

=================================  ===========  ===========
Figure                             R16          R17
=================================  ===========  ===========
Cells without fill and taps        79,956       82,512
of them spare cells                0            848
Setup at SS (flow, ps)             +12.1        +14.1
Hold at FF (flow, ps)              +8.0         +8.0
core_clk skew SS / TT / FF (ps)    48.3 / 38.3  47.3 / 37.9
                                   / 36.4       / 36.2
SRAM lead at SS (ps)               -2.4..+16.5  -5.2..+9.6
Overflow, repair stage (tracks)    13           12
Overflow, routing stage (tracks)   8            2
Router violations                  0            0
=================================  ===========  ===========

R17 has 1,708 more cells of the function than R16 (619 buffers, 768 inverters and 456 ``HB1xp67`` hold cells
among them). The fixed groups shift the placement, and the repair ends on a different set of paths.

Global routing attempts (runs GR1 to GR9)
-----------------------------------------

R16 ended 13 tracks over the adjusted capacity in the repair stage's global route and 8 in the routing stage's,
each one track on a gcell edge, with no router violation after detailed routing. R17 ends 12 and 2. We read R16's
and R17's congestion reports and counted the nets on every cut of the block from the placed DEF, traced through
repeaters to their real drivers and loads. Every edge over capacity lies in one of two horizontal bands that are at
their capacity over a long stretch, not at a few dense bins:

- The band above the SRAM row (y 42 to 56 um), crossed by 38 to 43 nets per um from x 184 to 380 um against about
  40 per um of adjusted horizontal capacity. It carries the row bus from the row stage, which the placer puts at
  x 330 to 474 um, to all four column groups, the read data of the column groups to the row FIFO in the gap, the
  record queue's request bus into the packer in the gap, and the packer's plan fan-out out of it. At the gap's walls
  only M6 runs horizontally below the SRAM tops, and the corner gcells (y 41.6 to 42.2 um) keep 10 tracks.
- The inner edge of the lane band (y 56 to 76 um), crossed by 44 nets per um from x 156 to 186 um, where the lane
  words of all eight lanes run to the record queue's lane selects.

The bins beside the hot edges are at or below the block's mean pin density (9.5 pins per um2), except on the gap
side of the walls (11 to 17.6). Routed again with 150 rounds of congestion repair (GR9) or without regard to slack,
R16's and R17's overflow only moved, so the demand is set by the placement. Each attempt below changes the
placement for one cause and is judged at the repair stage's global route, from R17's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - Run
     - Change and reason
     - Overflow (edges / tracks)
     - Map
   * - R17
     - the reference: spare cells, release 2.0's placement settings
     - 12 / 12
     - `congestion_r17.png <congestion_r17.png>`_
   * - GR1
     - routability-driven global placement, so that cells swell where routes crowd
     - 12 / 12, the same placement: the placer's own route estimate stayed under its target
     -
   * - GR2
     - the row stage (the staging window, the packer's and the trace buffer's row registers, 776 cells) in a region
       over the middle 60% of the gap just above the SRAM row, so that the row bus leaves from the middle, and a
       strip 3 um wide inside each gap wall held to 20% of cells during global placement
     - 39 / 39, along the west wall from y 30 to 70 um and above column group 2
     - `congestion_gr2.png <congestion_gr2.png>`_
   * - GR3
     - GR2, with the record queue's central entries and issue selects (1,568 cells) in a region west of the central
       region below the lane band, and the 6 um slot at the centre of the lane band held to 20%
     - 560 / 580, over the whole band above the SRAM row
     -
   * - GR4
     - routability-driven global placement that swells cells from 85% of route capacity on
     - 13 / 13, moved
     -
   * - GR5
     - GR2's wall strips alone
     - 34 / 34, above column group 2 (x 320 to 331 um)
     -
   * - GR6
     - the band above the SRAM row from x 100 to 380 um and 14 um high held to 35% of cells in global placement,
       so that its cells leave the buses their tracks
     - 32 / 32
     -
   * - GR7
     - the same band over the whole width, held to 30%
     - 26 / 26
     - `congestion_gr7.png <congestion_gr7.png>`_
   * - GR8
     - the row stage in a region over the whole gap width, from the SRAM row to the central region (27 um high),
       so that it keeps its own spread in height
     - 184 / 187
     - `congestion_gr8.png <congestion_gr8.png>`_
   * - GR9
     - R17's own placement, global route with 150 rounds of congestion repair in place of 50
     - 12 / 12, the same edges
     -

Each attempt moved the one-track overflows or made them worse. Freed by a region or a density limit, the cells that
the limit pushed out went into the same two bands, and the row stage drawn to the gap took the bus's turn into the
gap's west corner with it. The placement that the placer finds unaided, with the row stage at the east end, gives
the least demand on these cuts of all that we tried. Release 2.0's placement settings are kept, and the overflow
stays in ``signoff/pending`` with R21's figures (below). Detailed routing ends with no violation in every run of the table
that was routed (R16, R17 and R18).

Channel groups (runs R18 to R20)
--------------------------------------------------------

The review of the spare plan (design review, Release 2.1, H8) found the SRAM pin channels' hold cells up to 54.7 um
from a group. R18 added one channel group (two ``HB1xp67`` and a tie cell) in each channel at half the SRAM height,
which left the channels' ends 20.8 um away, over the 20 um limit. R19 was R18 with the new shift constraints. R20
has two channel groups in each channel, at a quarter and three quarters of the SRAM height, and the new shift
constraints. R21 (below) is R20 with one change to the clock tree step.

.. code-block:: text

   SPARE 73 groups (20 in 10 SRAM channels), 908 cells, fixed
   SPARES PASS coverage of all 80489 cells: farthest u_queue._42198_ at (159.8, 83.3) um, 20.0 um from logic
     group 19, within the 20 um limit
   SPARES PASS coverage of the 741 cells in the SRAM pin channels (below y 42.0 um, outside the gap from x 183.9
     to 291.3 um): farthest rebuffer13830 at (310.5, 20.9) um, 10.6 um from channel group 63, within the 20 um limit
   SPARES PASS all 18 checks

===================================  ============  ============  ============
Figure                               R18           R19           R20
===================================  ============  ============  ============
Spare groups (cells)                 63 (878)      63 (878)      73 (908)
Cells without fill and taps          83,055        83,334        81,417
Setup at SS (flow, ps)               +16.1         +12.0         +14.3
Hold at FF (flow, ps)                +8.0          +8.0          +6.8
core_clk skew at SS (ps)             52.5          53.6          49.6
Overflow, repair stage (tracks)      7             7             12
Overflow, routing stage (tracks)     2             7             7
Router violations                    0             0             0
===================================  ============  ============  ============

R18 gave the least overflow of all layouts, but its channel groups left 22 channel cells over the coverage limit.
R20's overflow lies where R16's and R17's did, at the gap's east wall, above column groups 1 and 2 and at the lane
band's inner edge (`congestion_r20.png <congestion_r20.png>`_).
In R20 the function takes 80,509 cells and the spares 908. The placed utilization is 53.8% with the spares and
53.6% without, and the density check's worst bin 53.6%, with or without them. The spares add at most 2.8 points
to a bin (40.0% to 42.9% at (43.2, 51.8) um). The SLVT share is 10.4% of the routed block.

The spare list of R20 gives every logic group's nearest free core_clk leaf at 8.4 um in the median (axis distance
to its nearest clock pin) and over 20 um for six groups, up to 61.7 um, and its nearest core_clk flop on a chain
within 4.9 um.

Sign-off of R20 (run SO11) and the clock tree with spares (runs Y1 to Y6)
---------------------------------------------------------------------------

SO11 is ``signoff run signoff/trc.toml --record`` on R20 in a copy of the working tree with 34e04af's content, with
the lock not compared (no lock folder beside that copy). It ended SIGNOFF FAIL on two checks, 26 passed:

.. code-block:: text

   FAIL  crossings    16 of 17 items passed, 188 s
           fail unlisted/shift: 581 crossings with no [[crossing]] entry: atb_afvalid (asynchronous) to
           u_atb.u_flush_cdc.waiting_q (atb_clk), atb_ready (asynchronous) to u_fifo.read_pointer[2] (atb_clk), ...
   FAIL  goals        2 of 3 items passed, 0 s
           fail power_mw: 110.11 (at most 110)

- With ``scan_en`` free in shift, the crossings check searches the capture paths. It found the functional inputs,
  which the shift constraints bound without a clock, and the path from the last chain's ``atb_clk`` flops to
  ``scan_out``. Both are listed now with their reasons (3587b2d), and the crossings check alone then passed on R20
  (run SO11b, 17 of 17 items).
- The power was 1.37 mW over release 2.0's. By instance groups of sign-off's power report, the clock tree took
  11.86 mW against 10.62 mW, with 3,005 tree buffers against 2,032, and every other group was within 0.15 mW of
  release 2.0's. The tree builder had made 2,215 leaf buffers, mostly ``BUFx6f``, where R16 had 1,406, mostly
  ``BUFx12f``, for the same 18,465 sinks.

We rebuilt R20's tree from its placed database with the spares changed in one way at a time:

=====  ==================================================  =============  ============
Run    Spares during the tree build                        Tree buffers   Leaf buffers
=====  ==================================================  =============  ============
R20    in place, fixed, dont_touch                         2,876          2,215
Y1     removed                                             2,136          1,520
Y2     in place, fixed, dont_touch cleared                 2,876          2,215
Y3     flops and clock gates removed, the rest fixed       2,876          2,215
Y4     in place, not fixed                                 2,136          1,520
Y5     in place, fixed as LOCKED                           2,876          2,215
=====  ==================================================  =============  ============

The tree builder reacts to the fixed cells themselves, not to their connections or marks, and in Y4 the
legaliser moved 361 spare cells, which the spare groups may not allow. The clock tree step therefore takes the
groups out for the build and puts them back as they were, with the same names, places, orientations and tie
nets, before the tree's buffers are legalised around them (Y6, 2,136 buffers, every spare where the placed
layout has it). R21 is R20 with that step.

Shift mode on R20
-----------------

``scan_en`` reaches 19,131 enable pins: the 18,880 scan flops' ``SE`` and the 251 clock gates' ``SE``, the 20 SRAM
gates among them. From sign-off's own timing tables of SO11:

======  ==================  ===================================================
Corner  Worst slack (ps)    Endpoint
======  ==================  ===================================================
SS      setup +3,392.5      ``u_buffer.g_col[3].write_word_q[22]$_DFF_P_/SE``
SS      hold +83.6          ``u_queue.g_lane[0].lane_issue[15]$_DFF_P_/SE``
FF      hold +29.0          ``u_queue.g_lane[0].g_entry[0].fields_q[36]$_DFF_P_/SE``
======  ==================  ===================================================

The same constraints on release 2.0's layout R16 gave setup +3,229.4 ps at SS and hold +11.1 ps at FF on
``scan_en``, a slew of at most 228.1 ps at SS on its tree of 1,421 buffers and inverters (limit 320 ps), a port
skew of 29.3 ps in shift against the 500 ps allowed, and hold between clocks at FF of at least +29.6 ps with no
exception (``atb_clk`` to ``core_clk`` at ``u_atb.u_sync_cdc.u_toggle_sync.stage1_q``). The paths through the two
lockup latches stay timed (setup at FF +4,334 ps into ``SI`` behind ``scan_lockup_0_0``).

The release layout (run R21)
----------------------------

R21 is R20 with the spare groups set aside during the tree build. Its placement is R20's, byte for byte up to the
clock tree step.

=====================================  ============  ============  ============
Figure                                 R16           R20           R21
=====================================  ============  ============  ============
Cells of the function                  79,956        80,509        80,625
Spare cells                            0             908           908
Clock tree buffers (all clocks)        2,032         3,005         2,250
Setup at SS (flow, ps)                 +12.1         +14.3         +18.5
Hold at FF (flow, ps)                  +8.0          +6.8          +7.9
core_clk skew SS / TT / FF (ps)        48.3 / 38.3   49.6 / 36.6   48.8 / 34.1
                                       / 36.4        / 33.7        / 35.9
SRAM lead at SS (ps)                   -2.4..+16.5   -13.8..+8.0   -11.4..+7.5
Overflow, repair stage (tracks)        13            12            4
Overflow, routing stage (tracks)       8             7             3
Router violations                      0             0             0
SLVT share of the routed block         not read      10.4%         9.8%
=====================================  ============  ============  ============

The smaller tree also took most of the overflow away: the leaf buffers that the builder had added sat among the
registers in the band above the SRAM row. What is left lies in that band beside the gap
(`congestion_r21.png <congestion_r21.png>`_), and stays in ``signoff/pending``.

Power (runs PA4, PK1 to PK3)
----------------------------

``make sram-activity`` now prints the rows that each bench run writes and its trace bytes per core cycle (run PA4,
from the RTL):

=============  ======  =======  ===============
Run            Rows    Cycles   Bytes per cycle
=============  ======  =======  ===============
waypoints      3,998   14,866   8.606
workload       3,925   25,597   4.907
flush          3,785   29,820   4.062
full           4,073   34,201   3.811
directed       1,558   14,721   3.387
flush_release  6,865   66,724   3.292
atb_reset      1,906   18,580   3.283
core_reset     1,672   18,165   2.945
ring_reset     2,245   25,442   2.824
ring           3,961   48,090   2.636
resets         4,780   61,483   2.488
stalls         3,782   88,214   1.372
=============  ======  =======  ===============

The workload writes 4.91 bytes per cycle. Release 2.0's documents gave 0.98, one macro's 785 writes times 32 bytes,
while a row writes the four macros of one bank and the five banks take turns. The waypoints run writes the most,
8.61 bytes per cycle over the whole run, at the ATB side's drain rate of 8.83, and is stalled in 5,097 of its
14,866 cycles. ``signoff/trc_peak.toml`` measures the power on it (``make power-peak``):

======  ======  =================  =============  ===============
Run     Layout  Power (mW)         Macros (mW)    Workload (mW)
======  ======  =================  =============  ===============
PK1     R16     109.18             70.48          108.74 (SO10)
PK2     R20     110.29             not read       110.11 (SO11)
PK3     R21     109.41       70.48    109.11 (SO12)
======  ======  =================  =============  ===============

The peak run's macros take 3 mW more than the workload's, and its logic about 2.5 mW less, as the core is stalled
in a third of its cycles. The tracing-off power (IDLE2 in release 2.0) was not measured again.

Sign-off of R21 (run SO12)
--------------------------

SO12 is ``signoff run signoff/trc.toml --record`` on R21 in a copy of the working tree with 194f3b6's content (the
lock not compared there, as in SO11). It ended SIGNOFF PASS with 28 checks.

``scan_en`` reaches the same 19,131 enable pins. From sign-off's timing tables:

======  ==================  ========================================================
Corner  Worst slack (ps)    Endpoint
======  ==================  ========================================================
SS      setup +3,098.6      ``u_buffer.g_col[3].write_address_q[3]$_DFF_P_/SE``
SS      hold +105.3         ``u_queue.g_lane[0].lane_issue[15]$_DFF_P_/SE``
FF      hold +38.3          ``u_queue.g_lane[0].g_entry[2].fields_q[36]$_DFF_P_/SE``
======  ==================  ========================================================

=====================================  ==============  ==============
Figure                                 SO10 (R16)      SO12 (R21)
=====================================  ==============  ==============
Power at TT, workload (mW)             108.74          109.11
of it the macros (mW)                  67.49           67.49
Setup slack, worst (ps)                +21.4           +27.0
Hold slack, worst (ps)                 +5.5            +6.8
Setup slack in shift at SS (ps)        not read        +128.8
Static IR drop VDD / VSS               0.51% / 0.53%   0.52% / 0.52%
Port register skew (ps)                26.3            26.1
core_clk skew by sign-off (ps)         47.2            48.6
Clock slew, worst (ps)                 41.6            39.8
Timed endpoints                        78,644          97,775
Exceptions                             28              27
=====================================  ==============  ==============

The power is 0.37 mW over release 2.0's, within the goal of 110 mW. The timed endpoints rose by the 19,131
``scan_en`` paths of the shift mode, and the exceptions fell by the case analysis that the shift mode no longer
has. The record figures of SO12 are in ``runs/signoff.csv``.

Release runs (REL7, CI4)
------------------------

Release 2.1 is commit 3393a43. A fresh clone of it, not pulled forward, with an empty build folder, ran ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` (run REL7). The flow rebuilt R21, and the routed DEF and the final skew
report are the same files byte for byte as R21's. Every project check that the target runs passed, and sign-off,
with the release bars, ended:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trc: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures are SO12's: 109.11 mW, setup +27.0 ps, hold +6.8 ps. Another clean clone ran the CI steps with an empty
home folder and ``THREADS=4``, beside REL7 (run CI4): 18 of 18 steps passed in 1,883 s of steps.

Not run for release 2.1: the tracing-off power (release 2.0's IDLE2), and a scan shift simulation through a
chain that a taken spare flop has joined (the taken case of the spare checks is structural only).
