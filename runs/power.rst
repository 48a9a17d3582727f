Power
=====

Power is sign-off's power check on the routed block at TT, on the bench's workload run (``+test=workload
+seed=1``, 0 to 17,662 ns, 25,597 core cycles) with all three clocks at their functional periods. Sign-off adds the
specification's 3 mW to every SRAM, so 60 mW of each ``power_mw`` below is that allowance and not a measurement.
The tables by unit and clock come from ``make power-breakdown``, which sums sign-off's own ``instances.tsv``. A
register belongs to the clock that reaches it, a tree cell to the clock at its root, and a logic cell to the clock
of whatever it drives (187 logic cells, 6.5 uW, drive two clocks or none and go to their unit's main clock).

Release 1.1 (runs ESO1, PA1 and PA2)
------------------------------------

ESO1 is release 1.1's whole sign-off run. PA1 is the breakdown of its power check, and PA2 is sign-off's power
check alone on the same layout in the tracing-off window (``signoff/trc_idle.toml``, 100 to 572 ns of the workload
run, from the end of the core reset at 87.9 ns to the ring write of ENABLE at 572.7 ns, with both ENABLE registers
at 0 throughout). PA2 ran from a copy of release 1.1's configuration with the window added.

=====================================  ==========  ============
Group (mW)                             Workload    Tracing off
=====================================  ==========  ============
``power_mw``                           184.04      156.75
Clock network                          13.47       8.75
Registers (sequential)                 14.16       6.54
Logic (combinational)                  15.74       0.93
Macros, Liberty                        80.67       80.54
Macros, 3 mW allowance                 60.00       60.00
Leakage (in the groups above)          2.75        2.78
=====================================  ==========  ============

=======================================  ======  ========  ======
Unit (workload, mW)                       Cells  Total     Share
=======================================  ======  ========  ======
SRAM macros (Liberty)                        20    80.670   65.0%
Clock tree buffers                        2,309    12.512   10.1%
Repair buffers                           12,382    10.295    8.3%
Record queue                             28,890     8.618    6.9%
Packer                                   20,159     6.242    5.0%
Capture                                   2,517     2.831    2.3%
Trace buffer control                      2,663     1.127    0.9%
Hold buffers                              8,770     0.747    0.6%
Everything else                           3,914     0.996    0.8%
=======================================  ======  ========  ======

==========  =============  =========  ======  ======  =======
Clock (mW)  Clock network  Registers  Logic   SRAMs   Total
==========  =============  =========  ======  ======  =======
core_clk    13.188         13.915     15.528  80.670  123.301
atb_clk     0.246          0.237      0.190   0       0.673
ring_clk    0.037          0.010      0.016   0       0.064
==========  =============  =========  ======  ======  =======

Each macro shows 3.902 mW of internal power, 78.04 mW for the twenty, against 20 x 2 x 1.345 pJ x 1.45 GHz =
78.0 mW from the view's energy per clock edge. The simulated period is 0.690 ns, which gives 77.97 mW for the clock
pins, and the other 0.07 mW is the pins' own 0.013 pJ per transition (in the tracing-off window the macros show
77.965 mW). The macros also leak 2.578 mW, 94% of the block's leakage.

SRAM accesses (run PA3)
-----------------------

``make sram-activity`` counts every macro's accesses beside the bench. In the workload run each macro is written in
785 cycles and read in 785 (774 to 775 of each in the measured window of 24,000 cycles), so it is enabled in 1,570
of the 25,597 cycles, 6.13%. Sign-off's own netlist activity gives the same: ``ce_in`` duty x 25,597 = 1,570.0 and
``we_in`` duty x 25,597 = 785.0. The trace in this run is 3,925 rows over 25,597 cycles (a row writes the four
macros of one bank, and the five banks take turns), 4.91 bytes per cycle, under the 8.83 bytes per cycle that the
ATB side can drain, so the plan's estimate from the drain rate is an upper bound. Release 2.0 gave 785 rows and
0.98 bytes per cycle here, one macro's writes taken for the buffer's, and run PA4 of release 2.1 corrects it. Gated to those cycles, the macros' clock power would be 2 x 1.345 pJ x 31,400 / 17,662 ns = 4.78 mW, a
saving of 73.19 mW on the workload. With tracing off no macro is accessed, so all 77.97 mW would go.

Further candidates
------------------

=====================================================================  ==============================
Candidate                                                              At most (mW, TT)
=====================================================================  ==============================
SRAM clock gates                                                       73.19 workload, 77.97 idle
core_clk to the trace path stopped while ENABLE is 0                   15.94, tracing off only
core_clk tree (tree buffers 11.71, SRAM buffers 0.53, gates 0.94)      part of 13.19
Repair buffers on busy data nets                                       part of 10.30
540 ungated core_clk registers whose D changes in at most 10% of       1.08, before the gates' cost
cycles (record queue 0.47, trace buffer 0.23, capture 0.14)
SLVT and LVT cells to RVT, leakage                                     0.154, before any slack limit
=====================================================================  ==============================

Release 2.0 takes the first. The second only pays with tracing off, and it would gate the front end, whose
registers must run to close the open run at enable. The others are small or would rebuild the tree that releases
1.0 and 1.1 closed. The trace buffer's read address registers (32 flops) take 0.053 mW, so gating them was not
worth a change.

Release 2.0 (runs R16, SO10 and IDLE2)
--------------------------------------

R16 is the flow on the RTL with the SRAM clock gates. SO10 is the whole sign-off run on it, and IDLE2 sign-off's
power check alone in the tracing-off window (``make power-idle``). The target of at most 120 mW, set in the plan
before SO10, is met with 108.74 mW.

