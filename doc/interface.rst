======================================
Celadonite-TRC interface specification
======================================

.. contents::
   :local:
   :depth: 1

The trace encoder takes one retire record from its core in every core cycle and turns the records into a byte
stream of trace packets. The stream is packed into 32-byte rows, held in a trace buffer of 1,280 rows and drained
by an ATB master on its own clock. Configuration and status sit on the cluster's register ring. This document
gives what is seen at the ports and registers of ``trc_top``, and it is the reference for the testbench and the
reference model.

The block never drops a record that the core presents while tracing is enabled and neither the core side nor the
ATB side is in reset. Its only back-pressure is ``retire_stall``.

This text describes release 2.4 of the block. Items added by revisions of the register set are marked: the stall
counter (STALLS_LO and STALLS_HI, revision 1.1, from release 1.1) and STATUS bits 5 and 6 (revision 1.2, from
release 2.2). Release 1.0 implements the text without them, and release 2.0 changes the implementation only, to
lower the power. The ATB ID rules of section ATB master are those of release 2.3, where a row keeps the ID of its
trace, with three changes in release 2.4: an enable joins at once under any ID, padding alone takes the core copy
of ATBID, and a disable that waits is never cancelled.


Clocks
======

The three clocks are asynchronous to each other.

============  ==========  =======================================================
Clock         Period      Domain
============  ==========  =======================================================
core_clk      689.655 ps  retire port, encoder, trace buffer, ``retire_stall``
atb_clk       1250 ps     ATB master and the read side of the row FIFO
ring_clk      10 ns       register ring node and register file
============  ==========  =======================================================

In scan shift all three clock pins are driven at 10 ns in phase and ``scan_en`` is 1. In functional mode
``scan_en`` is 0.


Ports
=====

Budgets are the external delay of each port (the maximum, with a minimum of 0), counted from the mean arrival
of its clock at the block's registers. Asynchronous inputs have no budget.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     -
     - Core clock, 1.45 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
     - Core-side reset, active low
   * - ``atb_clk``
     - in
     - 1
     -
     -
     - ATB clock, 800 MHz
   * - ``atb_rst_n``
     - in
     - 1
     - async
     -
     - ATB-side reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - Register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     -
     - Ring-side reset, active low
   * - ``retire_data``
     - in
     - 512
     - core_clk
     - 276 ps
     - Eight retire lanes, one record per cycle
   * - ``retire_stall``
     - out
     - 1
     - core_clk
     - 345 ps
     - Stall request to the core, driven by a flop
   * - ``atb_valid``
     - out
     - 1
     - atb_clk
     - 563 ps
     - Beat valid
   * - ``atb_data``
     - out
     - 128
     - atb_clk
     - 563 ps
     - Beat data, byte n on bits 8n+7 to 8n
   * - ``atb_bytes``
     - out
     - 4
     - atb_clk
     - 563 ps
     - Always 15 (all 16 bytes valid)
   * - ``atb_id``
     - out
     - 7
     - atb_clk
     - 563 ps
     - Trace source ID of the row's trace (section ATB master)
   * - ``atb_afready``
     - out
     - 1
     - atb_clk
     - 563 ps
     - Flush complete, one cycle
   * - ``atb_ready``
     - in
     - 1
     - atb_clk
     - 563 ps
     - Beat accepted
   * - ``atb_afvalid``
     - in
     - 1
     - atb_clk
     - 563 ps
     - Flush request
   * - ``atb_syncreq``
     - in
     - 1
     - atb_clk
     - 563 ps
     - Sync request
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - 5 ns
     - Ring byte valid, from the previous node
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - 5 ns
     - Ring byte
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - 5 ns
     - Ring byte valid, to the next node
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - 5 ns
     - Ring byte
   * - ``scan_en``
     - in
     - 1
     - all, shift
     - 4 ns
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - all, shift
     - 4 ns
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - all, shift
     - 4 ns
     - Scan chain outputs (tied low in the RTL, the chains are stitched in the layout)


Retire lanes
============

Lane ``i`` is ``retire_data[64*i+63:64*i]``, and lane 0 is the oldest in program order.

=======  ==========  =====================================================
Bits     Field       Meaning
=======  ==========  =====================================================
63       valid       the lane holds a retired instruction
62:60    class       instruction class, below
59       taken       branch outcome of a conditional branch (1 = taken)
58:48    reserved    never read
47:0     target      target of a waypoint
=======  ==========  =====================================================

