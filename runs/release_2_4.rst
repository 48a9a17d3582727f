=============================
Release 2.4: runs and records
=============================

Release 2.4 mends a fault of release 2.3. An enable under a new ATB ID waited until the record queue, the packer
and the trace buffer's row register were empty, and a group held at the packer's input for an unread change of ID
kept them busy. With ``atb_ready`` low the enable then waited for as long as the ATB side took to read past the
change, while the core ran on with ``retire_stall`` low and nothing was traced. The mend changes the RTL of a laid
out block, and its flops (the packer's ID list, window and row IDs) lie in the packer's band, so the block was laid
out again (runs R27 to R29, the whole flow at 8 threads each).

The mend
--------

- An enable joins at once under any ID and lists the core copy of ATBID in the packer. The first group of the trace
  (its alignment with trace-on) takes the next listed ID at the packer's input, and the window and row registers
  carry it to the trace buffer. Rows of earlier traces in the pipeline keep their own ID.
- A first group under another ID than the last one taken waits at the packer's input until a row under the last ID
  has been written and no change of ID is unread, since the buffer records one change at a time. While tracing,
  the record queue then fills and raises ``retire_stall`` through its threshold.
- The independent review of the first version (design review, Release 2.4, L1 to L6) found two more faults, both
  mended in the second version: a row of padding alone carried the last trace's ID, which the ring master may have
  given to another source (it now takes the copy of ATBID of its flush's record), and a disable that waited was
  cancelled when ENABLE returned to 1, so a trace ran on under its old ID after ATBID had been rewritten (a waiting
  disable is now kept).

Tests
-----

The issued testbench now checks release 2.3's ID rule, and its ``ring`` run passes. The bench parts of this release
run inside the ``ring_reset`` run, each after a reset of all three domains, and each also alone: ``enable_wait`` and
``enable_wait_disabled`` in ``tb/revision_1_3.patch``, and ``disable_kept``, ``padding_copy`` and ``back_to_back`` in
``tb/revision_1_4.patch``.

===========================================  ======================================  ==================
Part                                         Release 2.3's RTL, or the first version  Release 2.4's RTL
===========================================  ======================================  ==================
``enable_wait`` (flush row under 0x23 held)  6,234 records untraced, stall low       passes, seeds 1-8
``enable_wait_disabled`` (0x23 trace held)   6,233 records untraced, stall low       passes, seeds 1-8
``disable_kept`` (first version, 933653b)    the 0x21 trace never ended              passes, seeds 1-8
``padding_copy`` (first version, 933653b)    padding under 0x21, expected 0x30       passes, seeds 1-8
``back_to_back``                             passes; fails on a packer that ignores  passes, seeds 1-8
                                             an unread change
===========================================  ======================================  ==================

Lines from the failing runs::

    trace under 0x24 starts at record 72468, 6234 records after its window, with retire_stall low in 6234 of those cycles
    5570 of 9625 records with a valid lane after record 66233 are not in the trace under 0x24
    STATUS 0x1d 2030 ns after the enable under 0x24, ENABLED set and STALLED clear with records 66234 on untraced
    trace under 0x21 under a new ID never ended, so the disable was cancelled
    0 rows under 0x30 for the flush after the trace, expected 1

On release 2.4's RTL the trace under 0x24 starts 34 to 35 ns after the write is served, and STATUS reads 0x3F or
0x2F while its first group waits (stalled on the queue). Every new check was also seen to fail on a changed copy of
the RTL or the stimulus, outside the repository. The revision 1.3 parts' ID monitor now counts a row of padding
alone toward the next step of its plan when the IDs match, since that row now takes the copy of ATBID.

Layout runs
-----------

===  =======  ================================================  ============  ============  ========  ===================
Run  Commit   Change                                            Setup SS      Hold FF       Overflow  Outcome
===  =======  ================================================  ============  ============  ========  ===================
R27  4c0f5c5  first version of the mend                         +10.7         +8.1          not kept  superseded
R28  6fb2503  second version (padding copy, disable kept)       +11.9         +8.0          8, 8      density 65.3%
R29  440b36c  two sites of padding on the cells of lanes 3, 4   +11.7         +8.0          9, 25     release layout
===  =======  ================================================  ============  ============  ========  ===================

Setup and hold are the flow's own figures at the final stage, and overflow is the tracks over the adjusted capacity
in the repair stage's global route and in the routing stage's (R27's logs were overwritten before they were read).
Detailed routing ended with no violation in every run.

- R28: the density check found two 8.64 um bins over the plan's 60% limit, 65.3% and 63.7%, at the inner corners of
  lanes 3 and 4 by the centre, where 99 of the record queue's lane entry flops and their read multiplexers sat in
  one bin. A placement in a scratch folder that wrote the layout after each step showed global placement itself
  leaving those bins at 67%, before any repair, because the central issue logic pulls the two lanes' cells into
  their inner corners while the lane regions average 40%.
- Two placements of R28's netlist in scratch folders tried the cause: a global placement stop overflow of 0.02 in
  place of 0.05 left the worst bin at 65.5%, and a second site of padding on each side of the 5,126 cells of lanes
  3 and 4 took it to 58.9% with setup still met at placement. R29 is the second. Every bin of R29's placement is
  within 60%, so the ``placement_density`` row of ``signoff/pending`` is removed (release 2.3's R26 had 61.2%).

Global routing of R29 overflows by 9 tracks on 8 gcell edges in the repair stage (two at the middle gap's west
corner by column 1's bank 4, the rest single tracks above the SRAM row and at the lane band's inner edge by the
centre, `congestion_r29.png <congestion_r29.png>`_) and by 25 tracks on 25 edges in the routing stage's own global
route. Detailed routing ends with no violation. No attempt was made to remove the overflow on this netlist, and it
stays in ``signoff/pending`` with these figures.

R29, the release layout
-----------------------

===================================  ==================  ==================
Figure                               R26 (release 2.3)   R29 (release 2.4)
===================================  ==================  ==================
Synthesized cells                    59,240              59,113
Cells without fill and taps          83,647              83,251
Spare cells                          908                 908
Setup at SS (flow, ps)               +10.7               +11.7
Hold at FF (flow, ps)                +8.0                +8.0
core_clk skew SS / TT / FF (ps)      48.7 / 38.4 / 35.4  48.2 / 38.3 / 36.0
SRAM lead at SS (ps)                 -13.4 to +15.3      -5.6 to +16.6
Worst 8.64 um placement bin          61.2%               58.9%
Overflow, repair / routing (tracks)  17 / 2              9 / 25
Router violations                    0                   0
SLVT share of the routed block       9.4%                8.4%
Scan chains (flops)                  1,186 and 1,187     1,193 and 1,194
===================================  ==================  ==================

The abstract is release 2.3's byte for byte (outline, pins and reserved tracks), and ``make views-compare`` passes
against release 2.0's.

Sign-off of R29 (run SO20)
--------------------------

SO20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the working folder on R29 with the views of 3a4c368,
58 minutes in all. Every project check passed, the density check among them with no bin listed. Its bench was the
one of 2ee1997, before the revision 1.4 parts were added. It wrote the record in ``runs/signoff.csv``. An earlier
start on R28 was stopped once R28's density had been traced to global placement, after its rebuilt check had
failed on views that were not yet committed.

::

    PASS  bench        17 of 17 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 401 s
    PASS  gatesim      24 of 24 items passed, 1039 s
    PASS  slack        42 of 42 items passed, 1278 s
    PASS  power        5 of 5 items passed, 1366 s
    PASS  ir           2 of 2 items passed, 1929 s
    SIGNOFF PASS trc: 29 passed; not applicable: frozen, antenna, levels, faults, record

- Setup +20.5 ps at SS, from a record queue request register to the packer's group register. Hold +7.3 ps at FF in
  both modes, on a scan path between two lane entries of the record queue. Port skew 22.0 ps at the core_clk port
  registers (limit 34.5 ps).
- IR drop 0.52% on VDD and 0.52% on VSS. Power 109.5 mW at TT on the workload (goal 110 mW).
- Coverage: lines 100% (1,124 of 1,124), branches 99.7% (339 of 340, the one left is ``rtl/trc_packer.sv:102``).
- Mutants: 90% of all (27 of 30) and 75% of control (15 of 20). The eight survivors are the same kinds as release
  2.3's: a clock gate's clock inverted at one record queue entry, the packer's ``head_valid`` stuck at 1, bit 2 of
  slot 1's LEB128 group count stuck at 0, the ATB copy's valid flag kept through an ATB
  reset, a stage of the ATB acknowledge synchronizer stuck at 0, and three registers that miss their reset
  (``u_packer.group_held``, ``u_queue`` request valid, the second stage of the ring reset synchronizer in the core
  domain). None is in this release's changed lines. They have no new test in this release, which is a weakness of
  the bench.

FN1 ran sign-off's lock, design, bench, coverage and mutant checks alone on 2ee1997 (RTL of release 2.4, bench
without the release 2.4 parts) while R29 was built, with the same figures and survivors.

Power beside the workload
-------------------------

``make power-idle`` and ``make power-peak`` on R29 (runs PI4 and PK5), sign-off's power check alone at TT.

========================================================  =========  =========
Run                                                       R26        R29
========================================================  =========  =========
Workload (sign-off run)                                   109.21 mW  109.5 mW
Tracing off (``signoff/trc_idle.toml``)                   77.95 mW   77.98 mW
Busiest bench run, waypoints (``signoff/trc_peak.toml``)  109.74 mW  109.7 mW
========================================================  =========  =========

Release run (REL10) and CI (CI8, CI9)
-------------------------------------

REL10 is ``make signoff THREADS=8`` in a fresh clone of 86eeefd with an empty build folder, not pulled forward
(94 minutes, with CI8 beside it). The flow rebuilt R29: the routed DEF and the skew report equal the working
folder's byte for byte. Every project check passed, the density check with no bin listed. The bench now carried
the revision 1.4 parts, and sign-off's figures equal SO20's.

::

    PASS  bench        17 of 17 items passed, 956 s
    PASS  coverage     3 of 3 items passed, 1148 s
    PASS  gatesim      24 of 24 items passed, 1590 s
    PASS  mutants      2 of 2 items passed, 1820 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS trc: 30 passed; not applicable: frozen, antenna, levels, faults

CI8 ran ``.ci/run`` in another clean clone of 86eeefd with an empty home folder, beside REL10 and the power runs
(62 minutes): 19 of 20 steps passed. The slot unit test failed on every alignment with trace-on, because it compared
whole packets and did not expect the new ID start bit. 5bd64bf makes it expect the bit for an alignment with
trace-on and for padding alone, and draw padding alone in its requests. It then passes, and fails on a slot that
leaves the bit off padding alone. The equivalence checker proved R29's routed netlist equal to the RTL in 17 s.
CI9 ran ``.ci/run`` the same way on ac21b86, which has the mended test: 20 of 20 steps passed in 60 minutes, of which
sign-off's function step (bench, coverage and mutants) took 18 and the random-start and SRAM activity runs 10 each.

Not run for release 2.4: a release run with ``--release``.
