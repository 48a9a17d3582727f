=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and worked only from the requirements
and the plan. They worked concrete cases through it and reported only faults that they could show with a failing
case. Every fix below is in the plan and the interface specification. A second review of the fixed plan found
five more cases, listed after the first.

Testbench runs are named by their ``+test`` plusarg.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The atom buffer holds 7 atoms, lanes 0 and 1 are conditional branches and lane 2 is an indirect jump. Lane 0
       fills the buffer, lane 1 opens a new one that lane 2 closes, and the full buffer was sent after the
       waypoint, so the decoder placed its outcomes after the jump.
     - serious
     - The buffer holds 8 atoms, so a record fills it at most once and only before its first waypoint. The fill
       packet has its own position ahead of the waypoints.
     - directed
   * - R2
     - Interrupts at lane 3 and at lane 5 of two 8-commit records gave the same bytes, and inside a run of equal
       counts the cycle was lost as well.
     - serious
     - Exception and interrupt packets carry their lane, and the coder ends its run at the trap's record.
     - directed
   * - R3
     - A sync placed at a record boundary had no current address, and atoms and the open run straddled it, so a
       decoder starting there walked from the wrong branch and cycle.
     - serious
     - A due sync is taken at the next waypoint and sent with its full target and lane, and the run ends there.
     - directed, workload (decoded from every sync)
   * - R4
     - Records of 7, 8, 7 and 8 commits with one record in four carrying 7 requests took 5 back-end cycles per 4
       records, so the core stalled one cycle in five with the buffer nearly empty.
     - serious
     - The back end reads the two head entries and fills the slots across the entry boundary.
     - workload (no stall cycle with the buffer below STALL_LEVEL)
   * - R5
     - A write pointer advanced at the row register let a read reach the newest row one edge before its write.
     - minor
     - The write pointer and the not-empty flag advance at the SRAM write.
     - directed (drain with one row in the buffer)
   * - R6
     - The kit's SRAM model ORs a write into the old word and drives X while ``ce_in`` is low, so any run past the
       first wrap read two rows ORed together.
     - minor
     - Our own behavioural model of the macro, and the bank mux captures only in the cycle after the read.
     - workload (wraps the 1,280 rows twice), directed
   * - R7
     - With the buffer full and ``atb_ready`` low, stall records still made entries (run close, a saturating stall
       counter, syncs, flush and enable events), and the seventeenth entry was lost.
     - serious
     - A 40-bit run counter, events held as flags that join the next entry, and a queue threshold of 5 of 16 with
       the run-closing record counted.
     - full
   * - R8
     - ``core_rst_n`` with a beat waiting cleared the write pointer (three Gray bits at once), so old rows were sent
       again or a valid beat was dropped. ``atb_rst_n`` alone let the core overwrite unsent rows.
     - serious
     - Every crossing is reset from both resets, the ATB master finishes the row in its own register, and the trace
       restarts with a sync.
     - core_reset, atb_reset, resets
   * - R9
     - A new flush after an old mark had drained raised ``atb_afready`` at once with 34 KB still inside, and a core
       reset during a flush left ``atb_afready`` low for ever.
     - serious
     - A pending flag on the ATB side, the mark carried with the padded row, and a core reset that answers a
       pending flush once the master holds no row.
     - flush, core_reset
   * - R10
     - The parity of the toggle handshake made a core reset after two ring writes keep ENABLE at 0, and an ATB
       reset left ``atb_id`` at 0, the null ID.
     - serious
     - When any reset ends, the whole configuration is copied again and the status returns again.
     - ring, core_reset, atb_reset
   * - R11
     - With 3 rows in the row FIFO and ``atb_ready`` low, reads issued on a room flag two cycles old lost a row to
       an X read.
     - serious
     - A read is issued only while the free entries exceed the reads in flight.
     - full
   * - R12
     - ``retire_stall`` rose late under a core reset, and ``atb_id`` could change under a waiting beat.
     - minor
     - ``retire_stall`` is set asynchronously by ``core_rst_n``, the records lost during a core reset are
       specified, and ``atb_id`` is loaded when a row starts.
     - core_reset, ring
   * - R13
     - The record queue, slots and packer (54,000 cells) were placed in a middle-third band of about 8,070 um2,
       80 to 90% full, with the outer thirds under 5%.
     - serious
     - The record queue is stored in lane slices under the capture flops, the slots and packer spread over the
       middle half, and no region may exceed 60% local density.
     - first placement, density script and congestion map
   * - R14
     - The stage budget was 110 to 135 ps too generous. A scan flop's clock-to-Q at SS, setup, skew and clock OCV
       leave about 440 ps, and lane 0 sits about 200 um from the centre.
     - serious
     - A transport stage S2 between lane decode and the loops, the budget rewritten, and the extra stage counted
       in the queue threshold.
     - placed timing at SS
   * - R15
     - Fed from every M9 strap, the block showed almost no drop, while the cluster's drop adds to it.
     - serious
     - The block takes 1%, measured from both ends of every M9 strap with every SRAM at 3 mW, and the cluster
       keeps 1%.
     - sign-off ir check with sources at both ends of every M9 strap
   * - R16
     - Covering the SRAM hold by clock lead alone needed 40 to 50 ps of lead at SS, which breaks 60 ps of skew
       over all core_clk sinks.
     - serious
     - The lead is capped at 25 ps at SS, the rest of the hold comes from delay cells in the pin channels, counted
       in the cell budget, and skew is counted over every sink.
     - clock tree report, skew script
   * - R17
     - 12,000 padded scan flops alone take about 4,700 um2, so the cell area estimate was low.
     - minor
     - Cells are taken as about 11,000 um2 and the outline as about 455 x 101 um, set from the first synthesis.
     - first synthesis report, outline derivation in the plan

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core parked for 13 minutes gives more than 2^40 stall cycles, and the 40-bit run counter wrapped to a
       short run.
     - serious
     - At the counter's maximum the cycle-count packet is sent with N = 2^40 and a new run starts with the same
       count.
     - the model self-test and the run-length coder's unit test, which preloads the run counter (the
       testbench cannot reach 2^40 cycles)
   * - S2
     - After an ATB reset alone, old rows were drained with a gap and the trace resumed in the middle of a packet.
     - serious
     - The core domain holds a trace restart during the ATB reset, everything held is discarded, and the trace
       restarts at a row boundary with alignment, trace-on and a sync.
     - atb_reset
   * - S3
     - A decoder that starts after a lost row or in a wrapped capture found no packet boundary and so no sync.
     - serious
     - An alignment packet (eight ``0xFF`` bytes, a run that no other packet sequence holds) starts every entry
       that holds a sync and every trace.
     - directed (decode from an arbitrary offset), the model self-test
   * - S4
     - Between the end of a core reset and the arrival of the configuration, records were accepted and not traced.
     - serious
     - ``retire_stall`` stays high until the core domain holds its first configuration copy.
     - core_reset
   * - S5
     - A ring reset alone returned the registers to their reset values while both domains kept the old
       configuration.
     - serious
     - When the ring reset ends, the whole configuration (reset values) is copied to both domains, so tracing
       stops with a flush and ``atb_id`` becomes 0x10.
     - ring_reset, ring

