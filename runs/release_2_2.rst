Release 2.2
===========

Release 2.2 adds revision 1.2's two STATUS bits (QUEUE_STALLED and BUFFER_STALLED) to release 2.1's routed block as a
metal-only change, built from the spare cells where they stand (doc: Revision 1.2, Metal-only change). The stage
(``make eco2``, ``flow/eco2.tcl`` at 8 threads, about two minutes) reads R21's final database, takes the spares,
rewires them and routes the touched nets again. Runs EM1 to EM7 are that stage as it grew, EM7 is the release layout,
SO13 to SO18 are sign-off runs of the ECO's configuration (``signoff/trc_eco2.toml``) in the working folder, REL8 is
the release run from a clean clone, and EQ2 to EQ9 are attempts with the equivalence checker.

Stage runs
----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 7 6 9 9 9 16

   * - Run
     - Change
     - Spares
     - Nets
     - Setup SS
     - Hold FF
     - Shift FF
     - Result
   * - EM1
     - flags in groups 20 and 21 in the middle, the STALLS clear carried there by one BUFx2
     - 22
     - 64
     - -250.5
     - +7.9
     - +6.9
     - the clear's 439 ps slew
   * - EM2
     - three repeaters on the clear (groups 15, 17, 19)
     - 24
     - 68
     - -223.3
     - +7.9
     - +7.7
     - the clear late
   * - EM3
     - flags at the west beside the clear, the queue's condition carried west, chain hand-overs
     - 23
     - 76
     - +14.3
     - -3.3
     - -3.3
     - chain 4 to 5 link
   * - EM4
     - group 34's delay cell on that link
     - 24
     - 78
     - +14.2
     - +7.2
     - +7.2
     - J1 (review)
   * - EM5
     - scan_out hand-over stops at functional loads
     - 24
     - 79
     - +18.5
     - +7.2
     - +7.2
     - J6 (sign-off)
   * - EM6
     - every new flop stores its bit true
     - 25
     - 80
     - +18.5
     - +7.2
     - +6.9
     - SO16: hold +4.2 in shift
   * - EM7
     - group 15's delay cell on the snapshot's queue bit
     - 26
     - 81
     - +18.5
     - +7.2
     - +7.2
     - release

"Nets" are the nets whose pins the edits change, all routed again. Every run ended with 0 detailed-route violations
and with no cell added, moved, resized or removed (the stage fails otherwise). Slacks are the stage's own extraction.

The clear of STALLS (``u_cfg._169_``) arrives 744 ps after the clock edge at SS (357 ps of clock latency and 387 ps
of logic from ``u_cfg.core_rst_q``). With the flags in the middle of the block, 200 um away, one BUFx2 gave it a
439 ps slew (EM1), and three repeaters still took 335 ps (EM2):

.. code-block:: text

   u_cfg._331_/Y (AO32x2_ASAP7_75t_R)          744.3
   spare_15_buf0/Y (BUFx2_ASAP7_75t_R)         830.2
   spare_17_buf0/Y (BUFx2_ASAP7_75t_R)         938.2
   spare_19_buf0/Y (BUFx2_ASAP7_75t_R)        1079.6
   spare_21_aoi0/Y (AOI22x1_ASAP7_75t_R)      1189.9
   slack (VIOLATED)                           -223.3

From EM3 the flags sit in groups 16 and 1, 35 to 40 um from the clear, and the record queue's condition, which is
ready at 514 ps beside the free-entry flops, goes west instead through the same three repeaters. Setup then came back
to R21's +18.5 ps once J1 was mended.

The flags at the west moved two flops into the west stripes of chains 1 and 2, and the status bits joined chain 0,
which left chains 0 to 2 four, one and one flops over. EM1 and EM2 moved three single flops out of chain 0 into
chains 1 to 3, at up to 97 um of new scan wire each. From EM3 the chains hand their last flops to the next chain's
head instead, since each tail sits beside the next head: three flops from chain 0 to 1, 1 to 2 and 2 to 3, two from
3 to 4 and one from 4 to 5. The new link from chain 4's old tail into chain 5's old head missed hold by 3.3 ps at FF
(EM3), because the head's hold buffer stays on the scan_in path, and group 34's delay cell mended it (+41.5 ps).

The review (design review, Release 2.2) found in EM4 that the hand-over of chain 4 had moved ``load_slew12130``, the
first buffer of the scan_out path, which also drove lane 2's class bit 1 into the capture logic (J1). EM5 stops the
move at the first net of the path that has a functional load. Sign-off's equiv and rtl checks on EM5 then failed one
register (SO14), because two new flops stored their bit inverted (J6):

.. code-block:: text

   FAIL  equiv   5 of 6 items passed, 267 s
           fail registers: 1 of 18924 registers' next states differ from the synthesised netlist: u_ring.out_data_q[6]
           note: 3 registers of the final netlist have no partner: scan_lockup_15_1, spare_0_flop1, spare_15_flop1

