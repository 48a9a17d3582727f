Closing the routed block
========================

These runs follow the first routed block (R1, `routing.rst <routing.rst>`_). Each is a build
with ``make final gds`` at eight threads from the commit named in the run table, and each
sign-off run is ``signoff run signoff/trc.toml`` with its own ``--out`` folder.

Wires missing from the router's timing
--------------------------------------

Sign-off's slack check on R1 (SO1) and the flow disagreed by 80 ps of setup. Timing the R1
database in a fresh router session gave setup +76.6 ps at SS whatever extraction was asked
for, and the router then printed that timing sees no wires until the SPEF is written and read
back. Every routed figure up to R1 had been timed on cells alone (the ECO stage's 1,106 hold
misses came from that). With the SPEF read back, the same database gave:

.. list-table::
   :header-rows: 1

   * - R1 database
     - Setup SS WNS
     - Hold FF WNS (func)
     - Hold SS WNS (shift)
   * - router, no wires
     - +76.6 ps
     - -23.4 ps
     - not timed
   * - router, own SPEF
     - -10.2 ps
     - +0.2 ps
     - -71.3 ps
   * - sign-off, SO1 and again in run SO2-slack
     - -4.4 ps
     - met
     - -74.6 ps

So the flow now sets the kit's via resistances in the database (the technology LEF gives the
cuts none), writes and reads a SPEF at every routed stage, and reads the shift constraints as a
second mode with its own scenes from routing on. Its setup figure reads about 6 ps worse than
sign-off's, which the ECO's 10 ps setup margin covers.

Skew with wires
---------------

With wires, R1's core_clk skew at SS was 72.8 ps, not 56.6 ps. The late sinks were the gated
branches of the packer in the crowded middle of the block, where global routing overflowed
most (2,861 tracks over the adjusted capacity, all on the horizontal M2, M4 and M6). The
horizontal layers were 53 to 67% used against 10 to 21% on M5 and M7, and the detailed router
had closed with no violation, so M4 and M6 now keep 10% and 5% in hand instead of 20%, and M2
25% instead of 30%. The ECO stage evens out the routed trees before repairing timing.

Run R3
------

R3 is the first clean build with these changes and with the SRAM checks derated by 10%
(fe4dc61). Its figures, from the flow's own reports:

::

  FINAL setup ss WNS     19.8 ps  TNS        0.0 ps
  FINAL hold  ff WNS      5.3 ps  TNS        0.0 ps
  FINAL shift hold ff WNS      5.3 ps  TNS        0.0 ps
  FINAL 78160 cells without fill and taps
  SKEW ss core_clk sinks 18453, insertion 248.1 to 304.0 ps, mean 268.5, skew 55.9 ps
  SKEW ss SRAM clock pins lead the register mean by -7.0 to 8.3 ps

Skew is 44.3 ps at TT and FF. The first global route left 39 gcell edges one track over the adjusted
capacity, each with free tracks. After the repairs of the routing stage the incremental global
route still left 248 tracks over the adjusted capacity. Detailed routing and the ECO ended with
no violation, and the rules report stayed clean.

Sign-off run SO3 on R6 (38 minutes, 14.9 GB) ends SIGNOFF OPEN: 26 checks pass, gatesim among
them (20 of 20), and ir, clocks and electrical fail as listed in ``signoff/pending``. Slack passes
all 42 items. Electrical now names one port only:

::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]
  fail port_skew/func/SS/core_clk: 0.035431 ns (at most 0.034483), u_capture.g_lane[6].class_q[1]$_DFF_P_/CLK
  SIGNOFF OPEN trc (not signed off): 26 passed; open: ir, clocks, electrical

Run R7 buffers that port as well and moves the last flop's inner loads back to the flop's own
net, so that the buffer beside the west-edge pin drives the port alone. It adds 7 buffers in all,
with no router violation and the same slack and skew as R6 (78,167 cells).

Sign-off run SO4 on R7 (35 minutes, 14.7 GB, with ``--record``) passes 25 checks. ir and clocks
stay open with the same figures as SO3. Every item of the electrical check passed, and the check
failed only because its pending row, removed in f793a53 while the run had already read the list,
had nothing left under it:

::

  FAIL  electrical   13 of 14 items passed, 944 s
        fail pending/*: nothing fails under the pending row trc:electrical: remove the row
  SIGNOFF FAIL trc (not signed off): 25 passed; failed: electrical; open: ir, clocks

Run SO4b, the electrical check alone on the same layout with the row removed, passes 13 of 13
items. So with the committed pending list the whole run would end SIGNOFF OPEN on ir and clocks.

Sign-off run SO2 on R3
----------------------

SO2 is the first whole sign-off run (31 minutes, 14.7 GB). It ends SIGNOFF FAIL with 23 checks
passing, among them equiv, rtl, crossings, structure, coverage, mutants, placement, routing,
drc, lvs, grid, corners, sdc, constrained and exceptions. Setup and hold pass in both modes at
every corner (setup +25.6 ps at SS, hold +3.4 ps at FF), so only the stale pending row failed
the slack check. The misses:

::

  FAIL  gatesim      12 of 20 items passed
        fail synth/test=flush,seed=4: fails from ones: BENCH FAIL flush at 0.180 ns: atb_afready without a pending flush
  FAIL  clocks       21 of 22 items passed
        fail port_skew/func/SS/core_clk: 0.035431 ns (at most 0.034483), u_capture.g_lane[6].class_q[1]$_DFF_P_/CLK
  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 7 ports meet logic with no buffer or pad between: atb_afvalid, atb_ready, atb_syncreq, core_rst_n, ring_out_valid and 2 more
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.9627 % (at most 1), 27.7 mV at sram_clock_buffer_14 (375.678, 41.85)
        fail drop/VSS: 3.0761 % (at most 1), 21.5 mV at sram_clock_buffer_14 (375.678, 41.58)

- gatesim: the bench judged ``atb_afready`` at the first ATB edge, before the first reset, and
  from an all-ones start it was high. The bench now judges nothing before the first reset
  (1240aa6). This is a bench fault, not a design fault. With it, sign-off's gatesim and bench
  checks alone on the same layout (run SO2b, ``--only gatesim,bench``) pass 20 of 20 and 15 of 15
  items.
- clocks: one capture register of lane 6 is clocked 35.4 ps after the mean of the port
  registers, against 34.5 ps allowed.
- electrical: the flow put no buffer at the ports. Placement now buffers every port whose net
  meets logic (run R4).
- ir: the drop is 6 to 8 mV next to the north sources, rising to 20 to 28 mV at mid-height and
  16 to 24 mV in the SRAM row. The M9 straps (1.6 um at 21.6 um pitch, 0.4 ohm a square in
  sign-off) and the stack of single-track M6 and M7 straps down to the rails each take a share,
  at 183 mW in all, of which the SRAMs take 141 mW. The grid needs wider and denser straps.
  This is open.

Runs R4 and R5
--------------

R4 adds a buffer beside every port that meets logic. A first try buffered the scan outputs too,
whose nets also feed the last flop's functional loads, and pulled those loads to the west edge
(setup -143.9 ps after placement). With outputs that share their net with inner loads left
alone, 150 ports were buffered. The tree builder then gave 76.9 ps of skew on estimated wires
and 89.3 ps on the routed block at SS, with the capture registers of lane 3 clocked up to 54 ps
after the mean, and the SRAM lead reached 35.6 ps. The ECO's tree repair made one round
(98.5 to 82.9 ps by its own count) and undid it, because it cost 20 ps of hold.

R5 added the router's tree repair after the tree was built, judged by skew, and let the ECO's
repair keep rounds that cost hold. On estimated wires the skew fell from 66.0 to 58.5 ps, but
the routed block still had 65.8 ps at SS and an SRAM lead of -26.5 to +20.4 ps, and the ECO
kept no round. The builder itself warned that its limit of 40 ps was taken up by the 42 ps that
it keeps back for routing, and that a clock gate is reached 171 ps before the last register.

Both changes were taken back, and the R3 flow was built again (run R3b) to bring back the R3
database for the hand-off. The skew of this tree is therefore fragile: a small change of the
placement moved it from 56 to 89 ps. The next step is a tree built to a limit that leaves the
builder room (about 50 ps), with the gated branches balanced against the free ones, before the
port buffers go in again.

Run R6: port buffers on the routed block
----------------------------------------

Since buffers added in placement moved the trees, R6 adds them in the ECO stage instead, on the
routed R3 database: every port whose net meets logic other than a buffer, an inverter or a
register's data pin gets a buffer beside its pin, with the standing cells locked and only the
touched nets rerouted. Six ports were buffered, and ``scan_out[0]``, whose net also feeds the
last flop's functional loads, was left alone. The trees are those of R3, so skew and SRAM lead
are unchanged.

::

  ECO 6 port buffers, detailed route violations: 0
  FINAL setup ss WNS     19.8 ps  TNS        0.0 ps
  FINAL hold  ff WNS      5.3 ps  TNS        0.0 ps
  FINAL 78166 cells without fill and taps
  SKEW ss core_clk sinks 18453, insertion 248.1 to 304.0 ps, mean 268.5, skew 55.9 ps

Surviving mutants
-----------------

Sign-off's mutant check passes its bars (27 of 30 over all modules, 17 of 20 in control logic,
runs SO2 and SO3), and the same six mutants survive in both. Each was built by hand and its
ports compared edge by edge with the unmutated design over the ten bench runs and seeds 11 to
40 of the five reset and flush runs. No bench check was added, for the reasons below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no check at the ports catches it
   * - Clock of the gate of record queue entry 6 inverted
     - The entry is written half a cycle early with the same data. That shows only if the entry is read in
       its write cycle or overwritten while it waits, and the queue stalls at 5 of 16 entries. Equivalent.
   * - ``u_packer.head_valid`` stuck at 1
     - It is read only while the plan does not advance, which from reset on implies that it is 1.
       Equivalent.
   * - Slot 1 ``count_groups[2]`` stuck at 0
     - Shows only in a run of more than 2^21 records with one count, 1.45 ms of core time, which the bench
       cannot reach in its few seconds. The unit test of the slot, ``tests/unit/trc_slot_tb.sv``, now
       catches it. It drives cycle counts at and around every LEB128 group boundary up to 2^40 records
       into all six slots and compares each packet with the reference encoder. ``make unit-test`` runs
       it, also in CI. We built the mutant by hand in a copy of the slot that forces the bit to 0 when
       ``INDEX`` is 1, and ``make unit-test UNIT_SLOT=build/mutant/trc_slot.sv`` failed with 158 of 12426
       packets wrong. Its first failing line was ``UNIT FAIL slot 1, cycle count K=4 N=2097153: length 1,
       bytes 14 80 80 80 01, pad 00, expected length 5, bytes 14 80 80 80 01, pad 00``. The same change
       in slot 0 fails too (178 of 12426), and the unmutated slot passes. Sign-off's mutant check still
       counts only benches with ``trc_top`` at their top, so it still lists this mutant as a survivor.
   * - ``group_held`` and one request's ``waypoint_q`` not reset
     - Every reset gives at least two cycles of the local reset. The first clears what feeds these
       registers, the second loads them with 0. Equivalent.
   * - ``stage2_q`` of the ring reset's core synchronizer never reset
     - The core side sees a ring reset one cycle later. A configuration write racing the reset then lands
       from 20.6 ns on instead of 21.3 ns. The specification leaves that latency open, so both outcomes
       are legal.

While these were worked through, the bench's judgement of a flush taken just after a core reset
was corrected (1d16530), and case V1 was found: a flush taken in the one ``atb_clk`` cycle in
which the release of ``core_rst_n`` leaves the ATB side's synchronizer is never answered (12 of
61 request times in a 0.1 ns scan across the release). It was fixed after these runs, with the
directed bench run ``flush_release`` (ffc3c94, design review case V1), and the layout was built
again from the new netlist (`grid.rst <grid.rst>`_).