Found in verification
=====================

This case was found after the RTL freeze, while the bench's judgement of flushes across a core reset was
corrected, and confirmed by stepping a flush request across the release of ``core_rst_n`` in 0.1 ns steps. It
breaks the flush handshake of the interface specification (ATB master, flush handshake), which says
that ``atb_afready`` always follows a taken request unless the ATB side itself is reset. The RTL is fixed and
the directed run ``flush_release`` covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A flush request is taken at the ``atb_clk`` edge at which the ATB side's synchronized core reset falls. That
       edge still clears the request from the crossing to the core domain, but the master marks a pending flush
       as left without a row only from the next edge on, when the reset is already gone. No marked row comes,
       ``atb_afready`` never rises, STATUS.FLUSH_PENDING stays set and every later ``atb_afvalid`` is refused
       until the next core or ATB reset. The window is the one ATB cycle in which the release of ``core_rst_n``
       leaves the ATB side's synchronizer.
     - serious
     - Fixed after the freeze. A request taken while the ATB side still sees the core reset is marked as left
       without a row at the same edge (``orphaned_q`` in ``trc_atb_master`` is also set from the take), so it is
       answered once the master holds no row, like one pending at the reset.
     - flush_release

The run ``flush_release`` requests a flush at 0.1 ns steps from 3.5 ns before to 6.5 ns after the release of a
core reset of 40 ns, which is at least three ``atb_clk`` cycles on each side of the edge at which the ATB side
sees the release. It scans twice, with the release 0.05 ns and 1.2 ns ahead of an ``atb_clk`` edge. In the first
scan the core side of the request crossing is still in reset when the ATB side leaves it, and in the second it
has already left. Every request must be answered within 40 ``atb_clk`` cycles, STATUS.FLUSH_PENDING must read 0
after it, and the next flush must be answered with its padded row.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``flush_release`` (seed 11)
     - Frozen RTL (f6f2edf)
     - Fixed RTL
   * - Requests lost, release 0.05 ns ahead
     - 12 of 101
     - 0 of 101
   * - Requests lost, release 1.2 ns ahead
     - 13 of 101
     - 0 of 101
   * - Result
     - 50 failures, the same in both simulators
     - pass in both simulators

We found no other edge of the release that loses a request. A request taken once the ATB side has left the reset
is launched as a toggle, which is held until the core side returns it, so it arrives however late the core side
leaves its reset. The first scan covers that order.

Two faults of the bench showed up in this run and are corrected. The check of the first row after a reset read
bytes 16 to 31 at the first beat, when they still held the previous row, so it now runs at the second beat. It
also allows a first row of alignment and padding when a flush was raised after the release and before
``retire_stall`` fell, because such a flush reaches the core domain before its configuration copy and so finds
tracing disabled.

Review runs
===========