=====  ============================  =========================================
Class  Instruction                   Trace
=====  ============================  =========================================
0      other                         commit only
1      conditional branch            one atom (its taken bit)
2      direct jump or call           commit only
3      indirect jump or call         waypoint with target
4      return                        waypoint with target
5      exception                     trap waypoint with lane and target
6      interrupt                     trap waypoint with lane and target
7      exception return              waypoint with target
=====  ============================  =========================================

Every valid lane is one commit, and the commit count K of a record is the number of valid lanes (0 to 8). Any
valid mask is legal, gaps included. A record with no valid lane is a stall cycle and is still a record. The
fields of a lane whose valid bit is 0 are ignored.


Trace stream and packets
========================

The trace is a byte stream packed without gaps into 32-byte rows, row byte 0 first. Packets are contiguous and may
span rows. Multi-byte fields are sent least significant byte first.

.. list-table::
   :header-rows: 1
   :widths: 14 8 26 52

   * - Packet
     - Bytes
     - Header
     - Payload
   * - Padding
     - 1
     - ``0x00``
     - none
   * - Trace on
     - 1
     - ``0x01``
     - none (sent only directly after an alignment packet at the start of a trace)
   * - Cycle count
     - 2 to 7
     - ``0x10 + K``, K = 0 to 8
     - N - 1 as unsigned LEB128 (7 bits a byte, bit 7 set when more bytes follow), 1 to 6 bytes, for a run
       of N = 1 to 2^40 records
   * - Atom
     - 2
     - ``0x20 + (n - 1)``, n = 1 to 8
     - one byte with outcome i in bit i (1 = taken), outcome 0 the oldest, bits n to 7 zero
   * - Waypoint
     - 1 to 8
     - ``0x80 + (class << 4) + b``, class 3 to 7, b = 0 to 6
     - for classes 5 and 6 a lane byte (0 to 7), then the low b bytes of the target
   * - Sync
     - 8
     - ``0x90 + class``, class 3 to 7
     - lane byte (0 to 7), then the six bytes of the 48-bit target
   * - Alignment
     - 8
     - ``0xFF``
     - seven more ``0xFF`` bytes

Every other header value is reserved and is never sent.

Address compression
-------------------

The encoder keeps a base address, which is the target of the last waypoint or sync packet in stream order. A
waypoint packet carries ``b`` low bytes of its target, where ``b`` counts the bytes up to and including the most
significant byte in which target and base differ (``b`` = 0 when they are equal). The decoder replaces the low
``b`` bytes of the base with the packet's bytes, and the result is both the target and the new base. A sync packet
carries the whole target and sets the base. After a reset or a trace restart the base is undefined, and the first
waypoint of the trace is always a sync.

Alignment and trace-on
----------------------

An alignment packet begins every record entry that holds a sync, and the first entry of every trace. Other packets
of the entry may lie between the alignment packet and the sync. The first entry after an enable, a reset or a trace
restart begins with an alignment packet directly followed by a trace-on packet. Trace-on tells the decoder that the
records before it are missing from the trace (a gap of unknown length), and that the record of this entry is the
first traced record and the first of a run. An entry holds at most one alignment packet. The first entry after a
reset or a trace restart always begins with an alignment packet, also when it is only a flush while tracing is
disabled (then without trace-on, followed by the padding), because the rows sent before the reset can end inside a
packet.

No legal packet sequence holds more than six ``0xFF`` bytes in a row outside alignment packets. Only the alignment
header is ``0xFF``, the longest run of ``0xFF`` inside a payload is a 6-byte target, and a LEB128 last byte and a
lane byte are below ``0x80``. A decoder that starts at an arbitrary byte, or after a lost row, uses this rule:

- Within any run of eight or more ``0xFF`` bytes, the last eight bytes are an alignment packet, and the byte after
  them begins a packet.
- A packet whose bytes would reach into those eight bytes was cut, and it is discarded.

Decoding then continues packet by packet. The sync packet of the entry gives the address and the position in the
program.


Encoding rules
==============

Atoms
-----

The atom buffer holds 8 outcomes. In program order (lane 0 first, record after record) each class-1 lane appends
its taken bit. When the buffer reaches 8 outcomes it is sent as an atom packet with n = 8 (a fill). A waypoint
closes the buffer, and the atoms before it (if any) are sent as an atom packet directly before the waypoint's
packet. A flush closes the buffer too. A record fills the buffer at most once, and only ahead of its first waypoint,
because a waypoint empties the buffer and at most 7 lanes follow it.

