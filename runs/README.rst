Runs
====

One row for each run that decided something. Figures are at the SS corner, with ideal clocks
up to placement and extracted wires from R3 on, unless the row says otherwise. Hold is the
worst hold slack at FF. Area is the placed standard-cell area, without the SRAMs. Stages not
reached are left empty. ``signoff.csv`` holds the figures of run SO20 for sign-off's record
check (release 2.4), and those of SO16 and SO17 under ``trc_eco2`` for release 2.2's ECO, written
by ``signoff run --record``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 8 8 6 10 20

   * - Run
     - Commit and settings
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - f6f2edf, SLOTS 5 to 8
     - synthesis
     - -252.5 (before repair)
     - -176,454
     -
     -
     -
     - 9,655 (SLOTS 6)
     - `sizing.rst <sizing.rst>`_
   * - B1
     - 081dab8, bench workload run
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - records_per_cycle 1.0, stall_low_buffer_cycles 0
   * - P1
     - 197ff0f, repair_design only
     - placement
     - -190.4
     - -56,465
     - +21.9
     -
     -
     - not kept (76,671 cells)
     - `placement.rst <placement.rst>`_
   * - P2
     - P1 with repair_timing, LVT and RVT only
     - placement
     - -37.6
     - -1,926
     - +18.4
     -
     -
     - 26,707 (76,754 cells)
     - `placement.rst <placement.rst>`_
   * - P3
     - 9bb2cfa, repair_timing with SLVT offered
     - placement
     - +16.4
     - 0
     - +21.8
     -
     -
     - 26,613 (77,062 cells)
     - `placement.rst <placement.rst>`_
   * - R1
     - 69a19c7, clean build to the final database
     - final
     - +76.6 (timed without wires)
     - 0
     - -23.4 (timed without wires)
     - 3,069 tracks over adjusted capacity
     - 0
     - 78,369 cells
     - `routing.rst <routing.rst>`_
   * - SO1
     - sign-off slack check on R1
     - sign-off (slack only)
     - -4.4
     - 2 endpoints
     - met (func), -74.6 (shift, SS)
     -
     -
     -
     - `routing.rst <routing.rst>`_
   * - R3
     - fe4dc61, extracted timing, shift mode, routed ECO, SRAM check derate
     - final and GDS
     - +19.8 (extracted)
     - 0
     - +5.3 (both modes)
     - 39 tracks, 248 after repair
     - 0
     - 78,160 cells, 13,233 um2
     - `closing.rst <closing.rst>`_
   * - SO2
     - whole sign-off run on R3
     - sign-off
     - +25.6
     - 0
     - +3.4
     -
     - 0 (drc deck)
     - 13,233 um2
     - `closing.rst <closing.rst>`_
   * - SO2b
     - sign-off's gatesim and bench checks on R3b with 1240aa6
     - sign-off (two checks)
     -
     -
     -
     -
     -
     -
     - `closing.rst <closing.rst>`_
   * - R4
     - R3 with port buffers in placement (not kept)
     - final
     - +10.7 (extracted)
     - 0
     - +5.2
     -
     - 0
     - 78,385 cells, skew 89.3 ps
     - `closing.rst <closing.rst>`_
   * - R5
     - R4 with the tree evened out after building (not kept)
     - final
     - +11.0 (extracted)
     - 0
     - +5.1
     -
     - 0
     - 79,920 cells, skew 65.8 ps
     - `closing.rst <closing.rst>`_
   * - R3b
     - fe4dc61 built again
     - final and GDS
     - +19.8 (extracted)
     - 0
     - +5.3
     - as R3
     - 0
     - as R3 (78,160 cells)
     - `closing.rst <closing.rst>`_
   * - R6
     - R3b with port buffers in the ECO stage (6 ports)
     - final and GDS
     - +19.8 (extracted)
     - 0
     - +5.3 (both modes)
     - as R3
     - 0
     - 78,166 cells, skew 55.9 ps
     - `closing.rst <closing.rst>`_
   * - SO3
     - whole sign-off run on R6
     - sign-off
     - met
     - 0
     - met
     -
     - 0 (drc deck)
     - SIGNOFF OPEN, 26 checks pass
     - `closing.rst <closing.rst>`_
   * - R7
     - f793a53, scan_out[0] buffered too (7 ports)
     - final and GDS
     - +19.8 (extracted)
     - 0
     - +5.3 (both modes)
     - as R3
     - 0
     - 78,167 cells, skew 55.9 ps
     - `closing.rst <closing.rst>`_
   * - SO4
     - whole sign-off run on R7
     - sign-off
     - met
     - 0
     - met
     -
     - 0 (drc deck)
     - SIGNOFF FAIL, 25 checks pass, electrical on a stale row
     - `closing.rst <closing.rst>`_
   * - SO4b
     - sign-off's electrical check alone on R7, row removed
     - sign-off (one check)
     -
     -
     -
     -
     -
     - electrical passes, 13 of 13 items
     - `closing.rst <closing.rst>`_
   * - R8
     - 7139d9a built again on a new machine
     - final
     - +19.8 (extracted)
     - 0
     - +5.3
     - 39 tracks, 248 after repair
     - 0
     - 78,167 cells, skew 55.9 ps (as R7)
     - `grid.rst <grid.rst>`_
   * - IR8
     - sign-off's ir check alone on R8
     - sign-off (ir)
     -
     -
     -
     -
     -
     - 3.96% VDD, 3.08% VSS
     - `grid.rst <grid.rst>`_
   * - G1
     - trial: R8 with a 2 um M8 and M9 mesh, M5 every 1.44 um, M7 in every gap (four threads)
     - final
     - +17.3 (extracted)
     - 0
     - +5.0
     - 28 tracks, 244 after repair
     - 0
     - 80,217 cells, skew 79.1 ps, ir 0.955% (IRG1)
     - `grid.rst <grid.rst>`_
   * - N1
     - trial: G1 with M5 at 5.76 um outside the SRAMs, tree built for skew alone
     - final
     - -8.9 (extracted)
     - -60.2
     - +5.4
     -
     - 0
     - 80,749 cells, skew 79.2 ps, ir 1.59% VDD and 2.38% VSS (IRN1)
     - `grid.rst <grid.rst>`_
   * - T1
     - trial: N1 with the timing-driven tree
     - final
     - +10.6 (extracted)
     - 0
     - +5.0
     - 34 tracks, 40 after repair
     - 0
     - 78,353 cells, skew 64.8 ps, 0.453 um of trunk on M4
     - `grid.rst <grid.rst>`_
   * - R9
     - ffc3c94 (V1 fix) with the mesh and M7 straps over the SRAMs only (not kept)
     - final
     - +10.8 (extracted)
     - 0
     - +5.2
     - 32 tracks, 35 after repair
     - 27,538 on the grid's own vias
     - 78,304 cells, skew 55.0 ps
     - `grid.rst <grid.rst>`_
   * - R9b
     - R9 with the grid's vias corrected
     - final
     - +10.6 (extracted)
     - 0
     - +5.1
     - 26 tracks, 42 after repair
     - 0
     - 78,537 cells, skew 89.3 ps
     - `grid.rst <grid.rst>`_
   * - R9c
     - R9b with gates and leaves fed anew after the tree
     - final
     - +14.3 (extracted)
     - 0
     - +5.0
     - 23 tracks, 43 after repair
     - 0
     - 79,363 cells, skew 54.4 ps after the tree, 83.2 ps routed
     - `grid.rst <grid.rst>`_
   * - R9d
     - R9c with tree nets capped at 50 um
     - final
     - +14.5 (extracted)
     - 0
     - +5.4
     - 41 tracks, 39 after repair
     - 0
     - 79,475 cells, skew 71.3 ps
     - `grid.rst <grid.rst>`_
   * - R9e
     - R9d with a non-default rule on every tree level (not kept)
     - final
     - +16.8 (extracted)
     - 0
     - +5.2
     - 64 tracks, 68 after repair
     - 0
     - 80,332 cells, skew 68.3 ps, 457 um of trunks on M4
     - `grid.rst <grid.rst>`_
   * - G2
     - trial: R9e on the grid of G1 with the SRAMs' M5 at 1.44 um (six threads)
     - final
     - +10.3 (extracted)
     - 0
     - +5.3
     - 54 tracks, 67 after repair
     - 0
     - 81,116 cells, skew 60.0 ps, 476 um of trunks on M4, ir 0.820% (IRG2)
     - `grid.rst <grid.rst>`_
   * - R10
     - 725157e, the grid of G2, the tree of R9d
     - final and GDS
     - +10.8 (extracted)
     - 0
     - +5.2
     - 40 tracks, 56 after repair
     - 0
     - 80,663 cells, skew 68.5, 48.7 and 36.0 ps, 0.144 um of trunk on M4
     - `grid.rst <grid.rst>`_
   * - SO5
     - whole sign-off run on R10, with --record
     - sign-off
     - met
     - 0
     - -6.1 (shift, FF, one scan input)
     -
     - 0 (drc deck)
     - SIGNOFF FAIL, 27 checks pass, ir and clocks among them
     - `grid.rst <grid.rst>`_
   * - R10b
     - e5ca611 (ECO reads the constraints again after extraction)
     - final and GDS
     - +10.8 (extracted)
     - 0
     - +5.2
     - 40 tracks, 56 after repair
     - 0
     - 80,663 cells, skew 68.5, 48.7 and 36.0 ps, 0.144 um of trunk on M4
     - `grid.rst <grid.rst>`_
   * - SO5b
     - sign-off's slack check alone on R10b
     - sign-off (slack)
     - +15.1
     - 0
     - +3.4
     -
     -
     - 42 of 42 items
     - `grid.rst <grid.rst>`_
   * - SO6
     - whole sign-off run on R10b, with --record
     - sign-off
     - +15.1
     - 0
     - +3.4
     -
     - 0 (drc deck)
     - SIGNOFF PASS, 28 checks
     - `grid.rst <grid.rst>`_
   * - R10c
     - 655cc50, R10b's routed block with buffer flavours evened out in the ECO
     - final
     - +11.0 (extracted)
     - 0
     - +5.3
     - 40 tracks, 56 after repair
     - 0
     - 80,663 cells, skew 50.0, 38.4 and 34.6 ps, 0.144 um of trunk on M4
     - `targets.rst <targets.rst>`_
   * - EQ1
     - 9fe0a61, equivalence checker with the synthesis stages as hints, on R10c
     - equivalence
     -
     -
     -
     -
     -
     - floorplan netlist 12 s, routed netlist 13 s, both equivalent; one AND2 made OR2: no answer (fails)
     - `targets.rst <targets.rst>`_
   * - T2
     - trial: routability-driven global placement (not kept)
     - routing
     - -70.7 (extracted, before the ECO)
     - -2,672
     - +4.3
     - 28 tracks, 56 after repair
     - 0
     - 76,513 cells placed
     - `targets.rst <targets.rst>`_
   * - R11
     - 2384a13, global route of the repaired block in a new session without slack weights, trunks routed again after the ECO's repair (not kept)
     - final
     - +9.9 (extracted)
     - 0
     - +2.7
     - 40 tracks, 17 after repair
     - 0
     - 80,858 cells, skew 51.2, 38.2 and 35.6 ps, rules clean
     - `targets.rst <targets.rst>`_
   * - R11b
     - R11 with the trunks routed again before the repair and after it (not kept)
     - final
     - +11.4 (extracted)
     - 0
     - +5.1
     - as R11
     - 0
     - skew 49.7 ps at SS, one trunk still below M5
     - `targets.rst <targets.rst>`_
   * - R11c
     - R11b with four router seeds a round (not kept)
     - final
     -
     -
     -
     - as R11
     - 0
     - the same trunk still below M5
     - `targets.rst <targets.rst>`_
   * - R11d
     - bef959f, R11c with the double-spacing rule taken off from the third try
     - final and GDS
     - +16.9 (extracted)
     - 0
     - +5.1
     - 40 tracks, 17 after repair
     - 0
     - 80,862 cells, skew 49.7, 38.1 and 34.9 ps, rules clean
     - `targets.rst <targets.rst>`_
   * - T3
     - trial: R11d with the cells around the repair session's hot gcell edges padded one more site (not kept)
     - routing
     - -43.0 (extracted, before the ECO)
     - -553
     - -12.5 (before the ECO)
     - 40 tracks, 26 after repair
     - 0
     - 1,071 cells padded
     - `targets.rst <targets.rst>`_
   * - SO7
     - whole sign-off run on R11d, with --record
     - sign-off
     - +19.9
     - 0
     - +2.9
     -
     - 0 (drc deck)
     - SIGNOFF PASS, 28 checks
     - `targets.rst <targets.rst>`_
   * - R11e
     - 2612306, R11d with 8 ps of hold kept in the ECO instead of 5
     - final and GDS
     - +16.2 (extracted)
     - 0
     - +8.0
     - 40 tracks, 17 after repair
     - 0
     - 81,208 cells, skew 49.7, 38.1 and 34.9 ps, rules clean
     - `targets.rst <targets.rst>`_
   * - SO8
     - whole sign-off run on R11e, with --record
     - sign-off
     - +20.7
     - 0
     - +5.8
     -
     - 0 (drc deck)
     - SIGNOFF PASS, 28 checks
     - `targets.rst <targets.rst>`_
   * - T4
     - 313ac27 plus nothing (trial), new floorplan: channels 3.35 um, gap 107.32 um, 7 threads
     - final
     - +6.1 (extracted)
     - 0
     - +3.8
     - 50 tracks, 35 after repair
     - 0
     - 81,863 cells, skew 50.6 ps at SS
     - `outline.rst <outline.rst>`_
   * - T5
     - T4 with channels of 6.48 um and a 76.0 um gap, 7 threads
     - final
     - +11.0
     - 0
     - +8.1
     - 49, 35
     - 0
     - skew 85.4 ps at SS, missed
     - `outline.rst <outline.rst>`_
   * - R12
     - 313ac27, T4 at 8 threads
     - final
     - +6.1
     - 0
     - +3.8
     - 50, 35
     - 0
     - repeated T4; skew check read while R13 started in the same folder, not repeated
     - `outline.rst <outline.rst>`_
   * - T6
     - T4 with the row registers in the gap and the lane band at 45%
     - final
     - -78.1
     - -13,966
     - +8.1
     - 48, 42
     - 0
     - worse, dropped
     - `outline.rst <outline.rst>`_
   * - T7
     - T6 with no global-route adjustment on M6
     - final
     - -60.9
     - -17,801
     - +8.1
     - 68, 42
     - 0
     - worse, dropped
     - `outline.rst <outline.rst>`_
   * - T8
     - T4 with the FIFO and ATB region 14.3 um deep, the rest of the gap open
     - final
     - +11.1
     - 0
     - +8.0
     - 6, 4
     - 0
     - skew 61.3 ps and clock slew 64.6 ps at SS, missed
     - `outline.rst <outline.rst>`_
   * - T9
     - T8 with the lane band at 45%
     - final
     - +10.5
     - 0
     - +5.3
     - 7, 11
     - 0
     - worse, dropped
     - `outline.rst <outline.rst>`_
   * - R13
     - T8's commit with the ECO's slew bound and clock-gate swaps
     - final
     - +15.6
     - 0
     - +8.0
     - 6, 4
     - 0
     - 81,335 cells, skew 56.1 ps at SS, rules clean
     - `outline.rst <outline.rst>`_
   * - R14
     - R13 with the ring outputs moved in the floorplan
     - final
     - -12.5
     - -12.5
     - +8.0
     - 82, 51
     - 0
     - worse, reverted
     - `outline.rst <outline.rst>`_
   * - R15
     - 3d0c0a1, R13 with the ring outputs moved in the ECO
     - final, views
     - +15.6
     - 0
     - +8.0
     - 6, 4
     - 0
     - 81,335 cells, skew 56.1, 44.8, 40.3 ps, rules and views checks clean
     - `outline.rst <outline.rst>`_
   * - SO9
     - d20f834, clean clone, ``make signoff SIGNOFF_FLAGS=--record THREADS=8``: the flow (R15 again), views,
       views check, own checks and the whole sign-off run
     - sign-off
     - +23.7
     - 0
     - +6.1
     - 6, 4
     - 0 (drc deck)
     - SIGNOFF PASS, 28 checks, 13,377 um2 of cells
     - `outline.rst <outline.rst>`_
   * - REL1
     - fc74b75 (release 1.0), fresh clone, ``make signoff THREADS=8``
     - sign-off
     - +23.7
     - 0
     - +6.1
     - 6, 4
     - 0 (drc deck)
     - SIGNOFF PASS, 30 checks, lock and SO9's record compared
     - `outline.rst <outline.rst>`_
   * - REL2
     - fc74b75 (release 1.0), ``signoff run --release`` in REL1's clone
     - sign-off
     -
     -
     -
     -
     -
     - SIGNOFF PASS with the release bars, 30 checks
     - `outline.rst <outline.rst>`_
   * - REL3
     - a5f12fc (release 1.0 and its records), fresh clone, ``make signoff THREADS=8``
     - sign-off
     - +23.7
     - 0
     - +6.1
     - 6, 4
     - 0 (drc deck)
     - SIGNOFF PASS, 30 checks, record 17 of 17
     - `eco1.rst <eco1.rst>`_
   * - E1 to E13
     - the revision 1.1 ECO stage on R15's final database while it was written (between cdd9085 and 27a8560), one change a run
     - ECO
     -
     -
     -
     -
     - 0
     - see the record
     - `eco1.rst <eco1.rst>`_
   * - E14
     - 27a8560, ``make eco1``: edits, placement with the release locked, repair of the touched nets only
     - ECO, views
     - +8.7
     - 0
     - +8.0
     -
     - 0
     - 81,624 cells (388 added, 99 removed), skew 56.1 ps, rules, scan shift and density checks pass
     - `eco1.rst <eco1.rst>`_
   * - ESO1
     - 27a8560, fresh clone, ``make eco1-signoff THREADS=8 SIGNOFF_FLAGS=--record``: release 1.0 rebuilt
       (R15's DEF), the ECO (E14's DEF), its views, views check, own checks and the whole sign-off run
     - sign-off
     - +13.4
     - 0
     - +6.2
     -
     - 0 (drc deck)
     - SIGNOFF PASS for trc_eco1, 30 checks, frozen and goals met, 13,420 um2 of cells
     - `eco1.rst <eco1.rst>`_
   * - REL4
     - 27a8560 in ESO1's clone, release 1.0's ``make signoff THREADS=8`` after the ECO
     - sign-off
     - +23.7
     - 0
     - +6.1
     - 6, 4
     - 0 (drc deck)
     - SIGNOFF PASS, 30 checks, SO9's record compared (17 of 17 equal)
     - `eco1.rst <eco1.rst>`_
   * - PA1
     - release 1.1's power by group, unit and clock, from ESO1's power check (``make power-breakdown``)
     - analysis
     -
     -
     -
     -
     -
     - 184.04 mW, 78.04 mW of it the SRAM clocks
     - `power.rst <power.rst>`_
   * - PA2
     - release 1.1's layout (ESO1), sign-off's power check alone with tracing off (100 to 572 ns of the workload run)
     - sign-off (power)
     -
     -
     -
     -
     -
     - 156.75 mW
     - `power.rst <power.rst>`_
   * - PA3
     - release 1.1's RTL, each SRAM's accesses in the workload run (later ``make sram-activity``)
     - RTL simulation
     -
     -
     -
     -
     -
     - 785 writes and 785 reads a macro in 25,597 cycles (6.13%)
     - `power.rst <power.rst>`_
   * - R16
     - the RTL and flow of 9ec6e5f, ``make final THREADS=8``: release 2.0 with the SRAM clock gates
     - final, GDS, views
     - +12.1
     - 0
     - +8.0
     - 13
     - 0
     - 79,956 cells, skew 48.3 ps, SRAM lead -2.4 to +16.5 ps, rules clean
     - `power.rst <power.rst>`_
   * - SO10
     - R16, ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working folder
     - sign-off
     - +21.4
     - 0
     - +5.5
     -
     - 0 (drc deck)
     - SIGNOFF FAIL on crossings alone (16 STALLS flops unlisted), 28 checks passed, power 108.74 mW, IR 0.51% and 0.53%
     - `power.rst <power.rst>`_
   * - IDLE2
     - R16, ``make power-idle THREADS=4``: sign-off's power check with tracing off
     - sign-off (power)
     -
     -
     -
     -
     -
     - 77.68 mW
     - `power.rst <power.rst>`_
   * - SO10b
     - R16 with d084c94's configuration, sign-off's crossings check alone
     - sign-off (crossings)
     -
     -
     -
     -
     -
     - crossings pass, 15 of 15 items
     - `power.rst <power.rst>`_
   * - REL5
     - d97685f, fresh clone not pulled forward, empty build folder, ``make signoff THREADS=8``
     - sign-off
     - +21.4
     - 0
     - +5.5
     - 13
     - 0 (drc deck)
     - SIGNOFF PASS, 30 checks, SO10's record compared (17 of 17 equal), R16's DEF rebuilt byte for byte
     - `power.rst <power.rst>`_
   * - REL6
     - d97685f in REL5's clone, ``signoff run signoff/trc.toml --release``
     - sign-off (release)
     - +21.4
     - 0
     - +5.5
     -
     - 0 (drc deck)
     - SIGNOFF PASS as a release run, 30 checks, nothing left out, record 17 of 17
     - `power.rst <power.rst>`_
   * - R17
     - release 2.0's flow with 53 spare groups fixed at the floorplan (de4dacd's flow without the channel groups)
     - final
     - +14.1
     - 0
     - +8.0
     - 12 (route 2)
     - 0
     - 82,512 cells, 848 spares
     - `release_2_1.rst <release_2_1.rst>`_
   * - GR1 to GR9
     - R17's floorplan, one placement change each for the global-route overflow (regions, density limits, routability-driven placement, more congestion rounds)
     - global route
     - -135.2 to -61.9 (repair stage)
     - 
     - 
     - 12 to 580
     - 
     - 
     - `release_2_1.rst <release_2_1.rst>`_, maps congestion_gr*.png
   * - R18
     - R17 with one channel group in each SRAM pin channel
     - final
     - +16.1
     - 0
     - +8.0
     - 7 (route 2)
     - 0
     - 83,055 cells, 878 spares
     - `release_2_1.rst <release_2_1.rst>`_
   * - R19
     - R18 with ``scan_en`` timed in shift
     - final
     - +12.0
     - 0
     - +8.0
     - 7 (route 7)
     - 0
     - 83,334 cells
     - `release_2_1.rst <release_2_1.rst>`_
   * - R20
     - two channel groups in each channel, e0ebff8's constraints
     - final
     - +14.3
     - 0
     - +6.8
     - 12 (route 7)
     - 0
     - 81,417 cells, 908 spares
     - `release_2_1.rst <release_2_1.rst>`_
   * - SO11
     - R20 with 34e04af's configuration, ``signoff run --record``
     - sign-off
     - +23.0
     - 0
     - +7.0
     - 
     - 0 (drc deck)
     - SIGNOFF FAIL: crossings (shift mode unlisted) and power 110.11 mW over the 110 mW goal
     - `release_2_1.rst <release_2_1.rst>`_
   * - SO11b
     - R20 with 3587b2d's configuration, crossings alone
     - sign-off (crossings)
     - 
     - 
     - 
     - 
     - 
     - crossings pass, 17 of 17 items
     - `release_2_1.rst <release_2_1.rst>`_
   * - Y1 to Y6
     - R20's placed database, the clock tree rebuilt with the spares removed, unmarked, unfixed or set aside
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 2,136 to 2,876 tree buffers
     - `release_2_1.rst <release_2_1.rst>`_
   * - R21
     - d0901fc, spares set aside for the tree build
     - final
     - +18.5
     - 0
     - +7.9
     - 4 (route 3)
     - 0
     - 81,533 cells, 908 spares, 2,250 tree buffers
     - `release_2_1.rst <release_2_1.rst>`_
   * - SO12
     - R21 with 194f3b6's configuration, ``signoff run --record``
     - sign-off
     - +27.0
     - 0
     - +6.8
     - 
     - 0 (drc deck)
     - SIGNOFF PASS, 28 checks (the lock not compared in the copy), power 109.11 mW against the 110 mW goal
     - `release_2_1.rst <release_2_1.rst>`_
   * - PA4
     - ``make sram-activity``, rows and bytes per cycle of every bench run
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - workload 4.91, waypoints 8.61 bytes per cycle
     - `release_2_1.rst <release_2_1.rst>`_
   * - PK1 to PK3
     - ``signoff/trc_peak.toml`` on R16, R20 and R21, power alone
     - sign-off (power)
     - 
     - 
     - 
     - 
     - 
     - 109.18, 110.29 and 109.41 mW
     - `release_2_1.rst <release_2_1.rst>`_
   * - REL7
     - 3393a43, fresh clone not pulled forward, empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - sign-off (release)
     - +27.0
     - 0
     - +6.8
     - 4 (route 3)
     - 0 (drc deck)
     - SIGNOFF PASS as a release run, 30 checks, nothing left out, SO12's record compared (17 of 17 equal), R21's DEF rebuilt byte for byte
     - `release_2_1.rst <release_2_1.rst>`_
   * - CI4
     - 3393a43, another clean clone, empty home folder, ``.ci/run`` with ``THREADS=4`` beside REL7
     - CI
     - 
     - 
     - 
     - 
     - 
     - 18 of 18 steps passed, 1,883 s of steps
     - `release_2_1.rst <release_2_1.rst>`_
   * - EM1
     - trial, flags in the middle, the clear on one BUFx2
     - ECO (metal only)
     - -250.5
     - -481.5
     - +7.9
     - 
     - 0
     - 22 spares, 64 nets rewired
     - `release_2_2.rst <release_2_2.rst>`_
   * - EM2
     - trial, three repeaters on the clear
     - ECO (metal only)
     - -223.3
     - -428.5
     - +7.9
     - 
     - 0
     - 24 spares, 68 nets
     - `release_2_2.rst <release_2_2.rst>`_
   * - EM3
     - trial, flags at the west, chain hand-overs
     - ECO (metal only)
     - +14.3
     - 0
     - -3.3
     - 
     - 0
     - 23 spares, 76 nets
     - `release_2_2.rst <release_2_2.rst>`_
   * - EM4
     - ae9cf84, a delay cell on the chain 4 to 5 link
     - ECO (metal only)
     - +14.2
     - 0
     - +7.2
     - 
     - 0
     - 24 spares, 78 nets; J1 found here
     - `release_2_2.rst <release_2_2.rst>`_
   * - EM5
     - working tree, hand-overs stop at functional loads (J1)
     - ECO (metal only)
     - +18.5
     - 0
     - +7.2
     - 
     - 0
     - 24 spares, 79 nets
     - `release_2_2.rst <release_2_2.rst>`_
   * - EM6
     - working tree, every new flop stores its bit true (J6)
     - ECO (metal only)
     - +18.5
     - 0
     - +7.2 (shift +6.9)
     - 
     - 0
     - 25 spares, 80 nets
     - `release_2_2.rst <release_2_2.rst>`_
   * - EM7
     - 22465e0, a delay cell on the snapshot queue bit
     - ECO (metal only)
     - +18.5
     - 0
     - +7.2
     - 
     - 0
     - 26 spares, 81 nets, release 2.2 layout
     - `release_2_2.rst <release_2_2.rst>`_
   * - SO13
     - EM4, ``--only frozen,goals``
     - sign-off (frozen)
     - 
     - 
     - 
     - 
     - 
     - frozen fails on M1 (67 V1 vias) and 18 unmatched exceptions; 85 nets rerouted
     - `release_2_2.rst <release_2_2.rst>`_
   * - SO14, SO15
     - EM5 and EM6, ``--only equiv,rtl`` (and crossings, structure on EM5)
     - sign-off (logic)
     - 
     - 
     - 
     - 
     - 
     - EM5: equiv and rtl fail on ``u_ring.out_data_q[6]`` (J6); EM6: both pass
     - `release_2_2.rst <release_2_2.rst>`_
   * - SO16
     - EM6, ``signoff run signoff/trc_eco2.toml --record``
     - sign-off
     - +27.0
     - 0
     - +4.2 (shift)
     - 
     - 0 (drc deck)
     - 29 passed, design failed (14 bench runs); power 109.11 mW, 86 nets rerouted, 0 cells changed
     - `release_2_2.rst <release_2_2.rst>`_
   * - SO17
     - EM6, bench folded to twelve runs, ``--only design,bench,coverage,mutants,gatesim --record``
     - sign-off (function)
     - 
     - 
     - 
     - 
     - 
     - 5 of 5 passed
     - `release_2_2.rst <release_2_2.rst>`_
   * - EQ2 to EQ9
     - EM4 to EM7, the equivalence checker with several hints and settings
     - equivalence
     - 
     - 
     - 
     - 
     - 
     - INCONCLUSIVE on every ECO netlist; the patched synthesis proves
     - `release_2_2.rst <release_2_2.rst>`_
   * - REL8
     - 22465e0, fresh clone not pulled forward, empty build folder, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
     - sign-off (release), both configurations
     - +27.0
     - 0
     - +6.8
     - 4 (route 3)
     - 0 (drc deck)
     - mainline SIGNOFF PASS, 30 checks, SO12's record 17 of 17; ECO SIGNOFF PASS, 31 checks, frozen and goals passed, SO16's record 17 of 17, 87 nets rerouted, 109.11 mW; R21's and EM7's DEF rebuilt byte for byte
     - `release_2_2.rst <release_2_2.rst>`_
   * - CI5
     - 22465e0, another clean clone, empty home folder, ``.ci/run`` with ``THREADS=4`` beside REL8
     - CI
     - 
     - 
     - 
     - 
     - 
     - 22 of 22 steps passed, 2,292 s of steps (the ECO's four steps 424 s)
     - `release_2_2.rst <release_2_2.rst>`_
   * - SO18
     - EM7, ``--only frozen,slack,electrical,clocks``
     - sign-off (layout)
     - +27.0
     - 0
     - +6.8
     - 
     - 
     - 4 of 4 passed
     - `release_2_2.rst <release_2_2.rst>`_
   * - R22
     - b8e266f, first version of the ID and reset mend
     - ECO stage
     - -1.0 (route)
     - -1.0
     - +0.9 (route)
     - 71 (route 53)
     - 0
     - ECO stopped, RSZ-0060 at 1,714 hold buffers; outline 112.32 um
     - `release_2_3.rst <release_2_3.rst>`_
   * - R23
     - 17add90, hold buffers up to 5% in the ECO
     - final
     - +12.0
     - 0
     - +8.1
     - 71 (route 53)
     - 0
     - outline 112.32 um, found by views-compare
     - `release_2_3.rst <release_2_3.rst>`_
   * - R24
     - d43bd00, second version of the mend
     - final
     - +12.5
     - 0
     - +4.6
     - 56 (route 60)
     - 0
     - outline 112.32 um
     - `release_2_3.rst <release_2_3.rst>`_
   * - R25
     - 092f2fa, frozen outline 475.20 x 103.68 um
     - final
     - +12.3
     - 0
     - +8.1
     - 14 (route 10)
     - 0
     - 82,799 cells; density 62.8% in one bin
     - `release_2_3.rst <release_2_3.rst>`_
   * - R26
     - d1a0300, placement target density 0.43
     - final
     - +10.7
     - 0
     - +8.0
     - 17 (route 2)
     - 0
     - 83,647 cells, 908 spares; density 61.2% in one bin; release 2.3 layout
     - `release_2_3.rst <release_2_3.rst>`_
   * - SO19
     - R26 with f0dde6b's views, ``signoff run --record``
     - sign-off
     - +15.8
     - 0
     - +6.3
     - 
     - 0 (drc deck)
     - SIGNOFF FAIL: bench and gatesim (ring, and a bench part of the first rule), coverage and mutants not run; 25 checks passed, 109.21 mW
     - `release_2_3.rst <release_2_3.rst>`_
   * - COV1
     - 5f259ec, ``make coverage-without-ring``
     - coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - lines 100%, branches 99.7%, mutants 90% and 75% (control), eight survivors
     - `release_2_3.rst <release_2_3.rst>`_
   * - REL9
     - 5f259ec, fresh clone not pulled forward, empty build folder, ``make signoff THREADS=8``
     - sign-off, whole
     - +15.8
     - 0
     - +6.3
     - 17 (route 2)
     - 0 (drc deck)
     - SIGNOFF OPEN, 26 checks passed, SO19's record 17 of 17; open: bench, coverage, mutants, gatesim (ring run, listed); R26's DEF rebuilt byte for byte
     - `release_2_3.rst <release_2_3.rst>`_
   * - CI6
     - f0dde6b, another clean clone, empty home folder, ``.ci/run`` at 8 threads
     - CI
     - 
     - 
     - 
     - 
     - 
     - 19 of 20 steps passed, 24 min; function failed before coverage and mutants were listed
     - `release_2_3.rst <release_2_3.rst>`_
   * - CI7
     - d5d0dca, clean clone, empty home folder, ``.ci/run`` at 8 threads
     - CI
     - 
     - 
     - 
     - 
     - 
     - 21 of 21 steps passed, 34 min
     - `release_2_3.rst <release_2_3.rst>`_
   * - PI3, PK4
     - R26, ``make power-idle`` and ``make power-peak``
     - sign-off (power)
     - 
     - 
     - 
     - 
     - 
     - 77.95 mW tracing off, 109.74 mW on the busiest run
     - `release_2_3.rst <release_2_3.rst>`_
   * - R27
     - 4c0f5c5, first version of the mend
     - final
     - +10.7
     - 0
     - +8.1
     - not kept
     - 0
     - 83,651 cells; superseded by the second version
     - `release_2_4.rst <release_2_4.rst>`_
   * - R28
     - 6fb2503, padding copy and kept disable
     - final
     - +11.9
     - 0
     - +8.0
     - 8 (route 8)
     - 0
     - 81,813 cells; density 65.3% and 63.7% in two bins
     - `release_2_4.rst <release_2_4.rst>`_
   * - R29
     - 440b36c, second site of padding on lanes 3 and 4
     - final
     - +11.7
     - 0
     - +8.0
     - 9 (route 25)
     - 0
     - 83,251 cells, 908 spares; every bin within 58.9%; release 2.4 layout
     - `release_2_4.rst <release_2_4.rst>`_
   * - FN1
     - 2ee1997, ``signoff run --only lock,design,bench,mutants,coverage``
     - sign-off (function)
     - 
     - 
     - 
     - 
     - 
     - SIGNOFF PARTIAL, 5 of 5 run passed: lines 100%, branches 99.7%, mutants 90% and 75% (control), eight survivors
     - `release_2_4.rst <release_2_4.rst>`_
   * - B2
     - 8dd3176, ``make bench`` in both simulators, the parts alone
     - bench
     - 
     - 
     - 
     - 
     - 
     - 12 of 12 runs in each simulator; the five new parts alone pass seeds 1 to 8 (and 1 to 4 in the second simulator)
     - `release_2_4.rst <release_2_4.rst>`_
   * - SO20
     - R29 with 3a4c368's views, ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off
     - +20.5
     - 0
     - +7.3
     - 
     - 0 (drc deck)
     - SIGNOFF PASS, 29 checks; 109.5 mW; bench without the revision 1.4 parts, which came after it started
     - `release_2_4.rst <release_2_4.rst>`_
   * - PI4, PK5
     - R29, ``make power-idle`` and ``make power-peak``
     - sign-off (power)
     - 
     - 
     - 
     - 
     - 
     - 77.98 mW tracing off, 109.7 mW on the busiest run
     - `release_2_4.rst <release_2_4.rst>`_
   * - CI8
     - 86eeefd, clean clone, empty home folder, ``.ci/run`` at 8 threads beside the release run
     - CI
     - 
     - 
     - 
     - 
     - 
     - 19 of 20 steps passed, 62 min; the slot unit test failed, mended in 5bd64bf; equivalence checker EQUIVALENT in 17 s
     - `release_2_4.rst <release_2_4.rst>`_
   * - REL10
     - 86eeefd, fresh clone not pulled forward, empty build folder, ``make signoff THREADS=8``
     - sign-off, whole
     - +20.5
     - 0
     - +7.3
     - 9 (route 25)
     - 0 (drc deck)
     - SIGNOFF PASS, 30 checks, SO20's record 17 of 17; R29's DEF rebuilt byte for byte
     - `release_2_4.rst <release_2_4.rst>`_
   * - CI9
     - ac21b86, clean clone, empty home folder, ``.ci/run`` at 8 threads
     - CI
     - 
     - 
     - 
     - 
     - 
     - 20 of 20 steps passed, 60 min
     - `release_2_4.rst <release_2_4.rst>`_