The budget findings R13 to R17 each named a run. Their figures come from the runs in the run
table (`runs/README.rst <../runs/README.rst>`_). Run R3 is the first clean build with extracted
timing, SO2 the whole sign-off run on it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 40 10

   * - Case
     - Run
     - Figures
     - Result
   * - R13
     - Placement with the density script and the global-route congestion report
     - Worst local density 55.2% in an 8.64 um bin (P3, limit 60%). Global route in R3 left 39
       tracks over the adjusted capacity, and 248 after the repairs of the routing stage, all
       on horizontal layers in the packer's part of the middle half. Detailed routing closed
       with no violation.
     - density met, overflow open
   * - R14
     - Placed timing at SS, then sign-off on the routed block
     - +16.4 ps after placement with ideal clocks (P3). Sign-off setup slack +25.6 ps at SS,
       hold +3.4 ps at FF, in both modes (SO2).
     - met
   * - R15
     - Sign-off's ir check with sources at both ends of every M9 strap and 3 mW added to every
       SRAM
     - 3.96% on VDD and 3.08% on VSS against 1% on the first grid (SO2), at 183 mW of which the
       SRAMs take 141 mW. 0.820% and 0.759% on the redesigned grid (IRG2, plan, power grid).
     - met
   * - R16
     - Skew script over all 18,453 core_clk sinks, SRAM pins included, one corner a session
     - 55.9, 44.3 and 44.3 ps at SS, TT and FF, SRAM lead -7.0 to +8.3 ps at SS (R3). After the
       V1 fix and the new grid, 68.5, 48.7 and 36.0 ps (R10): routing slows the tree nets in the
       crowded middle band. With tree buffers swapped between threshold flavours in the ECO,
       49.7, 38.1 and 34.9 ps, SRAM lead -11.3 to +22.4 ps at SS (R11d, R11e).
     - met
   * - R17
     - First synthesis and the outline derivation
     - 58,656 cells and 9,655 um2 at SLOTS 6 (S1). The outline is 492.48 x 103.68 um. The
       routed block holds 78,160 cells and 13,233 um2 of cells, with 53.8% utilization (R3, SO2).
     - met


Review of the floorplan at the 55% outline
==========================================

The floorplan was redesigned for the 55% outline (plan, Floorplan). One reviewer who had no part in it read the
requirements and the revised Floorplan section, worked the cases below through it, and reported the faults with
their failing cases. The review came after trials T4 to T7 had been placed and routed and before the production
runs R13 and R15, whose floorplan follows the fixes. Runs are recorded in the run records (The 55% outline).

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - The band above the SRAM row carries the back end's buses along the block, and its capacity across a cut
       depends on its height, not on the width. On R11e it peaked at 1,254 wires against 1,336 adjusted tracks at
       x 191.5 um (94%), M6 over its capacity at 36 of 52 cuts, and the narrower outline leaves the crossings as
       they are.
     - serious
     - The cut count is part of the plan and the run records. The middle gap is no longer held whole for the FIFO
       and the ATB master, so the back end takes its upper part and spans less of the width. Global routing still
       ends 4 tracks over, listed in signoff/pending.
     - T8, R13, R15 (cut count 72 to 86% at the same cuts, 4 tracks over)
   * - O2
     - Moving the packer's and the trace buffer's row registers into the middle gap pulls the 256-bit string bus
       across the gap's edge, about 1,529 nets against 1,336 tracks there (114%).
     - serious
     - The row registers stay beside the packer's string stage.
     - T6 (42 tracks over, -78.1 ps), then not used
   * - O3
     - ``HB1xp67`` is 0.216 x 0.27 = 0.0583 um2, not 0.0576 um2, and the SRAM has 74 inputs that need hold cells.
     - minor
     - The plan takes the figures from the kit's LEF. The script already reads the cell's size from the library,
       so the channel stays 3.35 um.
     - R15 floorplan log
   * - O4
     - The keep-out of 0.54 um was called two sites; it is 10 sites of 0.054 um.
     - minor
     - Corrected in the plan.
     - none needed
   * - O5
     - The 49,300 um2 limit leaves 58 um2 of cell growth before the outline rounds up a tile.
     - minor
     - None. The netlist is frozen and the outline is 49,269 um2.
     - R15
   * - O6
     - The least-gap check left out the ATB pins, 146 pins on M5.
     - minor
     - The floorplan script also requires three M5 tracks for every atb pin. The reviewer's count of two pins per
       M5 strap period does not hold: R11e's 146 pins sat at 0.29 um in a 43.6 um gap and passed DRC and LVS.
     - R15, and SO8 for the pin pitch
   * - O7
     - The free M5 tracks over a pair were counted with the channel's own; over the two macros alone there are 462
       to 490, so the escape takes about 41% of the vertical tracks above them, not under 40%.
     - minor
     - Corrected in the plan.
     - R15 (detailed routing with no violation)

The reviewer also worked, and found holding: the outline and gap arithmetic, M5 in the channel (43 to 52 free tracks
against 4 needed), M6 over a macro (492 free tracks against 139 pins), room for the hold cells (1,395 ``HB1xp67``
a channel against 750 at most), the ATB pin slots, the gap's density (about 18%) and the ring's path of about 380 ps.

Revision 1.1
============