Runs
----

Traced records form runs. A run is a maximal sequence of consecutive traced records with equal K, and a cycle-count
packet (K, N) is sent when a run closes. A run boundary lies before record r when any of these holds:

- r is the first traced record after an enable, a reset or a trace restart (no packet, because no run is open),
- K of r differs from the K of the open run,
- r holds a trap (class 5 or 6),
- r holds the waypoint that takes a due sync,
- the open run already holds 2^40 records (the packet is sent with N = 2^40 and a new run starts with the same K),
- a flush joins r (the open run is closed).

A record that holds a trap or a sync therefore always starts a run, and a decoder knows its cycle exactly as the sum
of the run lengths decoded before it. After a disable no run is open, because the record that the disable joins is
not traced.

Record entries
--------------

A traced record that produces packet requests makes one entry in the record queue. A record that a flush joins
while tracing is disabled makes an entry too, but its own lanes are not traced. The requests of an entry have fixed
positions, and the packets leave in this order.

.. list-table::
   :header-rows: 1
   :widths: 8 10 44 38

   * - Position
     - Request
     - Present when
     - Packets
   * - 0
     - ALIGN
     - the entry holds a sync, or the record is the first traced record after an enable, reset or restart
     - alignment, then trace-on when the entry starts a trace (8 or 9 bytes)
   * - 1
     - CC
     - a run boundary lies before this record and a run is open
     - cycle count of the closed run
   * - 2
     - FATOM
     - a flush joins this record and the atom buffer holds 1 to 7 atoms
     - atom packet of the buffer
   * - 3
     - PAD
     - a flush joins this record
     - padding to the end of the current row (a whole row of padding if the row is empty), the row marked when
       the flush came from ATB
   * - 4
     - FILL
     - the buffer reaches 8 outcomes in this record
     - atom packet with n = 8
   * - 5 + i
     - W\ :sub:`i`, i = 0 to 7
     - lane i is a waypoint
     - atom packet of the atoms before it (if any), then its waypoint, trap or sync packet

When a record takes a due sync, its first waypoint (the lowest lane) becomes the sync packet. Only the first
waypoint of a record can be a sync. Padding bytes appear only after a PAD, up to the end of its row.

Events
------

Flush (from ATB or from a disable), enable and sync-request events wait as flags and join the next record in the
last stage of the front end (S3). A flush or enable flag joins a record only while the record queue holds fewer than
5 entries (QUEUE_THRESHOLD) and the trace buffer held fewer than STALL_LEVEL rows in the cycle before, because the
record that it joins makes an entry and a flush adds a padded row that no stall holds back. A sync-request flag joins
the next record in any case.

- Enable is ENABLE changing from 0 to 1 in the core domain's configuration copy. The record that it joins is the
  first traced record. It starts a run, its entry holds ALIGN with trace-on, and a sync becomes due. The end of a
  core reset or a trace restart with ENABLE = 1 in the core copy is an enable. The trace takes the core copy of
  ATBID in the same record (section ATB master).
- Disable is ENABLE changing from 1 to 0 in the core copy. A flush without the ATB mark joins the record, and that
  record and the later ones are not traced. Its entry holds CC (when a run is open), FATOM and PAD.
- While tracing is disabled, records are not traced and make no entries, except a record that a flush joins. Its
  entry holds only PAD, since a disable leaves no atoms in the buffer, and the padding takes the core copy of
  ATBID in that record (section ATB master).
- If ENABLE returns to 0 in the core copy while its enable flag still waits, the two cancel and no entry is made.
  A disable flag that waits is kept when ENABLE returns to 1. The disable joins a record as usual, and the enable
  joins a later record and starts a new trace.

Sync
----

A sync becomes due at every enable, after every reset or trace restart, when ``atb_syncreq`` is seen, and when
SYNC_PERIOD bytes have been packed since the last sync was taken. SYNC_PERIOD is 2^(M+8) bytes, with M from
register SYNC. A due sync is taken at the next waypoint. Several causes merge into one sync, and the byte counter
restarts when the sync is taken. The counter counts bytes as the packer writes them, while a sync is taken in S3, so
in the stream the distance from one sync to the next periodic one is SYNC_PERIOD give or take the bytes then between
the record queue and the packer.