In EM6 every new flop stores its bit true, at the cost of one more spare (group 0's second inverter, NOR and OAI
take the buffer bit). Both checks then passed (SO15). SO16, the whole sign-off run of EM6, passed every check but
the bench's count of runs (below), and its worst hold was the shift mode's capture path from the status word's queue
bit into the snapshot, +4.2 ps at FF against release 2.1's +6.8 ps. EM7 puts group 15's delay cell on that path,
which then meets hold by 24.1 ps in the stage's timing, and changes nothing else.

EM7
---

.. code-block:: text

   ECO2 26 spares taken, 81 nets touched by the edits
   ECO2 81 nets routed again, detailed route violations: 0
   ECO2 cells added, moved, resized or removed: 0
   SKEW ss core_clk sinks 18489, insertion 322.2 to 371.0 ps, mean 347.0, skew 48.8 ps
   SKEW ss SRAM clock pins lead the register mean by -11.4 to 7.5 ps
   SKEW ss ring_clk sinks 123, insertion 359.2 to 379.1 ps, mean 366.2, skew 19.8 ps
   PASS clock trunks: 1025 nets, 0.000 um of wire below M5 outside via stacks to pins
   PASS reserved tracks (324 on M6, 1485 on M7): 0 block shapes in them
   GDS LAYERS PASS 12 of 44 layers differ, all allowed: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7
   LAYERS PASS supply grid: SPECIALNETS equal, 590873 lines
   SCAN chain  0: 1181 flops, inverting, 65 bits compared, 0 wrong
   SCAN chain  6: 1180 flops, not inverting, 66 bits compared, 0 wrong
   SCAN PASS

- The core_clk skew is R21's at every corner (48.8, 34.1 and 35.9 ps), with 18,489 sinks against 18,485, and the SRAM
  lead is unchanged. The six new flops sit 3.9 to 14.8 um from their leaf drivers.
- The GDS comparison (``make eco2-layers``) finds M1, V7, M8, V8, M9 and every base layer equal to R21's, and twelve
  masks changed: V1, M2 to M7 and V2 to V6. Every new or removed V1 via's M1 enclosure lies inside its cell's pin. The
  comparison failed on a copy of R21's GDS with one inverter moved by a site, naming 16 layers, M1 and 14 base layers
  among them (``make eco2-layer-cases``).
- The scan shift simulation passes through all 16 chains of the ECO's netlist: chains 0 to 5 hold 1,181 flops and
  invert, the others 1,180 and do not. Reset X, threshold mix (9.8% SLVT), IR feed points, density (no bin fuller
  than before), floorplan, spare and SRAM gate checks pass (``make eco2-checks``).
- The views check passes on the ECO's timing models, and the abstract equals release 2.1's byte for byte.

Equivalence
-----------

Sign-off's equiv and rtl checks pass on EM6 (SO15). The equivalence checker, which proves R21's routed netlist against
release 2.1's RTL in 17 s, did not conclude on any ECO netlist against the patched RTL:

===== ============================================================= =========================================
Run   Attempt                                                       Result
===== ============================================================= =========================================
EQ2   EM4, the patched synthesis's stages as hints                  INCONCLUSIVE after 792 s, 318 registers
                                                                    without partner
EQ3   EM5, the same                                                 INCONCLUSIVE after 12 min
EQ4   EM5, release 2.1's stages                                     INCONCLUSIVE, 318
EQ5   EM5, the six new flops named as the RTL's registers           INCONCLUSIVE, 306
EQ6   EM5, the four true-polarity ones named                        INCONCLUSIVE, 310
EQ7   EM5, both sets of stages; then with the resets named          INCONCLUSIVE, 318; budget used up
EQ8   EM6, patched stages, both sets, mode settled                  INCONCLUSIVE in each, 318 in the first two
EQ9   checks of the method: the patched synthesis's own netlist;    EQUIVALENT; INCONCLUSIVE, 318; INCONCLUSIVE,
      R21's netlist against the patched golden; R21 with only the   318
      ECO's functional edits
===== ============================================================= =========================================

The same 318 registers (bits of ``u_queue.issue_central`` and ``u_packer.window`` among them) stay without partner
whichever hints are given, and R21's own netlist against the patched golden, a real difference, ends the same way.
The checker needs hints from the synthesis that made the candidate, and the ECO's netlist descends from release 2.1's
synthesis while the golden is the patched RTL. The miss stands in ``signoff/pending`` (``eco2_equivalence_checker``),
and ``make eco2-equiv`` passes it only while it is listed, with a budget of ten minutes. The review compared EM4's
whole netlist with R21's by random simulation at every register, clock-gate and SRAM input, which found J1. The same
comparison on EM5 differed only at the new flops and at scan inputs.

Testbench and mutants
---------------------

The bench and model of revision 1.2 (``eco/eco2_bench.patch``) check every STATUS read in bits 7:5 and add two
directed parts: ``stall_causes`` (queue-only, buffer-only and both stalls, the clear at enable, the flags held while
disabled, a STATUS read inside a STALLS pair, a core reset with a ring reset inside it) and ``buffer_stall`` (the buffer
filled to 1,151 rows and a disable whose flush reaches STALL_LEVEL with ENABLE clear, then ATB, ring and core resets).
First written as two runs of their own, they made fourteen, and SO16's design check failed (``bench/runs: 14 runs (at
most 12)``), so both now run inside the ``stalls`` run, each after a reset of all three domains. The twelve runs pass
on the patched RTL in Verilator (18.1 s together) and in the simulator of ``tools/sim.mk``, and the workload still
traces one record per cycle.