The stall counter of revision 1.1 was reviewed before its patch was written, by a reviewer who had no part in it
and worked from the requirement, the revision 1.1 items of the interface specification, the ECO plan (Revision
1.1: stall counter as an ECO) and the release's RTL, scan script and routed database. Each fix below is in the
specification, the plan or the patch.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bound on cells added (300) was below the plan's own estimate. It left out the 56 new flops, and the read
       cone runs from the west edge to the ring node's output registers at the east edge, so its repeaters come back
       (about 50). With about 290 new nets and 200 changed ones, 900 nets rerouted was short too.
     - serious
     - Bounds set before the first run to 400 cells added and 1,100 nets rerouted, with the estimate worked again
       in the plan. The cells removed are 99, under the bound of 130.
     - the ECO's sign-off goals
   * - E2
     - After a core reset with ENABLE at 1, ``retire_stall`` stays high for two cycles after the copy loads, so
       STALLS reads 2. The text said only that those cycles count.
     - minor
     - The specification gives the value 2 (Resets, ``core_rst_n`` alone).
     - ``stalls`` run, core reset in mid-count
   * - E3
     - STALLS at 0xFFFF and an ATB reset: the Events section calls the end of a trace restart with ENABLE at 1 an
       enable, so the row "only an enable clears it" said the count clears, while the ATB reset bullet said it
       does not.
     - minor
     - The revision 1.1 rows say "ENABLE changing from 0 to 1 in the core copy", and the saturation row says that the
       end of a trace restart does not clear STALLS.
     - ``stalls`` run, ATB reset in mid-count
   * - E4
     - The specification gave no bound on how old a STALLS read can be. Worked through the handshake, a read returns
       the count of 30 to 83 ns before the ring edge that serves it, which in a continuous stall is 43 to 120 counts.
     - minor
     - The Stall counter section gives the window (90 to 30 ns), the copy latency of a CTRL write (20 to 70 ns) and
       the value shown while the core domain is in reset.
     - ``stalls`` run, read pairs against the window
   * - E5
     - Both new gates hang on clock nets that drive no register (``clknet_leaf_129_core_clk``,
       ``clknet_leaf_1_ring_clk``), which the rules treat as trunks on M5 to M7. Routed again without the layer
       hold, a short M1 or M2 join between the two gates breaks the rules report.
     - minor
     - The ECO stage holds every trunk to M5 to M7 after the edits and before the nets are routed again.
     - rules report on the ECO's layout
   * - E6
     - The sign-off configuration names the status word's flops one by one, so the new field matched no crossing,
       and the frozen clock tree check fails on added sinks unless they are listed.
     - minor
     - The ECO's configuration adds ``u_cfg.core_status_stalls_q`` to the status word's crossing and lists the
       new sinks and removed cells under the frozen table's exceptions.
     - the ECO's sign-off, crossings and frozen checks
   * - E7
     - With QN-to-SI links a chain inverts when its length is odd. At 1,180 flops no chain inverts, where chains 0 to
       7 did in release 1.0.
     - minor
     - The plan and the integration notes give the new lengths and polarity, and the scan simulation takes its
       chain table from the ECO's layout.
     - scan shift simulation on the ECO's layout

Two points were left open by the reviewer and are settled in the patch and the stage. The counter's gate enable
first held the ring-domain shadow of ENABLE, which is safe only if the mapped gate cannot glitch while the load is
low. The shadow now feeds only the counter's data, behind the load, and the gate opens on every load. The release's
fill was taken out and put back by new names, which the frozen placement check would count as moved cells. The
stage now puts back each fill cell by its own name wherever no new cell landed.

The reviewer also worked, and found holding: the snapshot carries STALLS and the level from one core edge, the
holding register loads at the ring edge that samples the low byte (a snapshot in the same cycle, two low reads, a
high read alone, a short frame, a frame for another node, a write), saturation at 0xFFFE and 0xFFFF, the enable edge
taken from the copy's load (a reload of 1 over 1, the copy after a ring reset, a core reset with ENABLE at 1), the
chain count of 1,180 with the two lockup latches, no synchronizer first stage at a new chain end, and the new sinks'
arrival inside the core_clk window at the slow corner.

Release 2.0
===========