Throughput
==========

The front end takes one record in every core cycle and never stalls. The back end reads the two head entries of the
record queue in each cycle and gives up to SLOTS requests (planned 6) in program order to the packet slots,
across the entry boundary. A PAD request is taken alone. The packer takes up to 32 bytes in a cycle, splits a larger
group at a packet boundary, and writes full 32-byte rows to the trace buffer.

On average the back end keeps up with records that make fewer than SLOTS requests and fewer than 32 bytes each.
A PAD request takes a cycle of its own, and a group split at a packet boundary can leave part of a cycle unused, so
a stream close to either limit can still reach the queue threshold.

The ATB master drains one row in two ``atb_clk`` cycles while ``atb_ready`` is high, which is 16 bytes in 1.25 ns
or 8.83 bytes per core cycle. A trace that is faster on average fills the buffer until ``retire_stall`` is raised.

The sustained workload of the testbench must trace every record that the core presents (the sign-off figure
``records_per_cycle`` is at least 1.0), and ``retire_stall`` must not be high while the trace buffer holds fewer
than STALL_LEVEL rows.


Stall
=====

``retire_stall`` is driven by a flop. It is high when any of these holds:

- ``core_rst_n`` is low (the flop is set asynchronously),
- after a core reset, until the core domain holds its first configuration copy,
- the record queue holds at least QUEUE_THRESHOLD = 5 of its 16 entries after a write,
- the trace buffer holds at least STALL_LEVEL = 1152 of its 1,280 rows after a write.

It falls when all of them are gone. ``retire_stall`` reaches the pin no more than 4 core cycles after the write
that crosses either threshold. The core may present valid lanes in the two cycles after it samples
``retire_stall`` high, and presents only stall cycles from the third cycle on. Outside a core reset, records
presented while ``retire_stall`` is high are still accepted and traced. A trace restart after an ATB reset does not
raise ``retire_stall``.


Trace buffer and row order
==========================

The trace buffer holds 1,280 rows of 32 bytes in 20 SRAMs, arranged as 5 banks of 4 columns. Row r is stored in bank
r mod 5 at index r div 5, and column c holds row bytes 8c to 8c+7. Rows are written whole and read whole, in the
order in which they were written. LEVEL_LO and LEVEL_HI report the number of rows written and not yet read.

A write and a read of different banks proceed in the same cycle. A read is issued only while the row FIFO's free
entries exceed the reads in flight. The row FIFO holds 4 rows, each with its flush mark, and carries them to the
ATB clock.

Each SRAM is clocked only in the cycles in which it is written or read, and it keeps its contents between accesses.
In scan shift every SRAM is clocked on every edge with the chip enable and address that the scan chains hold at
that moment, so the trace buffer's contents are not kept across a scan load.


ATB master
==========

A row leaves as two beats. Beat 0 holds row bytes 0 to 15 and beat 1 holds bytes 16 to 31, with byte n of a beat on
``atb_data[8n+7:8n]``. ``atb_bytes`` is always 15. A beat is transferred at a rising ``atb_clk`` edge with
``atb_valid`` and ``atb_ready`` both high. Once ``atb_valid`` is high it stays high, and ``atb_data`` and
``atb_id`` stay unchanged, until the beat is accepted. The master holds the row that it is sending in its own
register, so a core reset never changes a waiting beat.

Every row that the packer writes carries the ATB ID of its trace, and the ID travels with the row through the
trace buffer and the row FIFO. ``atb_id`` is loaded from it when the master takes the row, so it is the same for
both beats of a row, and a row leaves under the ID that it was written with, however long it waits.

- A trace takes the core copy of ATBID in the record that its enable joins, so a write of ATBID that reaches the
  copy while the enable flag waits is taken. Every row of the trace, its last padded row included, leaves under
  that ID. A write of ATBID while tracing is enabled takes effect at the next enable, since an ATB trace source
  changes its ID only while it is disabled.
- The ID changes only at the first row of a trace, which begins with alignment and trace-on, and at a row of
  padding alone, made for a flush while tracing is disabled. That row takes the core copy of ATBID in the record
  that its flush joins.
