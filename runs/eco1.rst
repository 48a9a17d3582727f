=========================================
Revision 1.1 ECO: runs E1 to E14 and ESO1
=========================================

The stall counter of revision 1.1 went into release 1.0's routed database (R15) as an ECO. Each run below is
``make eco1`` on the release's final database in the project's build folder, after the patched RTL had passed its
bench. The figures come from the stage's own extraction and the skew script, at SS for setup and at FF for hold.
The frozen figures come from ``signoff run signoff/trc_eco1.toml --only frozen,goals``.

Before the first full run, two trial runs stopped after routing showed faults of the edit script. A new gate
of the copied cone had the name of an unrelated cell of the release, so its output joined that cell's net, and
setup read -3.2 ns. At a moved chain cut, the path from ``scan_in`` was reused from the new source, so a link ran
to the west edge and back (-646 ps on ``u_queue.g_entry[11].fields_q[44]/SI``). Both were mended before E1.

Runs
====

=====  ==========================================  =========  ========  ===========  ===================
Run    Change                                      Setup ps   Hold ps   Cells        Result
=====  ==========================================  =========  ========  ===========  ===================
E1     the router's own repair rounds, hold 8 ps   +14.3      +8.0      +1,546       1,313 hold buffers
E2     counter increment moved off the stall,      -330.1     +8.0      +1,215       repair could not
       hold margin 7 ps                                                              close setup
E3     E1's RTL again, one stock repair round      +15.4      +7.0      +1,094       907 hold buffers
E4     nets that the change did not touch are      +15.3      +8.0      +295         supply pins of
       marked not to be touched in repair                                            fill left open
E5     marks taken off before fill                 +15.3      +8.0      +295         skew 84.4 ps
E6     new clock gates take the sibling's cell     +12.0      +8.0      +292         chains broken
E7     one net per scan pin, chains traced again   +8.8       +8.0      +281         density 71.0%
E8     new flops spread 5 um apart                 +14.7      +7.4      +308         density 68.8%
E9     new cells moved to bins with room (57%)     +8.6       +8.0      +312         density 62.2%
E10    bins filled to 52% at most                  +4.5       +7.2      +308         407 cells added
E11    hold repair offered only HB4xp67            +8.7       +7.2      +304         403 cells added
E12    new flops of one gate in one chain run      +8.7       +8.0      +278         377 added, 14 pins
                                                                                     over the slew limit
E13    design repair again on extracted wires,     -78.1      +8.0      +237         setup repair stuck
       ahead of setup repair                                                         at -66 ps
E14    setup repair, design repair, setup repair   +8.7       +8.0      +289         388 added, all
                                                                                     checks pass
=====  ==========================================  =========  ========  ===========  ===================

"Cells" is the growth in cells without fill over the release's 81,335. The frozen check counts added and removed
cells apart: 1,193 added in E3, 391 in E6 and 380 in E7, against the goal of 400, with 99 removed in each.

Hold buffers on the release's endpoints (E1 to E3)
--------------------------------------------------

The release's own repair left hold at exactly its 8 ps margin on hundreds of endpoints. With the router's own
rounds of repair (E1), which price most nets by a quick extraction, 1,313 hold buffers went to 1,260 endpoints,
nearly all of them the release's own. A margin of 7 ps (E2) still took 1,009, and one stock round of
``repair_timing`` on the stage's full extraction (E3) took 907. A session on E3's routed database before repair
found only 19 endpoints under 8 ps in any scene:

::

  DIAG scene ff hold endpoints under 8 ps: 2
  DIAG scene shift_ff hold endpoints under 8 ps: 19

so the repair kept slack in hand of its own and reached the endpoints that sat at 8.0 ps. From E4 on, every net
that the change did not touch is marked not to be touched during repair, so buffers go only onto new and changed
nets. E4 added 129 cells in repair against 922 in E3. The marks also held the supply nets, so the fill's supply
pins were left open (1,470,786 of them in E4), and E5 takes the marks off before fill.

E2 moved the increment of the counter off the stall, so that it no longer waited for a stall that arrives from
the middle of the north edge. The hold multiplexer that this needs, on the clear path of ``core_rst_q``, was
330 ps late and repair could not close it. The RTL went back to E1's form, which repair closes.

Clock gates and skew (E5, E6)
-----------------------------