The SRAM clock gates and the power plan of release 2.0 (plan, sections Clock tree and Power) were reviewed before
the first power measurement of the new layout, by a reviewer who had no part in them and worked from the
requirements, the plan, the interface specification, the trace buffer's RTL, the clock tree script and the
constraints. The reviewer ran no tool. Each fix below is in the plan, a check or the configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A gate held open changes only power. The chip enable stuck at 1 gives reads that nothing loads, every bench
       run passes, and sign-off's mutant check replaces such a mutant as proved to change no output. One macro's
       gate open costs 3.45 mW, which the 120 mW goal does not see, so no check below the whole sign-off run would
       notice the loss of release 2.0's only feature.
     - serious
     - ``make sram-activity`` counts each macro's accesses and clock edges beside every bench run, and fails on an
       edge without an access, on a macro read more often than written, and on columns of a bank that disagree.
       ``scripts/sram_gate_check.py`` traces each SRAM clock pin to its own gate on the chip enable and
       ``scan_en`` in the placed and final layouts. A gate enable tied to 1 and one chip enable stuck at 1, built by
       hand, fail all 12 runs. Both checks are in CI.
     - CI steps ``sram-activity``, ``floorplan`` and ``sram-gates``
   * - G2
     - The plan's enable budget took 55 ps for gate and buffer and 30 ps for the gate's setup, and left out clock
       OCV. The kit gives about 76 ps for the branch and 55 to 71 ps of setup at SS, which leaves about 375 ps, not
       460.
     - minor
     - The plan's figures are corrected. The path is still not critical.
     - the routed block's setup at SS (run R16)
   * - G3
     - The clock tree step seeds each gate's feed with a 55 ps branch and aims at a register mean taken before the
       last repair, and it checks no lead, so a gate fed far from the target could push the lead or the skew over
       their limits.
     - minor
     - No change to the step. The skew script already stops the flow on an SRAM lead over 25 ps at SS or a skew over
       60 ps, and the routed leads are -2.4 to +16.5 ps at SS.
     - skew report of ``make final`` (run R16)
   * - G4
     - The plan bounded the SRAM accesses by the steady drain rate, while the run is a 17.66 us window into which the
       buffer can absorb more, and it charged 0.3 mW for gates and buffers that were already there.
     - minor
     - The plan now takes the access counts of the workload run itself (785 writes and 785 reads a macro, 6.13% of
       cycles) and the measured power.
     - ``make sram-activity`` (run PA3), sign-off power (run SO10)
   * - G5
     - The plan named no window for the power figure and said nothing of the power with tracing off.
     - minor
     - The plan states the run and window, and ``signoff/trc_idle.toml`` measures tracing off (100 to 572 ns of the
       workload run). Gating the front end while tracing is off is listed as a candidate that release 2.0 does not
       take.
     - runs PA2 and IDLE2
   * - G6
     - Both modes hold ``scan_en`` by case analysis, so no mode times its transition, and the SRAM gates' test
       enables, fed about 78 ps early, are its tightest endpoints.
     - minor
     - None in release 2.0. Release 2.1 leaves ``scan_en`` free in the shift mode, with the scan port budget as its
       input delay, so its paths to every scan enable and clock gate test enable are timed at SS and FF.
     - sign-off's timing of the shift mode (run SO11, release 2.1)

The reviewer also worked, and found holding: the enable launched from the select registers passes the latch to the
edge at which the macro samples the same ``ce_in``, with at least 330 ps of slack on a late leaf; the gate adds
margin to the SRAM hold at FF, because it speeds up more than the tree; the latch needs no reset, a write after
reset or a long idle is neither lost nor repeated, and writes from random values before reset land in rows that are
never read; a flush, an ATB reset or a core reset with a read in flight leaves the bank mux aligned with the read
that opened the gate; the gate carries nothing from shift into capture; the other mutants of the enable (stuck at 0,
inverted, the address mux) lose rows, which the bench sees; and the power arithmetic of the plan.


Release 2.1
===========