- The trace buffer records one change of ID at a time, at the first row written with the new ID. The packer takes
  the ID of a trace, or of padding alone, with its first group. A first group under another ID than the last one
  taken waits at the packer's input until a row under that last ID has been written to the trace buffer and no
  change of ID is unread. While tracing is enabled the record queue then fills and raises ``retire_stall`` through
  its threshold, so no record is lost, and the rows follow once the read side has reached the recorded row. Note
  that QUEUE_STALLED (revision 1.2) is then set, although the cause is the ATB side. The stall can also outlast
  tracing, while ENABLED reads 0, if traces disabled meanwhile keep their entries in the queue.
- A core or ATB reset empties the trace buffer and the packer's list of IDs, and clears the change record.

The master takes no row until its configuration copy is valid, so after every ATB reset it waits for the next copy.

Flush handshake
---------------

A flush request is taken in an ``atb_clk`` cycle in which ``atb_afvalid`` is high, no flush is pending and
``atb_afready`` is low. The ATB side then sets its pending flag (STATUS.FLUSH_PENDING) and passes the request to
the core domain. There a flush that no threshold holds back (section Events) joins the record that the retire port
samples at the second or third ``core_clk`` edge after the ``atb_clk`` edge that took the request, so every record
sampled before that edge is traced ahead of the padded row. Its entry closes the open run and the atom buffer, pads
the current row and marks it. The mark travels with the row through the trace buffer and the row FIFO.
``atb_afready`` is high for one cycle, in the cycle after the second beat of the marked row is accepted, and this
completes the handshake with ``atb_afvalid``. The pending flag clears with it.

If the core domain is reset while a flush is pending, the ATB side answers the flush as soon as the master holds no
row. So ``atb_afready`` always follows a taken request, unless the ATB side itself is reset.

Sync request
------------

Every ``atb_clk`` cycle with ``atb_syncreq`` high requests a sync. A request that finds none crossing reaches the
core domain in the same time as a flush request, so the sync is due (section Sync) from the record sampled at the
second or third ``core_clk`` edge after the ``atb_clk`` edge that took it. Requests made while one is crossing merge
into one that crosses after it.


Register ring
=============

Frames
------

A frame is three bytes on three consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. At least one cycle with
``ring_in_valid`` low separates frames.

====  ======  ==================================================
Byte  Bits    Field
====  ======  ==================================================
0     7       RESP, 1 when the frame has already been served
0     6:0     HOP, the number of nodes to pass before the one that serves the frame
1     7       WRITE, 1 for a write and 0 for a read
1     6:0     register address
2     7:0     data
====  ======  ==================================================

Each node forwards every byte, valid and data, so that a byte on ``ring_in`` in ring cycle n is on ``ring_out`` in
cycle n + 2. A node changes a frame as it passes:

- With RESP = 0 and HOP = 0 the node serves the frame. For a read it replaces byte 2 by the register value, and for a
  write it writes byte 2 to the register. It sends RESP = 1 and HOP = 0.
- With RESP = 0 and HOP > 0 it sends HOP - 1.
- With RESP = 1 it changes nothing.

Bytes beyond the third of a valid run are forwarded unchanged. A run shorter than three bytes reads and writes no
register, but its byte 0 is changed as a frame's. Every instance is the same, and the ring master addresses a node by
its position.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 8 64

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xC7
     - block identifier
   * - 0x01
     - CTRL
     - RW
     - 0x00
     - bit 0 ENABLE, other bits read 0
   * - 0x02
     - ATBID
     - RW
     - 0x10
     - bits 6:0 ATB trace ID, bit 7 reads 0
   * - 0x03
     - SYNC
     - RW
     - 0x04
     - bits 3:0 M (SYNC_PERIOD = 2^(M+8) bytes), bits 7:4 read 0
   * - 0x08
     - STATUS
     - RO
     -
     - bit 0 ENABLED (core copy), bit 1 STALLED (``retire_stall``), bit 2 CORE_CONFIGURED, bit 3
       ATB_CONFIGURED, bit 4 FLUSH_PENDING (ATB side), bit 5 QUEUE_STALLED and bit 6 BUFFER_STALLED (revision 1.2,
       rules in Revision 1.2, section Interface change), bit 7 reads 0
   * - 0x09
     - LEVEL_LO
     - RO
     -
     - trace buffer rows, bits 7:0
   * - 0x0A
     - LEVEL_HI
     - RO
     -
     - trace buffer rows, bits 10:8 in bits 2:0, bits 7:3 read 0
   * - 0x0B
     - STALLS_LO
     - RO
     - 0x00
     - stall cycles, bits 7:0 of the snapshot (revision 1.1)
   * - 0x0C
     - STALLS_HI
     - RO
     - 0x00
     - stall cycles, bits 15:8 held by the last read of STALLS_LO (revision 1.1)

