==========================
Celadonite-TRC design plan
==========================

.. |tbd| replace:: *to be filled*

.. contents::
   :local:
   :depth: 1

Celadonite-TRC turns the retire stream of one server core into a cycle-accurate byte-stream trace. In every core
cycle it takes the 512-bit retire bus, reduces the record to a commit count, conditional-branch outcomes and
waypoint targets, codes these into variable-length packets, packs the packets into 32-byte rows and stores the rows
in a 40 KB trace buffer of 20 SRAMs. An ATB master on its own clock drains the buffer. The block never drops a
record, and its only back-pressure is a stall request to the core.

One instance sits in the strip between each core and its L2 slice, 96 per chip, and every instance is the same
hardened block. We close it as one level, ``trc``, with top module ``trc_top``, in ASAP7 at 1.45 GHz. About 80,000
cells and 20 macros fit one sign-off level, and the block is already the unit that the cluster places 96 times, so a
partition would only add abstracts and a split IR budget.

The ports, packet formats, encoding rules, registers and reset behaviour are specified in the interface
specification. This plan covers the implementation and derives its sizes and margins. Figures marked as to be
filled come from runs that have not been made yet, and each names the run that will give it.


Clocks and modes
================

==========  ===========  ==================  ======================  ===========================================
Clock       Period       Setup / hold unc.   Pin                     Contents
==========  ===========  ==================  ======================  ===========================================
core_clk    689.655 ps   20.7 ps / 8 ps      north edge, centre      capture to SRAM write, SRAM read, stall
atb_clk     1250 ps      37.5 ps / 8 ps      south edge, centre      row FIFO read side, ATB master
ring_clk    10 ns        300 ps / 8 ps       west edge               ring node, register file
==========  ===========  ==================  ======================  ===========================================

The setup uncertainty is 3% of each period. The three clocks are asynchronous to each other, and every crossing
between them is a Gray-coded FIFO pointer or a toggle handshake behind a two-flop synchronizer (``trc_sync``).

There are two modes. In ``func`` the three clocks run as above and ``scan_en`` is 0. In ``shift`` the tester
drives all three clock pins at 10 ns in phase, and every scan path is timed as one synchronous group with 300 ps of
setup uncertainty. ``scan_en`` is 1 while the chains shift and 0 for the capture pulse, and the shift mode times
its change (release 2.1). It is an input with the scan port budget, 4 ns after the mean clock arrival at the
registers at most and at the arrival at least, so its paths to the 18,880 scan enables and the 251 clock gates'
test enables are timed for setup at SS and hold at FF, and its buffer tree is held to the slew and capacitance
limits. The capture paths that it opens, between clocks too, are timed at the 10 ns of the shift mode, so the tester
may pulse the three clocks together in capture. Sign-off uses the kit's SS, TT and FF corners with 5% OCV, and 10% on the
SRAM, whose only view is typical.


Units and pipeline
==================

Every unit is one module in ``rtl/`` with the prefix ``trc_``. The packet-slot count is the parameter ``SLOTS``,
planned at 6 and accepted from 3 to 8. It is set after the first synthesis to bring the block nearest 80,000 placed
cells.

====================  =============================  ===========  ================================================
Unit                  Module                         Clock        Job
====================  =============================  ===========  ================================================
Capture               ``trc_capture``                core         input flops under the pins, lane decode, commit
                                                                  count, atom and waypoint masks
Run-length coder      ``trc_rlc``                    core         runs of equal commit count into cycle-count
                                                                  packets
Atom merger           ``trc_atom_merger``            core         class-1 outcomes in lane order into the atom
                                                                  buffer, closed at waypoints and when full
Sync generator        ``trc_sync_gen``               core         sync causes and the packed byte counter
Record queue          ``trc_record_queue``           core         16 entries, stored in lane slices under the
                                                                  capture flops
Packet slots          ``trc_slot`` (SLOTS copies)    core         one packet each per cycle, targets compressed
Byte packer           ``trc_packer``                 core         packets into a 64-byte window, full rows out
Trace buffer          ``trc_trace_buffer``           core         20 SRAMs as 5 banks of 4 columns, pointers
Row FIFO              ``trc_row_fifo``               core to atb  4 rows, Gray pointers, reads against credits
ATB master            ``trc_atb_master``             atb          two beats per row, flush handshake
Ring node             ``trc_ring_node``              ring         frame forwarding and serving
Registers             ``trc_regs``                   ring         register file and status
Configuration copy    ``trc_cfg_cdc``                ring to all  configuration out, status back, by toggles
Stall control         ``trc_stall``                  core         thresholds and the ``retire_stall`` flop
Wrappers              ``trc_clock_gate``,            any          kit cells and the SRAM behind wrappers
                      ``trc_sync``,
                      ``trc_reset_sync``,
                      ``trc_sram``
====================  =============================  ===========  ================================================

Front end
---------

The front end (capture, coder, merger) takes one record per cycle and never stalls. It has four stages:

- S0, the input flops under the pins. The reserved lane bits 58:48 are not registered.
- S1, lane decode, commit count and prefix counts per half of the bus, beside each lane.
- S2, transport to the centre of the block, whole-record prefix counts, segment masks and outcome compaction.
- S3, the atom merger and the run-length coder, ending in the record queue write.

S2 exists because lane 0 sits about 200 um from the centre, which is a whole stage of wire (see Stage budget).
Everything that can be computed ahead of the S3 loops is computed in S1 and S2. Two loops close in one cycle in S3:

- the atom loop (fill-level add, shift-in of the record's outcomes, flush select),
- the cycle-count loop (compare of K with the open run, 40-bit run counter, close select).

Flush, enable and sync-request events wait as flags and join the next record in S3, so a stalled core adds exactly
one entry (the record that closes the last run).

Back end
--------

The back end reads the two head entries of the record queue in each cycle and hands up to SLOTS requests in program
order to the slots, across the entry boundary, so short records do not leave slots idle. Slot ``k`` compresses its
target against the nearest earlier waypoint of the same group or against the last-address register, which is
updated once per group. The compression therefore has no loop through the packer.

The slots code the group held in the slot request registers into the packer's group register, where the byte
sums of the group are formed, and a two-entry group FIFO follows. The packer plans each cycle's string from the head
group and, when the head group is split at a packet boundary, fills the rest of the cycle with the first packets of
the next group, so a split does not leave most of a cycle unused. It compacts the chosen packets (at most 2 x SLOTS,
at most 32 bytes) into the string register, and rotates the string into the staging window by the fill level. The
fill-level add and the rotate are the packer's only loop. On mixed random traffic the packer sustains about 29
bytes a cycle, the rest being lost to cuts at packet boundaries. Each full row passes from the packer's row register to
the trace buffer's row register, and from there over the 256-bit row bus to repeater registers above each column
group, which write the SRAMs. From the queue write to the packer's row register takes eight cycles.

Trace buffer and row FIFO
-------------------------

Row r lives in bank r mod 5 at index r div 5. The pointers count bank and index separately, so no divider is
needed. Consecutive rows rotate through the banks, and a write has priority over a read of the same bank, so a read
waits at most one cycle. The write pointer and the not-empty flag advance at the SRAM write itself, so a read never
reaches a row before its write.

The read side issues a read only while the row FIFO's free entries exceed the reads already in flight. It selects
the bank in a registered 5:1 mux in each column group in the cycle after the read, and writes the row FIFO. The ATB
master takes a row from the FIFO into its own register and sends it as two beats.

Each row carries the ATB ID of its trace, so that rows which wait in the buffer keep the ID that they were traced
under. The SRAM words have no spare bits, and the ID changes rarely, so the buffer keeps one change record (bank,
index and new ID of the first row with another ID) beside the flush mark, and the read side keeps the ID of the rows
it reads. The ID then travels with the row through the read pipeline and the row FIFO (7 more bits an entry) to the
master's ID register.

- An enable joins at once, whatever the ID, and lists the core copy of ATBID in the packer. So does a flush that
  joins while tracing is off, whose row is padding alone. The group that starts the trace (its alignment with
  trace-on, the first packet of a group after the previous trace's padding) or holds that padding takes the next
  listed ID at the packer's input, and the window and row registers carry it to the buffer. Rows of earlier traces
  still in the pipeline keep their own ID.
- The list has eight places. At most six IDs are on their way: three enables in the record queue (enable and
  disable entries alternate, and each joins only while the queue holds fewer than 5 entries), one in the issue and
  request registers (two successive groups cannot both start a trace, since padding ends every trace), and one
  flush, since ATB flushes are answered one at a time. The count is redone whenever the back end changes.
- One change record is kept. A first group under another ID than the last one taken therefore waits at the
  packer's input until a row under that last ID has been written and no change is unread. The back end stops and
  the record queue's threshold stalls the core, as it does for any hold of the back end. The queue threshold
  already counts every entry that can arrive once the back end stops, so no record is lost. The wait lasts until
  the read side reaches the recorded row, which can take as long as the ATB side holds ``atb_ready`` low.
- A disable that waits is never cancelled by ENABLE returning to 1, so every enable after a disable starts a new
  trace that takes the copy of ATBID in its own record.
- The ATB copy of the configuration carries no field, and only marks the ATB domain configured.


Stage budget
============

The core-clock budget per stage at SS is derived from the period. Clock-to-Q is taken from the kit's SS Liberty for
``SDFHx1_ASAP7_75t_R``, which gives 71 to 93 ps at 0.7 to 2.9 fF, and we take the upper end because every flop is a
scan flop.

=============================================  ==========  ============
Item                                           ps          Remaining ps
=============================================  ==========  ============
Period                                         689.655     689.7
Setup uncertainty (3%)                         20.7        669.0
OCV on the data path (5% of about 600 ps)      30          639.0
OCV on the clock paths (5% of about 500 ps)    25          614.0
Scan-flop clock-to-Q at SS                     90          524.0
Setup                                          25          499.0
Skew                                           60          439.0
=============================================  ==========  ============

About 440 ps remain for logic and wire. Repeated M4 costs about 0.8 ps per um at SS, so a stage that keeps about
280 ps for logic (14 to 18 gate levels) can cross at most about 200 um of wire.

The outline is about 455 um wide (see Floorplan). Lane ``i`` of the retire bus lands at about 28 + 57 i um from
the west edge, so lane 0 is 227.5 - 28 = 199 um from the centre. That is one whole stage of wire, so S2 only
carries the record to the centre and does light logic. The row bus runs from the row register near the centre to
column groups whose far ends are also about 200 um away, so it gets one repeater register stage above each column
group.


Record queue threshold
======================

After the write that brings the queue to its threshold, entries keep arriving until the stall has reached the core
and the pipeline has drained.

=================================================================  =======
Source                                                             Entries
=================================================================  =======
Stall latency from the crossing write to the pin                   4
Core latency (valid lanes in the two cycles after it samples)      2
Records already in S0 to S3                                        4
The stall record that closes the last run                          1
Total                                                              11
=================================================================  =======

With 16 entries, the threshold can be at most 16 - 11 = 5, so QUEUE_THRESHOLD is 5. The 40-bit run counter never
forces a packet during a stall shorter than about 12.6 minutes (2^40 cycles at 1.45 GHz), and at the counter's
maximum the packet is sent and a new run starts, which is one entry per 2^40 cycles. Flush and enable flags join a
record only below the threshold, so they do not add to the count.


Trace buffer stall level
========================

STALL_LEVEL must leave room for everything that can still reach the buffer after the write that crosses it. We
count bytes. PAD is taken as a whole row, because a flush that finds the current row empty pads a whole row.

=======================================  =====
Request                                  Bytes
=======================================  =====
ALIGN (alignment 8, trace-on 1)          9
CC (cycle count)                         7
FATOM                                    2
PAD (up to a whole row)                  32
FILL                                     2
W0 to W7 (8 x (atom 2 + waypoint 8))     80
Plain sum of every position              132
=======================================  =====

The plain sum cannot occur. A record with eight waypoints has no conditional lane, so it has no FILL and no atom
packet ahead of any waypoint, and after a flush the buffer is empty, so FATOM and the atom packet of W0 exclude each
other. Each further conditional lane removes a waypoint of 8 bytes and adds at most one atom packet of 2. The
largest entry is therefore 9 + 7 + 2 + 32 + 8 x 8 = 114 bytes.

Downstream of the record queue, a group holds up to SLOTS packets of at most 10 bytes, which is 80 bytes at the
largest accepted SLOTS of 8. The back end has these stages between the queue and the SRAM write.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Still in flight after the crossing write
     - Bytes
   * - Record queue, 16 entries
     - 16 x 114 = 1,824
   * - Records still arriving (see Record queue threshold), 11 entries
     - 11 x 114 = 1,254
   * - Slot request registers, one group
     - 80
   * - Packer group register, one group
     - 80
   * - Group FIFO, two groups
     - 160
   * - Packer head group register, one group
     - 80
   * - Packer string register
     - 32
   * - Staging window
     - 63
   * - Packer row register, trace buffer row register, column registers
     - 3 x 32 = 96
   * - Total
     - 3,669

3,669 bytes fill at most 115 rows (114.7 rounded up), so the largest safe STALL_LEVEL is 1,280 - 115 = 1,165. We
use 1,152, which leaves 13 rows (416 bytes) for the one cycle in which the registered buffer-level flag of the
front end lags the level. A further register stage in the back end lowers the largest safe value, so STALL_LEVEL
must be derived again whenever the back end changes.

Events add nothing to the sum. A flush or enable joins a record only while the buffer holds fewer than
STALL_LEVEL rows, and the record that it joins is one of the entries above, whose 114 bytes already hold its CC,
FATOM and PAD. Software can therefore toggle CTRL.ENABLE as often as it likes while the ATB port is held off.


Drain rate and row FIFO depth
=============================

While ``atb_ready`` is high the ATB master sends 16 bytes per ``atb_clk`` cycle, which is 12.8 bytes per ns or 8.83
bytes per core cycle. The packer can write up to 32 bytes per core cycle, 46.4 bytes per ns, which is 3.6 times the
drain rate. The buffer absorbs bursts, and only a trace whose average exceeds 8.83 bytes per core cycle raises the
stall. At the peak rate with the ATB draining, the buffer fills from empty to STALL_LEVEL in 36,864 / (46.4 - 12.8)
= about 1,100 ns, or about 1,590 core cycles.

The row FIFO must cover the round trip from the ATB side freeing an entry to a new row being ready on the ATB side,
at one row per two ``atb_clk`` cycles (2.5 ns).

===========================================================  =================  =========
Step                                                         Cycles             ns
===========================================================  =================  =========
Read pointer through the synchronizer into core_clk          up to 3 core       2.07
Credit check and read issue                                  1 core             0.69
SRAM read                                                    1 core             0.69
Registered bank mux                                          1 core             0.69
Row FIFO write                                               1 core             0.69
Write pointer through the synchronizer into atb_clk          up to 3 atb        3.75
Master takes the row                                         1 atb              1.25
Round trip                                                                      9.83
===========================================================  =================  =========

In 9.83 ns the master sends 9.83 / 2.5 = 3.9 rows, so 4 rows of FIFO keep it busy at the full rate. The row in the
master's own register adds 2.5 ns of slack. We check the gap-free drain in the full run of the testbench, which
drains a full buffer with ``atb_ready`` high (beats per ``atb_clk`` cycle during the drain, |tbd|).


Memories
========

The 20 SRAMs are the kit's ``fakeram_256x64``, 16.72 x 42 um, single port, read in 218 ps, with 50 ps setup and
hold, 139 signal pins on the left edge in M4 and an obstruction on M1 to M4. They are instantiated through
``trc_sram``. Column ``c`` holds bytes 8c to 8c+7 of each row and rows are always written whole, so the macro's
write mask is not used.

The kit's simulation model ORs each write into the old word and drives X whenever ``ce_in`` is low. We use our own
behavioural model (plain write, read data valid in the cycle after the read) in every simulation and name it as the
macro's model. The timing of the SRAM comes only from its typical view, so its figures are estimates at SS and FF,
and they take the 10% derate at every corner.


Resets
======

Each clock has its own active-low reset (``core_rst_n``, ``atb_rst_n``, ``ring_rst_n``), asserted asynchronously
and released through a two-stage reset synchronizer (``trc_reset_sync``) in each domain that uses it. All other
flops use a synchronous reset from a registered copy of the synchronized reset, one register stage per region, so
every functional flop maps to a scan flop and the reset is timed like data. The exceptions are the synchronizers and
the ``retire_stall`` flop, which is set asynchronously by ``core_rst_n``. Data registers that a pointer or valid flag
qualifies (the row FIFO entries, the handshake shadows) take no reset at all, so a reset of one side never changes
data that the other side may still read in the cycle before it sees the reset.

Each crossing is reset from both resets. Either reset clears the pointers and toggles on both sides, asserted
through that side's reset synchronizer and released in that side's clock. The reset of one domain alone therefore
leaves every crossing in a state that both sides agree on.

The synchronizer of another domain's reset asserts at any moment relative to this domain's clock, so its output
enters the domain's logic only through one capture register of this clock (``trc_reset_capture``). Every flop of the
domain then sees the assertion in the same cycle. Without it, flops that read the reset at one edge can take
different values, as when the ATB master's holding flag and its two row gates disagree about a row taken at the edge
at which the core reset arrives. The register delays the assertion and the release by one cycle of the receiving
clock, which the reset length below covers, and either reset still stops a side's pointers within two of that
side's cycles, long before the other side's clear ends.

The minimum reset length follows from the slowest clock that a reset reaches. Because every crossing is reset from
both sides, each of the three resets reaches the ring side of the configuration and status handshakes.

=================================================================  ===============
Step                                                               ring_clk cycles
=================================================================  ===============
Synchronizer output asserted (asynchronous)                        0
Regional reset register                                            1
Functional flops take the synchronous reset                        1
A toggle already inside a two-flop synchronizer is flushed out     2
Total                                                              4
=================================================================  ===============

Four ring cycles are 40 ns, which is 58 core cycles and 32 ATB cycles. Each reset must be held for at least 40 ns
with all three clocks running.


Floorplan
=========

Outline
-------

The outline is a rectangle of about 4.5:1 at a starting utilization of 55%, with the SRAMs counted in both the
cell area and the outline. The floorplan script computes it from the netlist and holds no constant for it.

- A\ :sub:`cells` is the area of the synthesized cells, plus the growth of every flop to its scan twin, plus one
  site (0.054 x 0.27 um = 0.0146 um2) on each side of every cell with five or more signal pins, plus five hold cells
  (``HB1xp67``, 0.216 x 0.27 um = 0.0583 um2) for each of the 74 data, address and control inputs of every SRAM. From the frozen netlist it is 9,959 um2 of cells, 1,372 um2 for
  scan flops, 1,232 um2 of padding and 432 um2 for hold cells, 12,995 um2 in all.
- A\ :sub:`sram` = 20 x 16.72 x 42 = 14,045 um2.
- A\ :sub:`core` = (A\ :sub:`cells` + A\ :sub:`sram`) / 0.55 = 49,164 um2.
- W = sqrt(4.5 x A\ :sub:`core`) = 470.4 um and H = A\ :sub:`core` / W, both rounded up to the 8.64 um tile of
  the reserved-track pattern (the common multiple of the site, the row and five M6 and M7 tracks), so that the
  pattern runs on across abutted copies.

That gives 475.20 x 103.68 um (55 x 12 tiles, 4.58:1, 49,269 um2) and a starting utilization of 54.9%. The
limits hold the outline at no more than 49,300 um2.

An earlier floorplan widened the outline to 492.48 um to fit a pin channel of 11.45 um beside every SRAM pair and a
43.6 um gap. Those channels were sized to take every pin north on M3 and M5 at half their tracks, which the row
does not need, because the escape can cross the macros (see SRAM row).

SRAM row
--------

The SRAMs form one row along the south edge, flush with the core edge. The five banks of a column group sit
together in bank order, groups 0 and 1 west of the centre and groups 2 and 3 east of it. Neighbouring macros are
mirrored in pairs so that their pin edges face a shared channel, ten channels in all. Each channel is derived from
what it must carry.

- Pin escape. Each macro has 139 signal pins on one edge, on M4 at a pitch of 0.288 um (six M4 tracks). The
  obstruction covers M1 to M4 only, so a pin is reached on M4 from the channel and rises there on a stacked via to
  M5 and M6. From there the net crosses the macros on M6 and turns north on M5 or M7. A pin row holds two pins, one
  of each macro, and a via column on M5 can take a landing on every other pin row, so the channel needs two M5
  tracks for each pin edge, 4 x 0.048 = 0.19 um. Over a pair of macros there are about 530 free M5 tracks after the
  supply straps over the two macros alone and about 210 free M7 tracks after the reservation and the straps, so the
  278 nets of a pair take about 41% of the vertical tracks above them. M6 keeps 492 free tracks over a macro's
  height after the reservation and its straps, against 139 pins.
- Hold cells. The hold cells of both macros' inputs at half density, 2 x 74 x 5 x 0.0583 / (0.5 x 42) = 2.06 um.
  This is an upper bound, because hold repair puts most delay cells on the paths above the row (846 of 5,660 in the
  SRAM row in run R11e).
- Keep-out. 0.54 um (10 sites) on each side, which keeps the rows and taps clear of the macro edge.

The channel is therefore 1.08 + 2.06 + 0.19 = 3.33 um, rounded up to whole sites, 3.35 um. The row takes
20 x 16.72 + 10 x 3.35 = 367.9 um, and the rest of the width is the middle gap.

Middle gap
----------

The gap between column groups 1 and 2 is 475.20 - 367.88 = 107.32 um wide and 42 um deep. It holds:

- the ``atb_*`` pins, ``atb_clk`` and ``atb_rst_n``, 146 pins on M5 along the south edge, at about 0.7 um,
- the ATB master with its port registers (``atb_data``, ``atb_valid``, ``atb_id`` and the inputs), under the pins,
- the row FIFO (4 rows of 256 bits), which takes the read data of the four column groups and gives the master its
  beats, so both of its ports meet at the gap.

The FIFO and the ATB master take about 600 um2, which needs 28.6 um of the gap at half density, plus 10 um for the
pin escape. The pins at three M5 tracks each need 21 um. So 38.6 um is the least gap, and the floorplan script stops
if the gap is narrower. The rest of the gap is open to the back end.

The packer's row register and the trace buffer's row register stay beside the packer's string stage. In the gap they
would pull the 256-bit string bus across the busiest cuts of the band above the row (trial T6 in the run records, The 55% outline).

Placement
---------

Rows run east to west. No placement region may exceed 60% local density, which our density script measures after
every placement.

- The capture flops, the S1 lane decode and the record queue's lane slices sit under their pins along the north
  edge, lane 0 at the west end, so the largest storage is spread over the whole width. Their band is as deep as the
  lane cells need at 40% density.
- The S2 transport registers, the merger, the coder and the sync generator sit at the middle of the lane band's
  inner edge.
- The record queue's central fields, the slots and the packer fill the band between the lane slices and the SRAM
  row. This band carries the back end's buses along the block.
- The row-bus repeater registers and the bank read multiplexers of each column group sit just above their group.
- The ring node sits at the west end beside ``ring_in_*`` and the scan pins, and its output registers at the east
  end beside ``ring_out_*``. The 475 um between them cost about 380 ps of the 10 ns ring period.
- ``retire_stall`` comes from a flop beside its pin at the north centre.

Pins
----

- The ``retire_data`` lanes are placed on the north edge in lane order from west to east, with ``retire_stall``,
  ``core_clk`` and ``core_rst_n`` at the centre.
- The ``atb_*`` ports, ``atb_clk`` and ``atb_rst_n`` are placed on the south edge in the gap of the SRAM row.
- ``ring_in_*``, ``ring_clk``, ``ring_rst_n`` and the scan ports are placed on the west edge.
- ``ring_out_*`` is placed on the east edge.

Signals are placed on M1 to M7. M8 and M9 carry power only.


Clock tree
==========

``core_clk`` enters at the north centre and runs as a trunk along the long axis on M5 to M7. The tree is built from
the trunk to 60 ps of skew over every core_clk sink, SRAM clock pins included. ``atb_clk`` serves the middle of the
south edge and ``ring_clk`` the west end with the ring output registers at the east end. Clock nets above the last
buffer level route on M5 to M7 only.

Clock gates are instantiated through ``trc_clock_gate`` for every register group with an enable (record queue
entries, slot and group registers, the staging window, FIFO entries, configuration registers), with ``scan_en`` on
the test enable.

Each SRAM also has a clock gate of its own inside ``trc_sram``, enabled by the macro's chip enable (release 2.0).
The macro therefore sees a clock edge in exactly the cycles in which it is written or read (see Power). The gate
and a ``BUFx12f`` after it sit beside the macro's clock pin, and the gate is fed from the register tree like the
SRAM buffer of releases 1.0 and 1.1. The SRAM clock pins still count in the 60 ps of skew and the 25 ps lead.

SRAM hold and clock lead
------------------------

The SRAM needs more hold than the tree can give by clock lead alone, so the lead is capped and the rest comes from
delay cells in the pin channels. The hold check at an SRAM input, at FF where it is tightest, is derived below.

===============================================================  ==========
Item                                                             ps
===============================================================  ==========
SRAM hold, 50 ps with the 10% derate of a typical-only view      55
Hold uncertainty                                                 8
Required at the pin                                              63
Launch clock-to-Q at FF (kit, about 35 ps, 5% early derate)      -33
SRAM clock lead at FF (25 ps at SS, scaled by 0.52 to FF)        -13
Left for delay cells at a macro with full lead                   17
Left for delay cells at a macro with no lead                     30
===============================================================  ==========

The FF to SS ratio of 0.52 is that of ``BUFx2`` in the kit's Liberty (12.8 ps against 24.4 ps). A hold buffer
(``HB1xp67``) gives 11 to 13 ps at FF after the early derate, so a pin needs 2 to 3 of them, and up to 5 where the
wire is short and clock OCV adds to the check. Each SRAM has 74 inputs that need them (64 data, 8 address,
``we_in``, ``ce_in``), so the 20 macros take 1,480 x 2 = 2,960 to 1,480 x 5 = 7,400 cells, or 173 to 431 um2. The
hold cells have two signal pins and get no padding. They are counted in the cell budget and in the channel widths.

The lead is capped at 25 ps at SS, inside the 60 ps of skew, because a larger lead breaks the skew over all sinks.
An early SRAM clock costs setup on write data, address, ``we_in`` and ``ce_in``, and gives the read more time. The
write path from a repeater register keeps 689.7 - 20.7 - 25 (lead) - 55 (setup) - 90 - 30 (OCV) - 130 (five hold
cells at SS) = about 340 ps for wire, so it is not critical.

The lead is set to 2 ps on estimated wires, because the routed leads spread by about 10 ps either way. Routing
slows the tree nets in the crowded middle band, so the ECO evens out the routed tree: a tree buffer above the
latest sinks is swapped from LVT to SLVT, and one above the earliest to RVT, which changes no wire. The skew
script measured 49.7 ps of skew at SS (38.1 ps at TT, 34.9 ps at FF) and an SRAM lead of -11.3 to +22.4 ps at SS
on the routed blocks of runs R11d and R11e.


Power
=====

Sign-off measures the block's power on the routed block at TT, on the bench's workload run (``+test=workload
+seed=1``, 17.66 us) with all three clocks at their functional periods, and the same run gives the activity for
the IR check. Sign-off adds 3 mW to every SRAM, the IR budget's assumption of every macro active, so 60 mW of every
figure below is that fixed allowance and not a measurement. The breakdown by group, unit and clock is in the run
record Power.

Release 1.1 (run ESO1) took 184.04 mW. The macros took 140.67 mW of it, which is the 60 mW allowance and 80.67 mW
from the SRAM's Liberty view. That view charges 1.345 pJ on every clock edge, rising and falling, whether the macro
is enabled or not, so 20 macros on the free-running core clock take 20 x 2 x 1.345 pJ x 1.45 GHz = 78.0 mW. The
instance report gives 3.902 mW of internal power for each macro, 78.04 mW in all, which is that figure. The rest of
the block (clock network, registers and logic) took 43.37 mW.

SRAM clock gates
----------------

A macro is accessed only for a row write or a row read, four macros at a time. The ATB side drains at most 8.83
bytes per core cycle (see Drain rate), so in steady state at most 0.276 rows are written and 0.276 read in a core
cycle, which enables 2.2 of the 20 macros in an average cycle, or 11%. The workload run itself is lighter. Each
macro is written in 785 and read in 785 of its 25,597 core cycles (6.13%), and clocked only in those cycles the
macros' clock power falls from 78.0 mW to 4.8 mW. A row fills the four macros of one bank and the five banks take
turns, so the run writes 3,925 rows, 4.91 trace bytes per core cycle. Release 2.0's documents gave 0.98 bytes per
cycle, which is one macro's writes times 32 bytes and five times too low (corrected in release 2.1, run PA4).

Each macro gets its own gate, enabled by its chip enable (``write_select_q[b] || read_select_q[b]`` in its column
group), rather than one gate per bank. A bank's four macros lie in four column groups spread over the whole width
of the block, so a bank gate would drive a gated clock net across about 400 um of the SRAM row, where the tree now
gives each macro a short branch of its own. A gate per macro stays in its pin channel, its enable is the chip enable
that is already routed there, and it costs 20 small cells. The gate's latch passes the enable that the select
registers hold after edge N to edge N + 1, which is the edge at which the macro samples the same ``ce_in``.

The gate sits earlier in the branch than the SRAM pin by the delay of the gate (``ICGx1``, about 40 ps at SS) and
its buffer (about 35 ps), so the enable has about 76 ps less time than the macro's own ``ce_in``. The gate's setup
is 55 to 71 ps at SS. From a select register at the register mean, 689.7 - 20.7 (uncertainty) - 78 (earlier gate
clock) - 71 (setup) - 90 (clock-to-Q) - 30 (data OCV) - 25 (clock OCV) = about 375 ps remain for the OR gate and
about 100 um of wire, so the path is not critical. Hold at the enable gains about 38 ps at FF. The SRAM pin's
arrival is tuned to the same target as before (2 ps of lead on estimated wires), so the SRAM hold and lead of
section SRAM hold and clock lead hold as they are, and the skew script still stops the flow on a lead over 25 ps.

In scan shift ``scan_en`` opens every gate, so the macros are clocked on every shift edge as in releases 1.0 and
1.1, and their contents are not kept. In capture the gates follow the select registers' scanned values.

Other savings
-------------

The rest of the block took 43.37 mW (ESO1): the clock network 13.47 mW, the registers 14.16 mW and the logic
15.74 mW. The candidates that the analysis found, each with its largest possible saving at TT, are listed in the
run record. Release 2.0 takes only the SRAM gates, because each other candidate is worth at most a few percent of
them, and most would change the tree that releases 1.0 and 1.1 closed.

- Registers on the free-running clock whose value rarely changes (540 of them, 1.08 mW before the cost of gates).
  The trace buffer's read address registers, 32 flops, take 0.053 mW.
- The core_clk tree: its buffers take 11.71 mW and its wire part of the rest.
- Threshold recovery: the cells leak 0.17 mW at TT (the macros 2.58 mW), so moving slack-rich LVT and SLVT cells
  to RVT saves at most 0.154 mW.
- Gating the trace path's clock while ENABLE is 0: up to 15.94 mW, with tracing off only.

Target and tracing off
----------------------

The power figure is sign-off's on the whole workload run, from time 0 to 17,662 ns, so it includes reset and
configuration (about 0.6 us). With the SRAM gates alone it is estimated at 184.04 - 78.04 + 4.8 (gated macro
clocks) + 0.1 (the gates' own clock pins) = about 111 mW, the 60 mW allowance included, since the SRAM buffers were
already there and now switch less. The target is at most 120 mW on the workload run, which leaves 9 mW for a new
placement and tree. It stands as a goal on ``power_mw`` in the sign-off configuration, below the ceiling of 130 mW
set for release 2.0, and it was set before the first power measurement of the new layout.

With tracing off (ENABLE at 0, all three clocks running) release 1.1 took 156.75 mW, of which 77.97 mW was the SRAM
clocks with no macro enabled. ``signoff/trc_idle.toml`` measures it in the workload run's window from 100 to 572 ns,
between the end of the core reset and the ring write of ENABLE. With the gates closed in that window the estimate is
about 79 mW.

Release 2.0 measured 108.74 mW on the workload run (SO10), 7.49 mW of it in the macros' own view, and 77.68 mW
with tracing off (IDLE2), of which 60 mW is the allowance and 2.58 mW the macros' leakage.

Release 2.1 tightens the target to at most 110 mW on the workload run: release 2.0's 108.74 mW and about 1% for the
spare cells' leakage and a new placement and tree. It measured 109.11 mW (SO12). The bench run that writes the most
rows per cycle (``+test=waypoints +seed=2``, 8.61 bytes per core cycle) took 109.41 mW (PK3), which the integration
notes give as the estimate for the cluster's power budget.

The IR check keeps the specification's 3 mW for every SRAM, so the drop that sign-off gives is still an upper bound.

Power grid
==========

The grid uses the M1 and M2 rails, straps on M5 to M7, and an M8 and M9 mesh that carries power only. The block's
supply pins are its M9 straps, which run north to south and continue into the core and the L2 slice. We assume that
the cluster's grid reaches them only at the block's north and south edges. The SRAMs join the grid through M5
straps over their M4 supply pins. No strap lies on a reserved M6 or M7 track.

Because the current enters only at the two long edges, it flows north and south through the vertical layers,
and the SRAM row draws most of it. The grid is sized for that.

======  ===============================================  ===================================================
Layer   Straps                                           Reason
======  ===============================================  ===================================================
M9      2.0 um, VSS and VDD pairs every 6.0 um, 82 a     the deck's widest strap; the block's supply pins
        net, centred on the block
M8      2.0 um, pairs every 6.0 um                       joins the M9 straps and spreads the current east
                                                         and west
M7      one track each for VSS and VDD in every gap      vertical, carries current north and south; wider
        between reserved tracks                          wires need spacing that no gap can give
M6      one track each in every eighth gap               horizontal, joins M5 to M7
M5      0.12 um pairs every 1.44 um, over the logic and  feeds the rails; at 5.76 um the rails under the
        the SRAMs                                        busiest cells lost up to 17 mV
======  ===============================================  ===================================================


The static IR budget is 2% per rail, and it is shared between the levels because their drops add in series from
the cluster's sources to the block's cells.

=========================================================  ======  ===============
Share                                                      Budget  At 0.7 V (TT)
=========================================================  ======  ===============
Cluster, from its sources to the block's edges             1%      7 mV
Block, from both ends of every M9 strap to its cells       1%      7 mV
Total per rail                                             2%      14 mV
=========================================================  ======  ===============

The block's share is measured by the sign-off ir check with sources at both ends of every M9 strap and every SRAM
at 3 mW (60 mW for the 20 macros), and the logic at the sustained workload's activity. Sign-off adds the 3 mW to
what the SRAM's Liberty gives, so it counted 141 mW for the SRAMs and 184 mW in all in release 1.1, and 67.5 mW and
108.7 mW with the SRAM clock gates of release 2.0 (SO10), more than the specification's 3 mW a macro. The sign-off figure is therefore an upper bound on the drop in the specification's case of 3 mW per
active SRAM, and it is the figure we give. The first grid (M9 of 1.6 um every 21.6 um, M5 every 5.76 um, M7 in every eighth gap) measured 3.96%
on VDD and 3.08% on VSS (SO2). The grid above measured 0.820% and 0.759% (run IRG2), and 0.51% and 0.53% in release 2.0 (SO10).


Manufacturability rules
=======================

A flow script makes the rules from the installed kit at build time, and they only tighten it.

- Every cell with five or more signal pins (scan flops and most complex gates among them) gets one site of padding
  on each side.
- Every fifth track of M6 and M7, in one pattern over the whole block, is reserved for the cluster's core-to-L2
  routing and holds no shape of the block, supply straps included. With a 64 nm pitch on both layers that is a
  reserved track every 320 nm, about 1,420 reserved M7 tracks across the width and 315 reserved M6 tracks across
  the height.
- Clock nets above the last buffer level are held to M5 to M7.

A rules report on the routed block must show no clock trunk wire below M5 apart from via stacks to pins, every
such cell padded, and no block shape in a reserved track. The LEF abstract shows the reserved tracks open.


Scan
====

The block has full scan in 16 chains of equal length (within one flop), stitched by location after the first
global placement. About 15,000 flops give chains of about 940, so one load takes about 9.4 us at 100 MHz.

- A chain that crosses clock domains gets a lockup latch at each crossing.
- The reset synchronizers have asynchronous resets and no scan twin, so they stay off the chains, and the scan
  script lists them.
- A chain never ends on the first stage of a synchronizer.

A scan shift simulation through every chain checks the stitching.


ECO capacity
============

The block is placed 96 times, so a fix found after the base layers are frozen must be possible in the metal layers
alone. The flow therefore places groups of spare cells before global placement, fixes them, and keeps them out of
repair, resizing, removal and the scan chains (release 2.1). A change then takes a spare by rewiring V1 and M2 to
M7, and every cell, its M1 and the supply grid stay as they are.

Mix
---

The mix follows the cells of the netlist itself and the fixes that its logic would need. About a quarter of the
placed cells are scan flops (18,880 of about 80,000, and 17,388 of them ``SDFHx1_ASAP7_75t_R`` in release 2.0), and
the most common fix in a pipelined design is a register added or moved with a few gates of logic, a widened enable,
or hold repair on a new path.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - Role
     - Cell
     - Count
     - Reason
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - the block's most used flop, with a scan twin
   * - gate
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - the cell of ``trc_clock_gate``, to gate new registers
   * - nand, nor
     - ``NAND2x1``, ``NOR2x1``
     - 2 + 2
     - any small function, with the inverters
   * - inv
     - ``INVx1``
     - 2
     - polarity and small functions
   * - aoi, oai
     - ``AOI22x1``, ``OAI22x1``
     - 1 + 1
     - a 2:1 multiplexer or an AND-OR select, the netlist's most common complex functions (AO32, OA332, AO22)
   * - xnor
     - ``XNOR2x1``
     - 1
     - compares, parity and Gray-code steps
   * - buf
     - ``BUFx2``
     - 1
     - a longer rewired net or a new fanout
   * - delay
     - ``HB1xp67``
     - 1
     - hold on a new or moved path, like the 4,795 hold cells of release 2.0
   * - tie
     - ``TIELOx1``
     - 2
     - every input of the group held low

The cells are of the RVT flavour, which most cells of the block use. A group holds 16 cells: the flops, the gate
and one tie cell in one row, the gates, buffers and the second tie cell in the row above. The first tie cell holds
the 15 inputs of the flops, the clock gate, the inverters and the buffers, the second the 18 inputs of the other
gates. Every output is left open. There is no tie-high cell, because an input that a change leaves unused joins a
used input of the same gate (a NAND2 with both inputs joined is an inverter). Names begin with ``spare_`` and carry
the group's number (``spare_12_flop0``, ``spare_12_low1`` for a tie net).

The SRAM pin channels hold only the hold cells of the SRAM inputs. Each of the ten channels gets two channel groups
of two ``HB1xp67`` and a tie cell, for a hold fix at an SRAM pin.

Pattern
-------

Logic groups stand on a regular grid over every standard-cell area: three rows of fifteen over the band above the
SRAM row and the lane band (31.68 um apart along the block and 20.38 um across it), and two rows of four in the
middle gap of the SRAM row (26.8 by 21 um). Every point of those areas is then within about 19 um of a group's
centre. The channel groups sit at a quarter and three quarters of the SRAM height, within about 11 um of every
cell of their channel (one group at half the height left the channel's ends 20.8 um away). Each group is moved
east from its grid point a site at a time until it is clear of tap and end cells, and keeps one site, or two between
two padded cells, between its cells, so the padding rule holds for it as for every cell.

53 logic groups and 20 channel groups give 908 cells, about 1% of the block's cells, and 115.3 um2 of cell area. They sit in bins that the density check counts with them, and the README gives the utilization with and
without them. ``views/trc_top_spares.csv`` lists every spare with its group, cell and place, and for each group the
nearest free leaf of core_clk and of ring_clk and the nearest core_clk flop on a chain. ring_clk has only eight free
leaves, at the west and east ends, so a ring_clk flop taken in the middle of the block pays up to 281 um of clock wire,
and a flop that joins a gated register takes that register's gated clock instead (release 2.2). After a change the
list marks the taken spares (``views/eco2/trc_top_spares.csv``).

Taking a spare
--------------

The flow marks every spare and its tie nets dont_touch, so a change first clears that mark on what it takes.

- A gate is taken by disconnecting its inputs from the tie net and routing the new nets to its pins, and its output
  to its loads. The tie cell keeps the other inputs of its group.
- A spare flop gets its clock from a free leaf of its domain: a net of the last buffer level that reaches register
  clock pins and is driven from the clock port through buffers and inverters alone, not behind a clock gate. Its
  new wire may then route on M2 to M4 under the clock-net rule. A net that feeds only buffers and gates is above
  the last level, and a leaf behind a clock gate is gated by another enable, so neither serves. The nearest free
  leaf's clock pin is 8.3 um from a logic group's centre in the median, and over 20 um for six groups, up to
  61.3 um (spare list of run R21, distances along the axes).
  One load on a short wire changes the leaf's arrival by about a picosecond, but 54 um of new wire adds about 9 fF,
  which slows a ``BUFx6f`` leaf driver by about 9 ps, so the change's own sign-off measures the skew again. The D
  path gets hold repair from the group's delay cell.
- A spare flop stays off the chains, with ``SE`` and ``SI`` on the tie, and is then listed as untested by scan, or
  joins a chain at a segment of its own clock domain by one cut: the previous flop's ``QN`` to its ``SI``, its
  ``QN`` to the next flop's ``SI``, and ``SE`` to ``scan_en``. The chains are ordered by domain (ring_clk, core_clk,
  atb_clk), and a core_clk flop cut in after an atb_clk flop would miss hold by about 47 ps at FF, so a segment of
  another domain needs a lockup latch. Each new ``SI`` hop is timed for hold in the shift mode and may take a delay
  cell. Every chain holds 1,180 flops, so one flop more on one chain keeps them within one flop, and a second taken
  flop joins another chain.
- A spare clock gate takes its ``CLK`` from a free leaf or the buffer level above it, its ``SE`` from ``scan_en``
  and its ``ENA`` from the new logic, and its ``GCLK`` then drives the new registers. ``ICGx1`` takes 29 ps from
  ``CLK`` to ``GCLK`` at SS with two flops on it and 46 ps with four, and its output slew passes the 60 ps clock
  limit at TT with about seven. On a late leaf it may therefore drive two flops within the 60 ps of skew, and from
  the buffer level above (about 27 ps earlier) four. The block's own 251 gates are upsized by the tree step to
  ``ICGx8DC`` and ``ICGx3``, which a metal-only change cannot do.
- The change's own sign-off configuration has a ``[frozen]`` table on the routed block of this release that keeps
  ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``, with ``layers`` naming
  V7, M8, V8 and M9, and lists under ``except``, with the reason, every register that is clocked anew (a flop on a
  leaf is an added sink). No signal wire of the block is on M1, but the frozen check counts the M1 enclosure of
  every new or removed V1 via as an M1 change, although it lies inside the cell's M1 pin (release 2.2's first run),
  so M1 is held by the layer-by-layer GDS comparison instead. A metal-only change keeps every cell in place, fill
  included, so its ECO script must not remove and place the fill again as the flow's ECO stage does.
- The floorplan, scan and spare checks take the change's list of taken spares (``--taken``), so that a taken spare
  flop counts on its chain and its new wires are not read as faults.


Cell types
==========

LVT cells are used freely, and SLVT cells are limited to 32% of the cells. At the planned 80,000 placed cells that
is 25,600 SLVT cells. The hold cells (up to 7,400) count in the total, so the share falls as they are added. The
SLVT share after placement and repair is 8.1% (run P3).


Budgets at the first synthesis
==============================

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Planned
     - Measured (run)
   * - Cells after synthesis, SLOTS = 6
     - about 70,000 (record queue 16,000, slots 15,000, packer 25,000)
     - 58,656 (run S1)
   * - Placed cells after scan, tree and repair
     - about 80,000, hold cells included
     - 70,889 and 6,173 taps before the clock trees and hold cells (run P3)
   * - Flops
     - about 15,000, 16 chains of about 940
     - 18,843, 16 chains of 1,176 to 1,177 (runs S1, P3)
   * - Cell area with padding
     - about 11,000 um2
     - 12,979 um2 (run P3)
   * - Outline
     - about 455 x 101 um
     - 492.48 x 103.68 um (run P3)
   * - Worst local density
     - at most 60%
     - 55.2% (run P3)
   * - Core-clock logic and wire per stage
     - about 440 ps
     - met with +16.4 ps, ideal clocks (run P3)
   * - SRAM clock lead and core_clk skew
     - at most 25 ps and 60 ps
     - +22.4 ps and 49.7 ps at SS (run R11e)
   * - Static IR drop, block share
     - at most 1%
     - 0.820% VDD, 0.759% VSS (run IRG2)
   * - SLVT share
     - at most 32%
     - 8.1% (run P3)
   * - Records per core cycle, sustained workload
     - 1.0
     - 1.0 (run B1)