=====================================  ==========  ==========  ============  ============
Group (mW)                             1.1 work.   2.0 work.   1.1 idle      2.0 idle
=====================================  ==========  ==========  ============  ============
``power_mw``                           184.04      108.74      156.75        77.68
Clock network                          13.47       11.69       8.75          7.87
Registers (sequential)                 14.16       14.11       6.54          6.48
Logic (combinational)                  15.74       15.45       0.93          0.76
Macros, Liberty                        80.67       7.49        80.54         2.58
Macros, 3 mW allowance                 60.00       60.00       60.00         60.00
Leakage (in the groups above)          2.75        2.74        2.78          2.77
=====================================  ==========  ==========  ============  ============

=====================  ======  ===========  ===========
Unit (workload, mW)     Cells  Release 1.1  Release 2.0
=====================  ======  ===========  ===========
SRAM macros (Liberty)      20       80.670        7.488
Clock tree buffers      2,032       12.512       10.620
Repair buffers         12,523       10.295       10.187
Record queue           28,733        8.618        8.579
Packer                 19,657        6.242        6.205
Capture                 2,516        2.831        2.820
Trace buffer control    2,633        1.127        1.185
Hold buffers            7,869        0.747        0.564
SRAM clock gates           20            0        0.016
Everything else         3,953        0.996        1.071
=====================  ======  ===========  ===========

==========  =============  =========  ======  ======  =======
Clock (mW)  Clock network  Registers  Logic   SRAMs   Total
==========  =============  =========  ======  ======  =======
core_clk    11.400         13.865     15.237  7.488   47.990
atb_clk     0.250          0.236      0.198   0       0.685
ring_clk    0.034          0.010      0.016   0       0.060
==========  =============  =========  ======  ======  =======

The cell counts are release 2.0's. The macros' internal power fell from 78.04 mW to 4.85 mW, against 4.78 mW
estimated from the access counts, and the new gates take 0.016 mW. The clock network fell by 1.8 mW as well: the
tree was built again, with 2,032 buffers against 2,309, and the SRAM buffers now switch only with their gates.
The registers, the logic and the repair buffers are within 0.3 mW of release 1.1, as the unchanged function
predicts. With tracing off the macros take only their leakage, and 15.7 mW of the remaining 17.7 mW is core_clk's
tree, the record queue and the capture flops, which run whether or not the block traces.

The static IR drop fell with the power, from 0.95% and 0.81% (ESO1) to 0.51% on VDD and 0.53% on VSS (SO10), still
with 3 mW on every SRAM. SO10 ended SIGNOFF FAIL on one check: crossings found the 16 STALLS flops of the status
word unlisted, because folding revision 1.1 into the mainline had left that line of release 1.1's configuration
out. The configuration was mended (d084c94), and sign-off's crossings check alone then passed (SO10b). Every other
check of SO10 passed, 28 in all, with the power goal met.

Global routing of R16 ends 13 tracks over its adjusted capacity, on twelve gcell edges, most of them at the
corners of the SRAM row's middle gap, where the back end's buses cross the gap's walls above and beside the
macros (``make picture``, map below). Detailed routing closed with no violation. No attempt to remove them was
made on this placement, and the figure stands in the pending list.

.. image:: congestion_r16.png
   :width: 100%
   :alt: Global route of R16, gcell edges over capacity ringed

Release runs (REL5 and REL6)
----------------------------

The release commit is d97685f, which holds SO10's record and the mended crossing list. A fresh clone of it, with an
empty build folder and not pulled forward, ran ``make signoff THREADS=8`` (REL5). The flow rebuilt R16 (the routed
DEF and the skew report equal byte for byte), every project check passed, and sign-off ended::

    PASS  crossings    15 of 15 items passed
    PASS  power        5 of 5 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS trc: 30 passed; not applicable: frozen, antenna, levels, faults

with power 108.74 mW, setup +21.4 ps and hold +5.5 ps. In the same clone, ``signoff run signoff/trc.toml
--release`` followed (REL6). It ended SIGNOFF PASS with the same 30 checks and the record equal (17 of 17), and its report marks the run as a release run with nothing left out. It took about 45 minutes. On another clean clone of d97685f, ``.ci/run`` with an empty home folder
passed 16 of 16 steps in 1,529 s of steps.

Checks seen failing
-------------------

- ``make sram-activity`` on two copies of the RTL built by hand: the gate's enable tied to 1 gave "SRAM CLOCK FAIL
  column 0 bank 1: 13396 clock edges without an access" and failed all 12 runs, and one chip enable stuck at 1
  (column 2, bank 1) gave "SRAM CLOCK FAIL bank 1: the columns disagree on writes and reads" and failed all 12.
- ``scripts/sram_gate_check.py`` on release 1.1's routed DEF: "clock pin is not driven through buffers by a clock
  gate" for all 20 SRAMs; on R16's DEF with one gate's enable moved to ``scan_en``: "gate ... enable comes from
  scan_en, the chip enable from ...".
- ``make bench-random-start`` on release 1.1's RTL: 24 of 36 runs failed, the first at the record queue's assertion
  at 1 ns.
- ``scripts/power_breakdown.py`` on a short line, on an instance missing from ``instances.tsv`` and on a name that
  matches no unit: each stopped with a message and exit 1.

Not done: the tracing-off power was measured only in the one window of the workload run (472 ns), and the SRAM
figures rest on the macro's typical-only Liberty view, so they are estimates. No netlist simulation counts the
SRAM clock edges; the netlists are held to the gates by the structural check instead.