Writes to read-only or unused addresses are ignored, and reads of unused addresses return 0. STATUS, LEVEL_LO and
LEVEL_HI show the last status snapshot that reached the ring domain. Status is returned continuously by a toggle
handshake from each of the core and ATB domains. The core snapshot lags as given under Stall counter. STATUS bits 3
and 4 come from the ATB snapshot and are at most 90 ns old at the edge that serves the read. No ATB snapshot is sent
while the ATB or ring domain is in reset, so during an ATB reset bits 3 and 4 keep their last value, and the first
snapshot after the release arrives within 100 ns, as for the core's. LEVEL_LO and LEVEL_HI are read in two frames and
may come from different snapshots.

Stall counter (revision 1.1)
----------------------------

STALLS is a 16-bit counter in the core domain. At the end of every core cycle in which ``retire_stall`` is high
and the core domain's copy of ENABLE is 1, STALLS is incremented, unless it holds 0xFFFF, where it stays. A core
cycle runs from one rising ``core_clk`` edge to the next, and ``retire_stall`` and the copy are taken as they are
during the cycle, after the edge that starts it.

- STALLS is set to 0 at the edge at which the core copy of ENABLE changes from 0 to 1. The copy is 0 in the cycle
  before that edge, so a stall in that cycle is not counted, and a stall in the cycle after it is.
- While the core copy is 0, STALLS keeps its value, so it can be read after tracing is disabled.
- A core reset sets STALLS to 0. Counts made between the assertion of ``core_rst_n`` and the local reset are
  cleared with it.
- STALLS travels to the ring domain in the core status snapshot, with ENABLED, STALLED, CORE_CONFIGURED and the
  level, so all of them come from one core cycle.

The snapshot lags the core domain. A read or write is served at the ring edge at which the node registers the
frame's outgoing data byte, the second ``ring_clk`` edge after the data byte is on ``ring_in_data``. With the clocks
at their nominal periods, a read of STALLS_LO returns STALLS as it was at a core edge between 90 ns and 30 ns
before the edge that serves it. A write of CTRL served while ``core_rst_n`` is high reaches the core copy of ENABLE
between 10 ns and 70 ns after the edge that serves it, the earliest when the copy that ends a core reset is launched
at the next ring edge and carries it, and the later times when a copy is already in flight. No snapshot is sent
while the core or the ring domain is in reset, so during a core reset STALLS_LO keeps showing the last snapshot from
before the reset.
The first snapshot after a reset, and after a ring reset the copy of the reset values to the core domain, arrive
within 100 ns of the release.

A served read of STALLS_LO returns bits 7:0 of the STALLS snapshot and, in the same ``ring_clk`` cycle, loads bits
15:8 of the same snapshot into the STALLS_HI holding register. A read of STALLS_HI returns the holding register
and changes nothing. A read of STALLS_LO followed by a read of STALLS_HI therefore gives one 16-bit value, whatever
snapshots arrive between the two frames. Only a served read of STALLS_LO loads the holding register. A write to
either address, a read of another address, a frame that passes the node and a run shorter than three bytes leave
it unchanged.


Configuration crossing
======================

The configuration word {ENABLE, ATBID, SYNC} is copied whole to the core domain by a toggle handshake, from a
shadow register that is loaded when the copy is launched. The ATB domain takes a copy by its own handshake that
carries no field, since rows bring their ATB ID with them, and ATBID reaches the rows through the core copy (section
ATB master). The arrival of the ATB copy only marks the domain configured (ATB_CONFIGURED). A write reaches it in the
same window as the core copy (section Stall counter), and after an ATB reset the first copy arrives within 60 ns of
the release, before which the master takes no row. Both copies are sent after every write of CTRL, ATBID or SYNC and
when a ring reset ends, the core copy also when a core reset ends, and the ATB copy when an ATB reset ends. Writes
made while a copy is in flight are sent by the next copy, so the core domain always ends with the last written
values. CORE_CONFIGURED and ATB_CONFIGURED are set once the domain holds a copy
received after its last reset.


Resets
======