The RTL's clock gate wrapper maps to ``ICGx1``. On 16 flops at the west edge its clock slew was 166.4 ps and the
core_clk skew 84.4 ps::

  SKEW FAIL ss core_clk skew 84.4 ps over all sinks, limit 60.0
  SKEW FAIL ss clock slew 166.4 ps at u_cfg.stall_count_q[9]$_DFF_P_/CLK, limit 60.0

The tree builder had sized each sibling gate of the release (``ICGx8DC``), so from E6 a new gate takes its
sibling's cell. The skew is then the release's 56.1, 44.8 and 40.3 ps at SS, TT and FF.

Scan stitching (E6, E7)
-----------------------

E6's layout failed the scan shift simulation before it ran: the chain trace stopped in 11 of 16 chains. Where a
cut moved and the path that it left had no buffer, the edit script moved the same ``SI`` pin twice, once as the
tail of the path from ``scan_in`` and once as the head of the path without ends. From E7 every scan pin is given
one net, a pin asked for twice stops the script, and the script traces all 16 chains again on the edited
connections before it writes anything. Dropping one of its pin moves by hand made that trace fail, as it should::

  ECO1 FAIL chain 0: after 28 elements u_cfg._036_ leads to 0 stages

The same session found that the release's scan script had only ever traced the placed netlist. Its buffer
pattern missed the ``HB`` hold cells that routing adds, so it read the routed release's chains as broken (180 of
18,824 flops), and the cell models had no model for the clock gates of other drives. Both are mended (aebfe6d),
and the scan shift simulation passes on the routed release too: 16 chains of 1,176 and 1,177 flops, 0 bits wrong.

Density (E7 to E10)
-------------------

The density check holds placement to 60% in 8.64 um bins. On a finished layout we count no fill, and the ECO must
not fill any bin past the limit that the release had not already filled (the release's own routed block has one
bin at 64.4%). In E7 the bin at (8.6, 60.5) um, beside the status gate at the west edge, rose from 50.9% to 71.0%
with 16 flops, 61 gates, 28 hold buffers and 18 repair buffers. Spreading the flops (E8) gave 68.8%. From E9 the
edit script fills bins in order of distance from each cell's place, to 57% in E9 (62.2%, from the hold buffers
that followed) and to 52% in E10, which passes::

  1 bins over 60.0%, 0 of them fuller than before the change
  PASS no bin over the limit is fuller than before the change

Cells added (E10 to E12)
------------------------

The frozen check counts every new cell against the goal of 400, set before the first run. E10 added 407: 177
cone gates, 56 flops and 2 clock gates, 36 buffers from design repair, 42 from setup repair and 94 hold cells. The
spreading of E9 and E10 had put each new flop after a different flop of the release, so each of 51 links joined
a gated clock branch to a free one and needed hold cells. Offering hold repair only the longest delay cell (E11)
saved 4 cells. From E12 the flops of one clock gate go into a chain as one run, in the order of a walk from the
flop nearest to their middle, so only the link into each run joins two branches. E12 added 377 cells: 235 from
the edits, 29 from design repair and 113 from timing repair.

Slew (E12 to E14)
-----------------

An early sign-off run on E10's layout (electrical, slack, equivalence, crossings, structure and frozen checks)
passed all but the slew limit: 8 pins over 0.32 ns at SS, the worst 0.364 ns on a scan link into
``u_queue.g_lane[2].g_entry[6].fields_q[0]``. A session on E12 found 14 pins over the limit, on the copied read
path's long nets and their buffers (up to 377 ps), because the design repair had run on estimated wires before
routing. E13 ran the design repair again on the extracted wires, ahead of the setup repair, which then only
sized cells and stopped at -66 ps. E14 repairs setup, then slew, then setup again, and ends with no slew or
capacitance violator at SS.

E14
===

E14 is the ECO of release 1.1, and a second run of the stage repeated E12's DEF byte for byte before it, so the
stage repeats at its fixed thread count.

::

  ECO1 235 cells added, 492 nets touched by the edits
  ECO1 29 cells from design repair
  ECO1 521 nets routed again, detailed route violations: 0
  ECO1 124 cells from timing repair, detailed route violations: 0
  ECO1 setup ss WNS      8.7 ps  TNS        0.0 ps
  ECO1 hold  ff WNS      8.0 ps  TNS        0.0 ps
  ECO1 shift hold ff WNS      8.0 ps  TNS        0.0 ps
  ECO1 slew and capacitance violators at ss: 0
  ECO1 unrouted nets: 0
  ECO1 unconnected supply pins: 0
  SKEW ss core_clk sinks 18485, insertion 331.9 to 388.1 ps, mean 354.3, skew 56.1 ps
  PASS clock trunks: 1026 nets, 0.000 um of wire below M5 outside via stacks to pins
  PASS reserved tracks (324 on M6, 1485 on M7): 0 block shapes in them
  18880 of 18880 scan flops on 16 chains, lengths 1180 to 1180
  SCAN PASS