Of 27 mutants of the new lines, 26 are killed by the ``stalls`` run (``make eco2-mutants``, about 25 minutes).
``queue_set_without_enable`` survives: it differs only when the record queue first reaches 5 entries after the core
copy of ENABLE falls, which the ports cannot place, and it stands in ``signoff/pending``. The bench's author also found
that Verilator 5.046 reads ``pop_front()`` of a queue's last element inside a ``?:`` as 0, so the locked bench of
release 2.1 replaces the last record of every queued batch by an idle one in Verilator (its ``directed`` run among
them). The revision 1.2 bench takes the element in a statement of its own. The locked bench is not ours to change,
and this is noted for its owner.

Sign-off
--------

SO13 was the first sign-off run of the ECO's configuration, with the frozen check and goals alone, on EM4. It counted
85 nets rerouted (the estimate was 95, the bound 190) and no cell added, removed, moved or resized, and failed twice:

.. code-block:: text

   fail layer/M1: 67 changes: _2819_ (VIA12 new at 9.639 69.471), _2820_ (VIA12 new at 9.099 72.243), ...
   fail listed: 18 frozen.except names that match no change: spare_0_inv0, spare_15_aoi0, ...

The check counts the M1 enclosure of each new or removed V1 via as an M1 change, although it lies inside the cell's
M1 pin, so ``layers`` names V7, M8, V8 and M9, and M1 is held by the GDS comparison. The taken gates change no checked
item, so only the six flops, which are the clock trees' new sinks, stay under ``except``.

SO16 was the whole sign-off run of EM6, with ``--record``. Every check passed but one:

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 392 s
   PASS  rtl          6 of 6 items passed, 548 s
   PASS  slack        42 of 42 items passed, 1025 s
   PASS  power        5 of 5 items passed, 1390 s
   PASS  ir           2 of 2 items passed, 1910 s
   PASS  goals        8 of 8 items passed, 0 s
   FAIL  design       13 of 14 items passed, 182 s
           fail bench/runs: 14 runs (at most 12)
   SIGNOFF FAIL trc_eco2 (not signed off): 29 passed; failed: design; not applicable: antenna, levels, faults, record

With the directed parts folded into the ``stalls`` run, SO17 ran the function group again with ``--record`` (design,
bench, coverage, mutants and gate simulation, all passing) and renewed the bench's figures in ``runs/signoff.csv``.

=====================================  ===================  ===================
Figure                                 Release 2.1 (REL7)   EM6 (SO16)
=====================================  ===================  ===================
Power at TT, workload                  109.11 mW            109.11 mW
Setup at SS                            +27.0 ps             +27.0 ps
Hold at FF (worst mode)                +6.8 ps              +4.2 ps (shift)
core_clk skew                          48.6 ps              48.6 ps
Static IR drop                         0.52%                0.52%
Port skew                              26.1 ps              26.1 ps
Cells added, removed, moved, resized                        0, 0, 0, 0
Nets rerouted (bound 190)                                   86
=====================================  ===================  ===================

SO18 checked EM7 before the release run, with the frozen, slack, electrical and clock checks alone: all passed, and
the worst hold at FF in either mode is +6.8 ps again, as in release 2.1.

Release run and CI
------------------

REL8 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a fresh clone of commit 22465e0, not pulled forward,
with an empty build folder. The flow rebuilt R21 (the final DEF and the skew report are the same byte for byte as
the working folder's), and the mainline's sign-off, run with the release bars, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trc: 30 passed; not applicable: frozen, antenna, levels, faults

``make eco2-signoff`` then rebuilt EM7 on it (its DEF is the working folder's byte for byte) with its views, checks,
layer comparison and bench, and ran the ECO's sign-off with the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 370 s
   PASS  frozen       12 of 12 items passed, 411 s
   PASS  rtl          6 of 6 items passed, 412 s
   PASS  slack        42 of 42 items passed, 688 s
   PASS  power        5 of 5 items passed, 1166 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trc_eco2: 31 passed; not applicable: antenna, levels, faults

The whole ``make signoff`` took 1 h 54 min. The ECO's figures: 109.11 mW on the workload, setup +27.0 ps at SS, hold
+6.8 ps at FF, core_clk skew 48.6 ps, port skew 26.1 ps, static IR drop 0.52%, 87 nets rerouted against the bound of
190, and no cell added, removed, moved or resized. The equivalence checker on the ECO's netlist ended INCONCLUSIVE as
before and passed as listed in ``signoff/pending`` (``EQUIV PENDING exit 2``).

CI5 ran ``.ci/run`` in another clean clone of 22465e0 with an empty home folder and ``THREADS=4``, beside REL8: 22
of 22 steps passed in 2,292 s of steps, the four ECO steps (stage, checks, layers, bench) taking 424 s of them.