Each reset is active low and asserted asynchronously, and it is released in every domain that uses it through a
two-stage synchronizer. A reset of another domain reaches a domain's logic through one further register clocked in
that domain, so every flop there sees its assertion in the same cycle. Each reset must be held low for at least
40 ns with all three clocks running. No port accepts a transfer while the logic behind it is in reset. After its
reset pin rises, a port takes transfers again from the fourth rising ``core_clk`` edge for ``retire_data``, and from
the fifth rising edge of its clock for ``atb_afvalid``, ``atb_syncreq`` and the ring. Before then records may be
lost, ``atb_afvalid`` and ``atb_syncreq`` may be ignored (a held ``atb_afvalid`` is taken later), and a ring run may
be dropped, but only whole. Each reset alone has one outcome, whatever was written or in flight before it.

``core_rst_n`` alone
--------------------

- ``retire_stall`` rises at once. The core sees it and presents only stall cycles from the third cycle on. The
  records that the core presents while the core domain is in reset are lost.
- Every record, packet and row in the core domain is discarded (record queue, slots, packer, trace buffer
  pointers, run and atom state, flush mark, ATB ID change and ID list), and the row FIFO is emptied on both sides.
- The ATB master finishes the row that it holds. A pending flush is answered once the master holds no row.
- After the reset ``retire_stall`` stays high until the core domain holds its configuration copy. Tracing then
  restarts (if enabled) with alignment and trace-on, and a sync at the first waypoint. A flush that reaches the
  core domain before that copy finds tracing disabled, so its row holds an alignment packet and padding only.
- STALLS is 0 after the reset (revision 1.1). If ENABLE is 1, the configuration copy that ends the reset changes
  the core copy of ENABLE from 0 to 1, and ``retire_stall`` falls at the second core edge after that copy is
  loaded. So STALLS counts those two cycles and reads 2, unless a stall threshold is also reached. The STALLS_HI
  holding register keeps its value, so a read pair that the reset interrupts still gives the value from before
  the reset.

``atb_rst_n`` alone
-------------------

- The ATB master drops its row, and the flush pending flag clears. ``atb_valid`` and ``atb_afready`` are low from
  the second ``atb_clk`` edge after ``atb_rst_n`` falls until the reset ends, so a beat or a flush answer can still
  be taken at that edge. ``atb_ready``, ``atb_afvalid`` and ``atb_syncreq`` are ignored during the reset.
- The core domain sees the ATB reset and holds its trace pipeline in a trace restart for as long. The record queue,
  slots, packer and its ID list, trace buffer pointers, run and atom state, base address, flush mark and ATB ID
  change are cleared,
  and records are not traced meanwhile. ``retire_stall`` is not raised for it.
- When the restart ends, tracing resumes (if enabled) at a row boundary with alignment and trace-on, and a sync at
  the next waypoint. No row from before the reset is sent.
- After the reset the ATB master takes no row until its configuration copy arrives.
- STALLS is not changed by an ATB reset and keeps counting (revision 1.1). A trace restart does not raise
  ``retire_stall``, so it adds no counts of its own.

``ring_rst_n`` alone
--------------------

- The ring node drops any frame in flight, ``ring_out_valid`` is low during the reset, and the registers take their
  reset values. The core and ATB domains keep their configuration copies during the reset.
- When the reset ends, the reset values are copied to both domains. If tracing was enabled, it stops with a flush.
  Every row traced before the stop, whether in the trace buffer, the row FIFO or not yet written, leaves under the
  ID of its trace. A trace enabled later takes 0x10 unless ATBID is written first.
- The STALLS snapshot and the STALLS_HI holding register are cleared, and STALLS_LO and STALLS_HI read 0 until
  the first snapshot after the reset arrives and STALLS_LO is read (revision 1.1). STALLS itself, in the core
  domain, is not cleared. If tracing was enabled, the copy of the reset values stops the count, and STALLS keeps
  the value that it had then.