The spare-cell plan (plan, section ECO capacity, with its script and R17's layout) and the shift-mode constraints
(the plan of leaving ``scan_en`` free in shift, with a draft of the constraints) were reviewed before the release's
layout, by a reviewer who had no part in them. The reviewer read R17's layout, reports and the kit's Liberty, and
ran short timing sessions of their own, but no flow stage or sign-off run. Each fix below is in the plan, the flow,
a check or the constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The plan took a spare flop's clock from the nearest leaf net of its domain. For 45 of the 53 groups the
       nearest net with register clock pins lies behind a clock gate, and for 4 the nearest net feeds only buffers
       and gates. Group 26 would take ``clknet_leaf_22_core_clk`` (0.39 um away), which arrives at 210 to 213 ps at
       SS, against a register mean of 356 ps, so the new flop would add about 174 ps of skew.
     - serious
     - The plan defines a free leaf: a net of the last buffer level with register clock pins, driven from the port
       through buffers and inverters alone. The spare list gives each group's nearest free leaf, its driver and
       distance.
     - ``views/trc_top_spares.csv`` (``scripts/spare_list.py``)
   * - H2
     - ``ICGx1`` takes 29 ps from CLK to GCLK at SS with two flops and 46 ps with four, and passes 60 ps of slew at
       TT with about seven. Two gated flops on the late leaf ``clknet_leaf_192_core_clk`` (376 ps) land at about
       409 ps, 70 ps of skew. From the level above, five flops give 63 ps.
     - serious
     - The plan limits a spare gate to two flops on a late leaf and four from the level above, and notes that the
       block's own gates are upsized by the tree step.
     - the change's own sign-off (plan, Taking a spare)
   * - H3
     - Joining the chain that passes nearest crosses clock domains. For groups 45, 47 and 48 the nearest chained flop
       is on atb_clk. A core_clk spare cut in after ``u_atb.upper_q[127]`` misses hold by about 47 ps at FF, and the
       group's one delay cell gives 18.5 ps.
     - serious
     - A spare flop joins a segment of its own domain, or gets a lockup latch, and each new SI hop is timed for hold
       in shift. The spare list gives each group's nearest core_clk flop on a chain.
     - plan, Taking a spare; ``views/trc_top_spares.csv``
   * - H4
     - The project's own checks fail every change that takes a spare. With one spare flop clocked from a leaf and
       cut into chain 15 in a copy of R17's DEF, the spare check failed 4 of 15 checks, and the scan and floorplan
       checks counted 18,881 chained flops of 18,880.
     - serious
     - ``scripts/spare_check.py``, ``scripts/scan_chains.py`` and ``scripts/floorplan_check.py`` take a list of
       taken spares (``--taken``). A taken spare must stay in place, and a taken flop on a chain counts as a chain
       flop.
     - ``tests/cases/spares/spare_cases.py`` (the taken case passes with the list and fails without it)
   * - H5
     - The draft cut hold on the functional paths between clocks in shift, on the premise that the tester pulses one
       clock at a time in capture, which no document states. On R17 those paths meet hold at FF without any
       exception (worst +21.9 ps, ring_clk to core_clk at ``u_cfg.u_core_status_acknowledge_sync.stage1_q``), and
       setup at SS by at least 3,372 ps.
     - serious
     - No exception between clocks in the shift mode. Every path that the free ``scan_en`` opens is timed at the
       shift period, whichever clocks the tester pulses together in capture.
     - sign-off's timing of the shift mode (run SO11)
   * - H6
     - Every spare and its tie nets are dont_touch, and the database refuses to connect or disconnect their pins, so
       the plan's steps could not be carried out as written.
     - minor
     - The plan says that a change first clears the mark on what it takes.
     - plan, Taking a spare
   * - H7
     - The plan's ``[frozen]`` table kept no layer, although the plan promises M1 unchanged. A change that gates
       existing registers clocks them anew, which ``clock_tree`` reports under names that are not spares. The flow's
       ECO stage removes and places the fill again, which ``base_layers`` counts.
     - minor
     - The table keeps ``layers = ["M1"]`` and lists every register clocked anew under ``except``. A metal-only
       change keeps the fill.
     - plan, Taking a spare
   * - H8
     - 726 hold cells in the SRAM pin channels lay up to 54.7 um from a group (``rebuffer1388``), so a hold fix at
       an SRAM input had no delay cell within 50 um. The mix has no tie-high cell. The plan gave 116 um2 of spare
       area, the layout 112 um2.
     - minor
     - Each channel gets two channel groups of two delay cells and a tie cell, and the spare check now judges the
       channels against the 20 um limit. An unused input joins a used input of its gate. The area follows the
       layout.
     - ``scripts/spare_check.py`` on the placed and final layouts (runs R20 and R21)

The reviewer also worked, and found holding: a spare flop on the free leaf ``clknet_leaf_196_core_clk`` (3.2 um
away, 7 sinks) moves that leaf by about 1.1 ps and keeps the skew at 47.3 ps; group 48 on its free leaf 54 um away
lands at about 378 ps, within the skew; hold on a new D path is about +30 ps from a register on the same leaf and
+15 ps from the earliest leaf with the group's delay cell; the tie cells load 11.3 and 19.6 fF, and ``TIELOx1`` has
no capacitance, fanout or timing limit in the kit's Liberty; no group sits in a bin over 60%, in an SRAM channel or
in a gap wall; sign-off's equivalence and rtl checks and the equivalence checker pass with the spares, and X stays
on the open spare outputs; ``scan_en`` hold at FF is at least +5.0 ps over 19,131 enable pins; no path between
clocks ends on an SRAM input, a clock gate enable or an asynchronous pin; the padded spares have their free sites;
and the ``[frozen]`` table lets a spare taken in place through.



Release 2.2
===========

Revision 1.2 and its metal-only ECO plan (the revision, the spares to take, their clocks and chain positions, the
cones, and the ECO stage's script with a trial run of it on release 2.1's database) were reviewed before the
release's layout, by a reviewer who had no part in them. The reviewer traced every tapped net in release 2.1's
netlist, checked the new cones exhaustively from the cells' Liberty functions, compared the whole trial netlist
with release 2.1's by random simulation at every register, clock gate and SRAM input, and read the trial's reports,
but ran no flow stage, timing session or sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - The hand-over of chain 4's last flop to chain 5 moved the whole scan_out path, whose first buffer
       ``load_slew12130`` also drove lane 2's class bit 1 into the capture logic. In the trial netlist that buffer read
       ``u_queue.g_lane[2].g_entry[4].fields_q[20]`` instead, so 17 registers and one clock-gate enable took a queue
       field for the class bit (an indirect branch in lane 2 would have lost its waypoint). Setup read a new worst
       path through it (+14.2 ps against release 2.1's +18.5).
     - serious
     - The stage moves only the part of the scan_out path that serves scan alone, from the first net after the last
       one with a functional load, and checks that the walk ends on the chain's last flop.
     - sign-off's equiv and rtl checks on the ECO (they found the trial's other fault, J6); the stage's setup back at
       +18.5 ps
   * - J2
     - The equivalence checker did not conclude on the trial netlist (INCONCLUSIVE after 792 s, 318 registers without
       partner), where release 2.1's netlist proves in about 15 s.
     - serious
     - Further attempts with other hints, names, resets and modes (runs EQ3 to EQ9 in the run record Release 2.2).
       None concludes, so the miss stands in ``signoff/pending`` with its cause, and sign-off's equiv and rtl checks
       stand.
     - ``make eco2-equiv``; sign-off's equiv and rtl checks
   * - J3
     - The revision let a reader take STALLS and the flags for one another. A condition only in the last cycle with
       ENABLE at 1 sets a flag that STALLS never counts, a snapshot can hold a flag at 1 with STALLS at 0, and after
       a core reset with ENABLE at 1 STALLS reads 2 with both flags at 0. The first snapshot after a core reset
       shows 0 because the copy of ENABLE is still 0, not because the queue is empty.
     - minor
     - The revision states how the flags and STALLS relate, with the three cases, and "no later than" for the lag.
     - the bench's run ``stall_causes``
   * - J4
     - Sentences that the layout contradicts: chains 0 to 5 now invert, chain 15 ends on an atb_clk flop, a new
       flop's outgoing link may reach another clock branch, and the snapshot crossing has the constraints' maximum
       delay and is timed for hold in the shift mode.
     - minor
     - The revision and the integration notes say so.
     - the scan shift simulation on the ECO; sign-off's timing of the ECO
   * - J5
     - The bound on rerouted nets rested on the trial runs' own count (78) with a fifth added, and named six clock
       leaves where four change.
     - minor
     - The basis names the count's source and the four leaves. The bound of 190 stays as written before the first
       sign-off run.
     - sign-off's frozen check (85 nets in the first run)
   * - J6
     - Two new flops stored the complement of their RTL registers (the buffer bit of the status word and of the
       snapshot), so sign-off's equiv and rtl checks found no partner for them and failed ``u_ring.out_data_q[6]``.
     - serious
     - Every new flop stores its bit true. The buffer bit takes group 0's second inverter, NOR and OAI.
     - sign-off's equiv and rtl checks on the ECO

The reviewer also worked, and found holding: ``u_ring._006_`` is low for address 0x08 alone (all 128 addresses),
``_3327_`` is low exactly in the cycle of a served read, ``!_3289_ | !_3291_`` equals a queue count of 5 or more and
``_3351_`` a level of 1152 or more, ``net1909`` and ``net1910`` are the core copy of ENABLE and ``u_cfg._169_``
exactly the STALLS clear; the six flops' D functions match the patch; bits 5 and 6 of the outgoing byte are release
2.1's value ORed with the served STATUS read and the snapshot, that value is 0 under the select, and the other six
bits are unchanged; a set and a clear never meet outside a core reset, where the clear wins; the enable edge, a core
reset with a snapshot in flight, a STATUS read between STALLS_LO and STALLS_HI, a write to STATUS and a ring reset
behave as the revision says; the new flops sit 3.9 to 14.8 um from their leaf drivers and the skew stays at 48.8 ps;
every path through a taken spare meets hold by 7.2 ps or more; six chains of 1,181 flops and ten of 1,180, the
lockup latches unchanged and no chain ending on a synchronizer's first stage; no trunk wire below M5 and no shape in
a reserved track; and cells, supply wires, pins, blockages and vias of the DEF unchanged.

Release 2.3
===========

Release 2.3 mends two faults of release 2.2: a ring reset or a write of ATBID relabelled rows that waited in the
trace buffer, and the synchronized core and ATB resets reached the other domain's logic without a register. The
change (rows carry their trace's ATB ID, an ID change record in the trace buffer, the capture register
``trc_reset_capture``) was reviewed from the requirements, the plan and the interface specification alone, by a
reviewer who had no part in it and read no RTL. The table keeps the findings against the first version of the change
and what became of them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - Tracing under 0x21 with an open run and an empty pipeline, then a ring reset: the specification let the current
       ID follow the copy (0x10) from the edge at which the copy of ENABLE = 0 arrived, before the disable joined, so
       the disable's padded row, with the last cycle count of the 0x21 trace, would leave under 0x10. The list of
       places where a row is under way also left out the slot request registers.
     - serious
     - In the design the ID follows the copy only from the record that the disable joins (the merger's own tracing
       state), and the busy flag covers the record queue's issue and request registers. The specification now says
       both.
     - the bench's ``ring_reset`` run, revision 1.3 part with about 600 rows waiting
   * - K2
     - Rows of 0x21 unread with ``atb_ready`` low, a trace or flush under 0x22 written (a change recorded), then an
       enable under 0x23: the enable waited until the read side reached the 0x22 rows, up to about 3.2 us at full
       drain and for ever with ``atb_ready`` low, and every record in that time went untraced while STATUS.ENABLED
       read 1.
     - serious
     - The enable no longer waits for the change record. Rows of a third ID wait at the packer's input, so the back
       end stops and the record queue's threshold stalls the core, which loses nothing. An enable waits for the
       previous trace's rows only when its ID differs, for the pipeline's drain time.
     - the bench's ``ring_reset`` run, revision 1.3 part with three IDs
   * - K3
     - A change recorded and unread, tracing disabled, ATBID written (or a ring reset): the specification promised
       the new copy on a flush's padded row, while the first version kept the ID frozen.
     - minor
     - The current ID follows the copy whenever tracing is off and no row is under way, and the rows wait at the
       packer's input instead.
     - the bench's ``ring_reset`` run, revision 1.3 parts
   * - K4
     - The clear lists of a core and an ATB reset named the flush mark but not the ID change record.
     - minor
     - Both lists name it. The change record and the read side's ID are cleared with the trace buffer.
     - the bench's ``core_reset`` and ``atb_reset`` runs
   * - K5
     - If the row FIFO entries took the core reset, the ATB master could take an entry at the edge before the
       capture register shows the reset, after the entry had been cleared, and send a row of zeros under ID 0x00.
     - serious, if the entries were reset
     - None needed: the FIFO entries and the handshake shadows take no reset, so an entry taken then holds the row
       that was written. The plan's Resets section names them as flops without reset.
     - ``make reset-cross``, ATB side
   * - K6
     - A flush answered for a core reset waits until the master holds no row, which never happens while the sink
       drains a trace restarted at more than 8.83 bytes per core cycle without a gap.
     - minor
     - None in this release: the behaviour predates the change, which changes no other function. It stays a known
       limit.
     - not covered

The reviewer also worked, and found holding: the flush answer across the release of a core reset within the
specification's four ``atb_clk`` cycles, with about 1 ns of margin to the core side's release; either reset stops the
row FIFO pointers of its side within two of its cycles and well inside the other side's clear; a trace restart adds
no stall and no STALLS count; the minimum reset length of 40 ns, since the capture register drives the flops
directly; no reachable overflow of the change record; and the trace buffer's wrap and empty cases.

Release 2.4
===========

Release 2.4 mends a fault of release 2.3, row L0 below, which K2's fix had left open. In the change an enable joins
at once under any ID and lists the core copy of ATBID in the packer, and the first group of the trace takes it at
the packer's input. The change was reviewed from the requirements, the plan and the interface specification alone,
by a reviewer who had no part in it and read no RTL. Rows L1 to L6 are the review's findings against the first
version of the change.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 29 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L0
     - Traces under 0x21 and 0x22 wait behind ``atb_ready`` low (a change recorded), a flush while tracing is off
       under 0x23 waits at the packer's input, then ATBID = 0x24 and CTRL = 1: the enable waited for the pipeline
       to empty, which the held group prevented, so about 6,000 records went untraced with ``retire_stall`` low
       and STATUS reading ENABLED and not STALLED. A disabled 0x23 trace held the same way.
     - serious
     - An enable joins at once. The starting group takes its listed ID at the packer's input and only that group
       waits there, under the record queue's stall.
     - the bench's ``ring_reset`` run, revision 1.3 parts ``enable_wait`` and ``enable_wait_disabled``
   * - L1
     - A disable waits (buffer at STALL_LEVEL or the queue at its threshold, or after a ring reset), then ATBID =
       0x22 and CTRL = 1 reach the copy first: the two cancelled, so the 0x21 trace ran on under 0x21 after ATBID
       had been rewritten.
     - serious
     - A waiting disable is never cancelled. The trace ends with its padded row, and the enable starts a new trace.
     - the bench's ``ring_reset`` run, revision 1.4 part ``disable_kept``
   * - L2
     - Trace under 0x21, disable, ATBID = 0x30 (0x21 given to another source), then an ATB flush: the first version
       sent the row of padding alone under 0x21, into the other source's stream.
     - serious
     - A flush while tracing is off lists the copy of ATBID like an enable, and its padding takes it at the
       packer's input under the same hold.
     - the bench's ``ring_reset`` run, revision 1.4 part ``padding_copy``
   * - L3
     - The plan let a start under a third ID pass once no row of the last ID was between the packer and the
       buffer, while its bytes could still be in the packer's window, which would need a second change record.
     - serious, as written in the plan
     - The design holds a start until a row under the last ID taken has been written and no change is unread.
       The plan and the specification now state that rule once.
     - the bench's ``ring_reset`` run, revision 1.4 part ``back_to_back``, and the trace buffer's assertion that no
       change is recorded while one is unread, in every bench run
   * - L4
     - A held start stalls the core through the queue, so QUEUE_STALLED is set although the cause is the ATB side,
       and the stall can outlast tracing while ENABLED reads 0.
     - minor
     - The specification states both (section ATB master).
     - the revision 1.3 parts, for QUEUE_STALLED during a held start; the stall after tracing ends is not covered
   * - L5
     - The specification named revision 1.1 only, while it carried the ID rules of releases 2.3 and 2.4.
     - minor
     - Its opening now says which release it describes and what each revision and release added.
     - none needed
   * - L6
     - Left open: the bound of the ID list, the list in the reset clear lists, "joins the next record" against the
       event thresholds, and an ATBID write that reaches the copy while an enable waits.
     - minor
     - The plan derives the bound (six of eight places) and the packer asserts that the list never overflows. The
       clear lists name the list, Requests that meet refers to Events, and the specification says that the waiting
       enable takes the new ATBID.
     - the packer's assertions in every bench run; an ATBID write during a waiting enable is not covered

The reviewer also worked, and found holding: alignment with trace-on is always the first packet of a group and starts
a row, so no string mixes two traces; a flush on the enable's own record gives a marked row under the new ID; the
record queue's threshold sum of 11 entries still holds when a start is held in the middle of a burst; a held start
lowers the bytes in flight, so STALL_LEVEL keeps its margin; every wait of an enable comes with a stall condition;
the flush answer, and the end of every held start once the read side drains; a core, ATB or ring reset at each point
of a held start; and a trace of one record.