The edit script copied 177 cone gates, 56 scan flops and 2 clock gates, removed the 99 cells of the old read
path, and changed 105 scan links. The chains are 16 of 1,180 flops each, none inverting, with the two lockup
latches where they were. The worst setup path at SS is one of the release's, from ``u_cfg.cfg_enable_q`` to a
clock gate of the record queue, whose net now also feeds the counter (+15.6 ps in R15).

Worst paths through the new logic (E14, the stage's own extraction):

==========  ====================================================================  =========
Check       Path                                                                  Slack ps
==========  ====================================================================  =========
setup, SS   ``u_stall.stall_q`` to ``u_cfg.stall_count_q[13]`` (core_clk)         +24.7
setup, SS   ``u_cfg.core_shadow_enable_q`` to ``u_cfg.stall_count_q[4]``          +288.0
            (ring to core, bounded by one core period)
hold, FF    ``u_cfg.core_status_stalls_q[5]`` to ``[9]``, a scan link              +23.8
hold, FF    ``u_cfg.ring_core_link_rst_q`` to ``u_cfg.snapshot_stalls_q[15]``      +24.4
==========  ====================================================================  =========

ESO1
====

A fresh clone in the project's working folder, with an empty build folder, ran ``make eco1-signoff THREADS=8
SIGNOFF_FLAGS=--record``. It was cloned at 4cc3315 and stopped twice while E12 and E14 were made, and each time
pulled forward before it ran again, to 27a8560 in the end. The commits between touch only the ECO's files, so the
release stages that its first start built stood. It rebuilt release 1.0 to its final database, with a routed DEF
equal byte for byte to R15's, and its last start ran the ECO stage, with a DEF equal byte for byte to E14's, the
ECO's views, the views check, the project's checks on the ECO's layout, and the whole sign-off run of
``signoff/trc_eco1.toml``, in 52 minutes.

::

  PASS  frozen       7 of 7 items passed, 439 s
  PASS  goals        7 of 7 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=13420 wire_length_um=1.1687e+06 power_mw=184.04 period_ns=0.68966
    setup_slack_ns=0.013365 hold_slack_ns=0.006222 timed_endpoints=78604 ...
  SIGNOFF PASS trc_eco1: 30 passed; not applicable: antenna, levels, faults, record

==============================  ===============  ===============
Figure                          SO9 (release)    ESO1 (ECO)
==============================  ===============  ===============
Setup slack, SS                 +23.65 ps        +13.37 ps
Hold slack, FF                  +6.14 ps         +6.22 ps
Port register skew, core_clk    31.8 ps          31.8 ps
Power, TT, workload             184.01 mW        184.04 mW
IR drop, VDD and VSS            0.953%, 0.810%   0.954%, 0.811%
Cell area                       13,377 um2       13,420 um2
Wire length                     1.164 m          1.169 m
Timed endpoints                 78,376           78,604
Cells added, removed            -                388, 99
Cells moved, resized            -                0, 0
Nets rerouted                   -                800
==============================  ===============  ===============

The frozen check found no change in the ports, pins, pin order or outline, no release cell moved, and only the
listed removals and new clock sinks, with every listed name matching a change. The ECO's figures are in
``runs/signoff.csv`` under ``trc_eco1`` for the record check of later runs. Sign-off's DRC deck ran on its
sample of 106 of the die's 528 windows, as in every run, and found nothing beyond the classes that stock blocks
break too.

REL4
====

In ESO1's clone, at 27a8560, release 1.0's own ``make signoff THREADS=8`` then built the release's views, ran the
views check, the project's checks and the whole sign-off run of ``signoff/trc.toml``. It ended
``SIGNOFF PASS trc: 30 passed``, with the record check's 17 figures equal to SO9's (setup +23.65 ps, hold
+6.14 ps, 184.01 mW, 13,377 um2 of cells). Release 1.0 is therefore still built and signed off unchanged next to
release 1.1. REL3, on a fresh clone of a5f12fc before any of this work, had ended the same way.