In every case the configuration copies are sent again when the reset ends, and the status returns again.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Trace buffer write and read of the same bank in one cycle
     - The write goes first and the read waits one cycle. Rows rotate through the banks, so a read never waits
       longer.
   * - Read of the newest row against its write
     - The write pointer and the not-empty flag advance at the SRAM write, so the read follows the write.
   * - Flush against records that keep arriving
     - The flush joins one record. Records after it are traced after the padded row.
   * - ATB flush and disable flush waiting together
     - They merge into one flush with one padded row, marked for ATB.
   * - Flush or enable against a full record queue
     - The flag waits while the queue holds 5 or more entries or the buffer held STALL_LEVEL rows or more in the
       cycle before, and joins the first record after that.
   * - ``atb_syncreq`` against the periodic sync
     - They merge into one sync, and the byte counter restarts when it is taken.
   * - ``atb_syncreq`` requests in consecutive cycles
     - They merge while one is crossing.
   * - Flush request while a flush is pending or ``atb_afready`` is high
     - The request is not taken. ``atb_afvalid`` held high after ``atb_afready`` starts a new flush in a later
       cycle.
   * - Ring write against a status read
     - The order is free. Status lags, so a read that follows a write may show the state from before it.
   * - Ring write against a configuration copy in flight
     - The write is sent by the next copy, and the last written values win.
   * - ``core_rst_n`` against a beat waiting for ``atb_ready``
     - The beat stays valid and unchanged, and the master finishes its row. The row FIFO is emptied.
   * - ``core_rst_n`` against a pending flush
     - The flush is answered once the master holds no row. A flush taken while the ATB side still sees the core
       reset, up to four ``atb_clk`` cycles after ``core_rst_n`` rises, is answered the same way, without a
       padded row. This includes the cycle in which the release leaves the ATB side's synchronizer (case V1 of
       the design review).
   * - ``atb_rst_n`` against a row or flush in flight
     - The row and the pending flag are dropped, and the core side restarts the trace at a row boundary.
   * - Any reset against a configuration copy or status snapshot in flight
     - The handshake is cleared on both sides, and a whole copy and snapshot are sent when the reset ends.
   * - Write of ATBID while tracing is enabled
     - The trace keeps its ID, and rows already written keep theirs. The new ID applies from the next enable.
   * - ``ring_rst_n`` or a write of ATBID while rows wait in the trace buffer or the row FIFO
     - Each row leaves under the ID that it was written with.
   * - Enable under another ATB ID against rows of the previous trace still in the record queue, the packer or
       the trace buffer
     - The enable joins as under the same ID (section Events). Rows already under way keep the previous ID.
   * - First group of a trace, or padding alone, under a new ATB ID against an unread change of ID or against rows
       of the last ID not yet written
     - It waits at the packer's input until a row under the last ID has been written and the read side has
       reached the row at which the earlier change begins. While tracing, the record queue's threshold raises
       ``retire_stall``.
   * - Write of ENABLE = 1 while a disable waits to join
     - The disable is kept, so the trace ends with its padded row, and the enable starts a new trace under the
       copy of ATBID in its own record.
   * - ``ring_rst_n`` against a frame in flight
     - The frame is dropped, and no register is written by it.
   * - Read pair of STALLS_LO and STALLS_HI against a new snapshot (revision 1.1)
     - STALLS_HI returns bits 15:8 of the snapshot that the STALLS_LO read saw. A snapshot that arrives between the
       two frames, or in the cycle of the STALLS_LO read, changes neither byte of the pair. The next STALLS_LO read
       shows it.
   * - STALLS_HI read without a STALLS_LO read before it (revision 1.1)
     - It returns the holding register, loaded by the last STALLS_LO read, or 0x00 after a ring reset.
   * - A stall cycle with STALLS at 0xFFFF (revision 1.1)
     - STALLS stays at 0xFFFF. It does not wrap. Only ENABLE changing from 0 to 1 in the core copy, or a core reset,
       clears it. The end of an ATB reset's trace restart does not.
   * - ENABLE rising in the core copy in a cycle of a stall (revision 1.1)
     - STALLS is set to 0 at the edge at which the copy becomes 1. The stall in the cycle before that edge is not
       counted, because the copy was still 0, and a stall in the cycle after it is counted as 1.
   * - ENABLE falling in the core copy during a stall (revision 1.1)
     - The last cycle with the copy at 1 is counted, and the count then holds its value.
   * - ``core_rst_n`` between the two frames of a read pair (revision 1.1)
     - The holding register keeps its byte, so STALLS_HI returns the high byte of the value that STALLS_LO
       returned. STALLS restarts from 0 in the core domain.
   * - ``ring_rst_n`` between the two frames of a read pair (revision 1.1)
     - The holding register is cleared, and a STALLS_HI read after the reset returns 0x00.
   * - ``atb_rst_n`` while STALLS counts (revision 1.1)
     - STALLS keeps counting. The restart does not raise ``retire_stall``.
   * - Write to STALLS_LO or STALLS_HI (revision 1.1)
     - It is ignored, and it does not load the holding register.
