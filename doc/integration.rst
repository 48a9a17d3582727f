=================================
Celadonite-TRC integration notes
=================================

.. contents::
   :local:
   :depth: 1

Celadonite-TRC is the instruction trace encoder of one core. It takes the core's retire bus, writes a
cycle-accurate trace into its own 40 KB buffer and sends the trace out over an ATB master. It is configured over
the cluster's register ring. The cluster places one instance in the strip between each core and its L2 slice, 96 in
all, and every instance is the same hardened block (level ``trc``, cell ``trc_top``) with no strap. These notes give
what the cluster owner needs to drop the block in. The port behaviour is specified in the interface specification.

These notes describe release 2.4 (layout R29, sign-off run SO20). Its abstract is the file of releases 1.0 to 2.3
byte for byte, so the pin, abstract and reserved-track figures of run R15 below hold for it. Figures that were not
measured again on R29 name the run that gave them. What changed for the cluster is listed in sections Release 2.4
to Release 1.1.


Placement
=========

The block is a rectangle of 475.20 x 103.68 um (55 x 12 tiles of 8.64 um) with its origin at the lower left corner
(0,0). Its long axis runs east to west, the core abuts its north edge and the L2 slice its south edge. Copies are
placed in orientation R0 only, on the 8.64 um tile. Copies that sit side by side in a row must keep a gap of whole
tiles between them, at least one tile (8.64 um), so that the reserved-track pattern goes on across the gap. A
mirrored copy (MY) puts its reserved M7 tracks half a pitch (0.032 um) off the pattern and its ring outputs against
the neighbour's, which the abutment check showed.

The ring joins across the gap. ``ring_out_valid`` and ``ring_out_data[i]`` of one copy sit at the same heights as
``ring_in_valid`` and ``ring_in_data[i]`` of its east neighbour, so each pair is joined by a straight M4 wire.
``ring_clk`` and ``ring_rst_n`` are not passed on and need the cluster's own wiring. They and the scan ports sit on
the west edge, which would face the M1 to M5 obstruction of the west neighbour if the copies abutted. The cluster
reaches them from the north through the gap.

The edge access check (``make edge-access-check``) shows that one tile is enough and that abutted copies fail. It
places two copies of the abstract ``ACCESS_GAP`` apart, routes the nine ring pairs across the gap, and routes the
other 35 west-edge pins of the east copy (``ring_clk``, ``ring_rst_n``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``) to M5 pins on the north die edge above the gap. The reserved M6 and M7 tracks are kept free over
the whole die. The check passes only if every net joins its pins and the router reports no violation. On R15's
abstract we got:

==================  ====================  ===========  ===================  ==========  ======
Gap                 M5 tracks in the gap  Nets joined  Ring pairs straight  Violations  Result
==================  ====================  ===========  ===================  ==========  ======
0 (abutted)         0, too few for 35     not routed   not routed           none read   FAIL
8.64 um (1 tile)    179                   44 of 44     9 of 9               0           PASS
17.28 um (2 tiles)  359                   44 of 44     9 of 9               0           PASS
==================  ====================  ===========  ===================  ==========  ======

With no gap, global routing finds no track across the west neighbour's edge to the 35 pins, and the routing
session ends with an error. A run that let global routing overflow went on to detailed routing and left 184
violations after 243 s, shorts and end-of-line keep-outs against the obstructions among them. At one tile the
routing session takes under a second and the whole check under two seconds. The views check repeats the one-tile
case on every rebuilt abstract, and it passed on R29's (run SO20).

The check routed the gap with nothing else in it. The cluster therefore keeps the one-tile gap free of cells, and
of M1 to M5 shapes other than the wires to these pins, unless it repeats the check with its own content. At the
east and west ends of a row the same holds for the tile next to the block's west edge, and the east edge needs
room only for the ring's output wires.

Pins (run R15, from the routed DEF, centre of each pin, every pin 0.024 um wide and 0.084 um deep). The views check
finds every pin shape of the abstract in R29's routed DEF and GDS (run SO20).

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - North
     - ``retire_data`` lane i (bits 64i to 64i+63), lanes 0 to 3
     - M5
     - x = 0.444 to 235.164, lane 0 from 0.444 to 58.428, lane 3 from 177.180 to 235.164
   * - North
     - ``core_rst_n``, ``core_clk``, ``retire_stall``
     - M5
     - x = 236.604, 237.612, 238.620
   * - North
     - ``retire_data`` lanes 4 to 7
     - M5
     - x = 240.060 to 474.732, lane 4 from 240.060 to 298.044, lane 7 from 416.748 to 474.732
   * - South
     - ``atb_data[63:0]``, ``atb_bytes``, ``atb_valid``
     - M5
     - x = 185.292 to 235.212
   * - South
     - ``atb_ready``, ``atb_afvalid``, ``atb_rst_n``, ``atb_clk``, ``atb_syncreq``, ``atb_afready``
     - M5
     - x = 235.932 to 239.244 (``atb_clk`` at 237.948)
   * - South
     - ``atb_id``, ``atb_data[127:64]``
     - M5
     - x = 239.964 to 289.884
   * - West
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - M4
     - y = 44.700 to 89.004
   * - West
     - ``ring_rst_n``, ``ring_clk``, ``ring_in_valid``, ``ring_in_data[7:0]``
     - M4
     - y = 92.124, 93.036, then 93.948 to 101.244
   * - East
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - M4
     - y = 93.948 to 101.244, the heights of the ring inputs

The abstract obstructs M1 to M5, M8 and M9 over the whole outline and 0.023 um past the north and south edges, so
neighbours keep every shape on these layers outside the outline. On M6 and M7 only the reserved tracks are open.


Reserved tracks
===============

Every fifth track of M6 and M7 is reserved for the cluster's core-to-L2 routing, and the block puts no shape on
them, supply straps included. That is 324 tracks on M6 and 1,485 on M7 (R15), and ``make views`` checks the
abstract's openings against R29's routed DEF. The pattern continues across copies only in R0 on the 8.64 um tile.
In the abstract the M6 and M7 obstructions carry a design rule width of 0.032 um, because without it the kit's
spacing table asks 0.072 um to the merged obstruction, which no opening gives.

Three checks can be run on the cluster from a checkout of this repository:

- ``make abutment-check`` places two copies of the abstract east to west on the tile, abutted, and routes a straight
  net along every reserved track over them. ``ABUT_LEF`` names the abstract, ``ABUT_ORIENT`` turns the second copy
  and ``ABUT_SHIFT`` moves it east (um). With ``ABUT_SHIFT=8.64``, the one-tile gap of the placement rule, all 324 M6
  and 2,997 M7 reserved-track wires over the copies and the gap route straight with no router violation (R15).
  Note that its ring count only counts the nine ring nets and does not look at their shapes, which the edge access
  check does.
- ``make edge-access-check`` places two copies ``ACCESS_GAP`` apart (um, 8.64 by default) and routes the ring and
  the west-edge pins of the east copy through the gap, as described under Placement. ``ACCESS_LEF`` names the
  abstract.
- ``make cluster-rules DEF=routed.def`` runs the manufacturability rules report (``scripts/rules_report.py``, with
  the rules that ``flow/rules.tcl`` makes from the kit) on any routed DEF, or on a database (``DEF=routed.odb``),
  which is written out as DEF first.

They need Python 3, the place-and-route tool named in the tools notes (Tools, section Versions) and the ASAP7 kit of
the flow installation under ``FLOW_HOME`` (``/opt/orfs/flow`` unless set). The two placement checks read the
committed abstract ``views/trc_top.lef`` unless ``ABUT_LEF`` or ``ACCESS_LEF`` names another, so they run on a fresh
clone with no build. All three write under ``build/cluster`` and exit with a non-zero status on any failure. A pass
ends in ``6 passed, 0 failed`` for the abutment check, ``ACCESS PASS gap 8.64 um`` for the edge access check and
``4 passed, 0 failed`` for the rules report. On R15 they took 3 s, 2 s and about 75 s (a 218 MB DEF). Each routing
or rules session is stopped after ``CLUSTER_TIMEOUT_S`` (900 s), which a DEF of the whole cluster may need raised.
``make views-check`` runs the abutment check with the copies abutted and one tile apart, and the edge access check,
on the rebuilt abstract.


Power
=====

The supply pins are the M9 straps, 79 for each of VDD and VSS on R15, 2.0 um wide, in VSS and VDD pairs every
6.0 um. The first VSS strap is centred at x = 2.1 um and the last VDD strap at 473.1 um, so the pattern is centred
on the block. Later layouts keep the grid, and the IR feed point check passed on R29 (run SO20). Because the copy
pitch is not a whole number of 6.0 um pitches, the pattern moves from one copy to the next by the copy pitch modulo
6.0 um, 3.84 um with the one-tile gap (483.84 um pitch), and the cluster's grid must land on each copy's own straps.
The straps run the whole height and are fed only at their north and south ends, where the cluster's grid must reach
every strap of every copy. M8 and M9 inside the block carry power only.

=======================================================  ======  ===============
IR share per rail                                        Budget  At 0.7 V (TT)
=======================================================  ======  ===============
Cluster, from its sources to the block's edges           1%      7 mV
Block, from both ends of every M9 strap to its cells     1%      7 mV
=======================================================  ======  ===============

Power per copy at TT, all three clocks at their functional periods:

==========================================================  =========  ============
Case                                                        Power      Run (on R29)
==========================================================  =========  ============
Sustained workload (``+test=workload +seed=1``)             109.5 mW   SO20
Tracing off (ENABLE at 0)                                   77.98 mW   PI4
Busiest bench run (``+test=waypoints +seed=2``)             109.7 mW   PK5
==========================================================  =========  ============

The busiest run writes the most trace per cycle, so its figure is the one for the cluster's power budget at full
trace traffic. Every figure includes sign-off's allowance of 3 mW for each of the 20 SRAMs (60 mW). The static IR
drop was 0.52% on VDD and 0.52% on VSS in SO20, fed from both ends of every M9 strap. That figure is an upper bound
on the specification's case, because sign-off counts each SRAM at its Liberty power plus 3 mW where the
specification takes 3 mW per active SRAM.


Estimates
=========

The SRAM macro (``fakeram_256x64``) has only a typical timing and power view, which is used at every corner with a
10% derate. Every figure that rests on it is therefore an estimate:

- the setup and hold slack of paths into and out of the 20 SRAMs at SS and FF, and the hold cells in the SRAM pin
  channels that were sized to them;
- the SRAM clock pins' arrivals in the skew and insertion delay figures, whose load comes from the same view;
- the power per copy and the static IR drop, which count each SRAM at its Liberty power plus 3 mW.

Figures that do not involve the SRAM, such as the port budgets, the register-to-register paths and the scan shift
timing, come from the kit's SS, TT and FF cell views.


Clock insertion delay
=====================

The cluster balances each clock against the block's insertion delay, from the clock pin to the register and SRAM
clock pins (skew script over every sink, extracted wires, run R29). The core_clk skew is 48.2 ps at SS, 38.3 ps at
TT and 36.0 ps at FF. The timing models carry their own clock tree delay for every clock and corner (section
Timing models).

=========  ==========  ============  =============  ============
Corner     Clock       Min (ps)      Mean (ps)      Max (ps)
=========  ==========  ============  =============  ============
SS         core_clk    347.1         366.3          395.3
SS         atb_clk     256.2         261.9          266.4
SS         ring_clk    396.0         400.8          414.9
TT         core_clk    254.3         270.6          292.6
TT         atb_clk     188.4         194.1          198.0
TT         ring_clk    295.8         299.6          311.0
FF         core_clk    200.3         216.5          236.3
FF         atb_clk     150.5         155.7          159.6
FF         ring_clk    238.4         241.8          251.6
=========  ==========  ============  =============  ============


Timing at the ports
===================

Port budgets are external delays counted from the mean arrival of the clock at the block's registers, not from
the clock pin. The cluster times its side against the block's mean insertion delay, which the Liberty views carry
(see Clock insertion delay). Setup uncertainty is 3% of the period and hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 48

   * - Ports
     - Clock
     - Outside budget
     - Meaning for the cluster
   * - ``retire_data``
     - core_clk
     - 276 ps in
     - The core's data must arrive within 276 ps of the clock edge at the block's registers. The block keeps
       689.7 - 276 - 20.7 = 393 ps.
   * - ``retire_stall``
     - core_clk
     - 345 ps out
     - The block drives the pin within 689.7 - 345 - 20.7 = 324 ps of the edge, and the core has 345 ps.
   * - ``atb_*`` inputs and outputs
     - atb_clk
     - 563 ps each way
     - The block keeps 1250 - 563 - 37.5 = 649.5 ps on each side.
   * - ``ring_*`` inputs and outputs
     - ring_clk
     - 5 ns each way
     - The block keeps 10 - 5 - 0.3 = 4.7 ns on each side.
   * - ``scan_*`` (shift mode only)
     - all three
     - 4 ns each way
     - The block keeps 10 - 4 - 0.3 = 5.7 ns on each side.

Every input is timed with a ``BUFx4_ASAP7_75t_L`` driver. Outputs are timed with 5 fF, except ``ring_out_*`` and
``scan_out`` with 10 fF because they leave the strip. The three functional clocks are asynchronous to each other,
and the block needs no timing relation between them. In scan shift the tester drives all three clock pins at
10 ns in phase.


Resets
======

``core_rst_n``, ``atb_rst_n`` and ``ring_rst_n`` are active low, asynchronous and independent. Each must be held
low for at least 40 ns with all three clocks running, and they may be asserted and released in any order. The block
synchronizes each of them itself, and a reset of another domain enters each domain's logic through a register of
that domain's clock. Each reset alone has one outcome, whatever traffic was in flight.

- ``retire_stall`` is high while ``core_rst_n`` is low and until the block has its configuration after the reset.
  The core may treat the stall as it does any other.
- During ``atb_rst_n`` the ATB master drives ``atb_valid`` and ``atb_afready`` low and drops a waiting beat, so the
  same reset should also reset the ATB port of the L2 slice.
- During ``ring_rst_n`` the block drives ``ring_out_valid`` low, so a frame in flight through this instance is lost.
  The ring master should repeat frames after a ring reset.


Scan
====

The block has 16 scan chains (run R29). Chains 0 and 1 hold 1,194 flops and do not invert, and chains 2 to 15
hold 1,193 flops and invert. A chain that crosses clock domains passes a lockup latch there, two in all (chains 0
and 15). Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 100 MHz with all three clock pins
driven in phase and ``scan_en`` at 1. The 106 spare flops are on no chain.

From release 2.1 the shift mode times ``scan_en``, with the scan port budget (4 ns after the mean clock arrival at
the registers at most, and at it at least), so the cluster's scan enable tree may take up to 4 ns. The capture paths
are timed at 10 ns with the three clocks pulsed together, so the tester may pulse them together or one at a time.
The shift constraints assume that the tester holds the functional inputs steady through shift, sets them at least
a tester cycle before each capture pulse and holds them past it, and strobes the functional outputs before the
pulse, and they bound those ports by one tester cycle.


Register ring addressing
========================

The block is a node of the cluster's daisy-chained register ring (8 data bits plus valid, on ``ring_clk``). Nodes
are addressed by position, so all 96 instances are identical and need no strap or ID pin.

- A frame carries a hop count (HOP). A node that sees HOP = 0 and RESP = 0 serves the frame and marks it served.
  Any other node passes it on with HOP - 1, and served frames pass unchanged.
- To reach the node at position p after the ring master (counting from 0), the master sends HOP = p.
- Every node delays every byte by 2 ``ring_clk`` cycles. With the 96 trace nodes alone, a frame returns to the
  master 192 cycles (1.92 us) after it left.
- Register ID (address 0x00) reads 0xC7, which lets the master check which positions hold a trace encoder.
- Every copy comes out of reset with ATBID (address 0x02) at 0x10, so the ring master must write a distinct ATB
  ID into each position before it sets CTRL.ENABLE. A ring reset sets ATBID back to 0x10.
- A trace takes ATBID when it is enabled, so a write of ATBID while tracing is enabled applies from the next
  enable. The ring master therefore changes a position's ID with tracing disabled, as ATB trace sources require.

The frame format and the register map are in the interface specification.


Hand-off views
==============

``make views`` builds the views below into ``build/views`` from the routed block (run R29 for release 2.4). Each
timing model comes from a session with one mode and one corner loaded. The abstract, the five timing models and
the spare list are also committed in ``views/``, each headed by the make target and script that wrote it.
``make views-commit`` copies rebuilt ones there, and sign-off's rebuilt check fails while a committed view differs
from the rebuilt one.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - View
     - Content
     - State
   * - GDS
     - Merged layout of the routed block (``trc_top.gds``)
     - built (R29)
   * - LEF abstract
     - Outline, pins, obstructions, with the 324 reserved M6 and 1,485 reserved M7 tracks cut open and checked
       against the routed DEF (``trc_top.lef``)
     - built (R29) and committed, the same file as R15's
   * - Liberty, functional mode
     - Timing models at SS, TT and FF (``trc_top_func_ss.lib``, ``trc_top_func_tt.lib``,
       ``trc_top_func_ff.lib``)
     - built and committed (R29)
   * - Liberty, scan shift
     - Timing models at SS and FF with the shift constraints (``trc_top_shift_ss.lib``,
       ``trc_top_shift_ff.lib``)
     - built and committed (R29)
   * - Spare list
     - Every spare cell with its group, place and orientation, and each group's nearest free core_clk and
       ring_clk leaf and nearest chain flop (``trc_top_spares.csv``)
     - built and committed (R29)
   * - Netlist
     - Routed gate-level Verilog (``trc_top.v``)
     - built (R29)
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner from the kit's single RC set
     - built (R29)
   * - SDC
     - Both modes' constraints as written by the timer, without ``set_driving_cell`` (``trc_top.sdc`` and
       ``trc_top_shift.sdc``)
     - built (R29)
   * - Rule scripts
     - ``flow/rules.tcl``, which makes the manufacturability rules (padding, reserved tracks, clock layers) from
       the kit, and ``scripts/rules_report.py``, which reports them on a routed DEF (``make cluster-rules``)
     - in the repository

Timing models
-------------

Every model is one cell ``trc_top`` with all 714 signal pins and the supply pins ``VDD`` and ``VSS``. The
models are written without input drivers, so that the cluster counts its own. R29's models contain:

- the three clock pins ``core_clk``, ``atb_clk`` and ``ring_clk``, each with its minimum period, minimum
  pulse width and clock tree delay (the shift models time the same three pins at 10 ns);
- in the functional mode, a setup arc on 455 inputs and a hold arc on 436;
- in shift, a setup arc on 456 inputs and a hold arc on 17, the 16 ``scan_in`` inputs and ``scan_en``, where the
  functional inputs have no hold relation;
- a clock-to-output arc on 163 outputs;
- the capacitance of every pin.

The 88 reserved ``retire_data`` bits have no arc, nor has ``atb_bytes``, which is tied to 15, nor ``scan_en`` in
the functional mode, which holds it at 0. Every arc is on the rising edge. The clock tree delay that R29's models
give at zero input slew is:

=========  ================  ================  ================
Corner     core_clk (ps)     atb_clk (ps)      ring_clk (ps)
=========  ================  ================  ================
SS         298.3 to 358.6    210.5 to 231.6    339.7 to 370.2
TT         220.8 to 267.3    158.1 to 175.1    257.1 to 280.9
FF         176.0 to 217.4    128.6 to 143.4    210.1 to 229.8
=========  ================  ================  ================

These are the model's own figures, not the spread over every sink. At SS the routed tree of R29 reaches the
core_clk registers and SRAM clock pins from 347.1 to 395.3 ps.

Views check
-----------

``make views-check`` (part of ``make signoff``) times each model as the only cell of a small top, with the
same SDC and no input drivers, and compares every port's setup and hold slack with that of the routed block,
flat with its SPEF, at the same mode and corner. A difference over 1% of the port's clock period fails. A port
that is bounded by ``set_max_delay`` alone is held to 1% of the fastest clock of the mode. The same target
checks that the abstract, the routed netlist, the routed DEF and the GDS have the same pins, that every pin
shape of the abstract is a pin shape of the DEF and of the GDS on the same layer, and that the outline and
origin agree.

Two differences between a model and the flat block are taken out before the comparison:

- Port budgets count from a register of the block near the mean clock arrival, which the top cannot name. The
  model's slack is therefore moved by that register's arrival (207.6 to 374.2 ps at SS on R29). The cluster must
  add the block's own insertion delay to its budgets in the same way.
- Bounds that ignore clock latency (the resets and scan ports in the functional mode, the functional ports in
  shift) see no latency in the block, while the model's arc counts the insertion delay to the register. The
  model's slack is moved by that register's arrival, up to 388.7 ps at SS on R29. At the top, such a bound
  read against the models is that much too optimistic.

The figures per model on R29 (``make views-check`` in run SO20):

=============  ==========  ===================  =========================  ======================
Mode, corner   Checks      Worst difference     Port                       Share of the period
=============  ==========  ===================  =========================  ======================
func SS        1,207       -0.55 ps             ``scan_out[14]`` setup     0.08% of core_clk
func TT        1,207       -0.70 ps             ``scan_out[14]`` setup     0.10% of core_clk
func FF        1,207       -0.40 ps             ``scan_out[0]`` setup      0.06% of core_clk
shift SS       662         -1.39 ps             ``ring_out_valid`` setup   0.01% of 10 ns
shift FF       662         -0.66 ps             ``ring_out_valid`` setup   0.01% of 10 ns
=============  ==========  ===================  =========================  ======================

The abstract passed all nine pin and outline checks, with 872 pin shapes on the same boxes in the LEF, the DEF
and the GDS (R29).

Notes for the cluster:

- The timing models leave out exceptions given with ``-through`` or ``-to``. Two such exceptions bound the
  ``scan_out`` ports. The same SDC at the top applies them again, and the check then finds the ``scan_out``
  slacks within 0.7 ps of the block's (R15).
- Timed without drivers, the worst hold is +22.0, +6.7 and +7.8 ps at SS, TT and FF in the functional mode,
  and +21.3 ps at SS and +8.0 ps at FF in shift (run R29). Port hold depends on the cluster's own drivers, which
  the models' hold arcs let it time. With the specification's ``BUFx4`` drivers, sign-off meets hold in both
  modes (SO20: +7.3 ps at FF in both modes).
- The abstract's obstruction reaches 0.023 um past the die at the north and south edges.


Release 2.4
===========

Release 2.4 mends how an enable meets a change of ATB ID, and it is laid out anew (run R29) in the frozen outline.
``make views-compare`` finds every pin, the outline and every reserved track of release 2.0's abstract kept, and
the abstract is release 2.3's byte for byte.

What changes for the cluster:

- ATB IDs. An enable joins at once under any ID, so no record goes untraced while ``retire_stall`` is low. The
  first rows of a trace under a new ID can wait behind an unread change of ID, and the core is then stalled through
  the record queue (STATUS.QUEUE_STALLED) until the ATB side has read past the earlier change. A row of padding
  alone, made for a flush while tracing is off, leaves under the copy's ATBID, so a copy whose ID has been given to
  another source sends no padding under it. A disable that waits is never cancelled, so the ring master's
  disable, ATBID write and enable always start a new trace under the new ID (interface specification, sections
  Events and ATB master).
- Masks. Every layer changes, since the block is placed and routed again.
- The timing models are rebuilt from R29 and committed in ``views/``. The core_clk insertion delay at SS is 347.1 to
  395.3 ps (skew 48.2 ps), against 334.3 to 382.9 ps in release 2.3 (section Clock insertion delay).
- The spare list ``views/trc_top_spares.csv`` is rebuilt for R29: the same 73 groups at the same places, none taken.
- Scan: chains 0 and 1 hold 1,194 flops and do not invert, chains 2 to 15 hold 1,193 and invert, so a test program
  takes release 2.4's chain table.
- Power per copy at TT on the workload run is 109.5 mW (run SO20), against 109.21 mW in release 2.3, and 109.7 mW on the
  busiest bench run (run PK5), against 109.74 mW (run PK4).

What does not change: the ports, pin shapes and pin order, the outline, the reserved tracks, the abstract, the
placement rule and the keep-out between copies, the IR feed points, the supply grid, and the functional and shift
SDC.


Release 2.3
===========

Release 2.3 keeps each trace row's ATB ID with the row and takes foreign resets through a register in each domain,
and it is laid out anew (run R26) in the frozen outline. ``make views-compare`` finds every pin, the outline and every
reserved track of release 2.0's abstract kept, and the abstract is release 2.2's byte for byte.

What changes for the cluster:

- ATB IDs. A trace takes ATBID when it is enabled, and every row leaves under the ID of its trace, also after a ring
  reset and when ATBID is written while rows wait. A write of ATBID while tracing is enabled takes effect at the next
  enable (section Register ring addressing). After a ring reset every copy drains its buffered trace under the ID
  that it was traced under (interface specification, section ATB master).
- An enable under a new ID while the buffer still holds an unread change of ID lets the core run on until the record
  queue fills, and then stalls it (STATUS.QUEUE_STALLED) until the ATB side has read past the earlier change.
- Masks. Every layer changes, since the block is placed and routed again.
- The timing models are rebuilt from R26 and committed in ``views/``. The core_clk insertion delay at SS is 334.3 to
  382.9 ps (skew 48.7 ps), against 322.2 to 371.0 ps in releases 2.1 and 2.2.
- The spare list ``views/trc_top_spares.csv`` is rebuilt for R26: the same 73 groups at the same places, none taken.
- Scan: chains 0 to 9 hold 1,187 flops and invert, chains 10 to 15 hold 1,186 and do not, so a test program takes
  release 2.3's chain table.
- Power per copy at TT on the workload run is 109.21 mW (run SO19), against 109.11 mW in releases 2.1 and 2.2, and
  109.74 mW on the busiest bench run (run PK4), against 109.41 mW (run PK3).

What does not change: the ports, pin shapes and pin order, the outline, the reserved tracks, the abstract, the
placement rule and the keep-out between copies, the IR feed points, the supply grid, and the functional and shift
SDC. Release 2.2's metal-only ECO does not apply to release 2.3.


Release 2.2
===========

Release 2.2 implements revision 1.2 of the interface, which adds QUEUE_STALLED and BUFFER_STALLED to STATUS (bits 5
and 6), as a metal-only change of release 2.1's routed block (layout EM7, sign-off run REL8). Every cell of release
2.1 stays where it was, and 25 of its spare cells are wired in by V1 and M2 to M7 alone (Revision 1.2). The abstract
is release 2.1's byte for byte.

What changes for the cluster:

- STATUS bits 5 and 6 report which stall condition has held since tracing was last enabled (revision 1.2). Software
  that masked bits 7:5 as 0 must now mask bit 7 alone.
- Masks. The layer comparison of the GDS (``make eco2-layers``) finds twelve layers changed against release 2.1:
  V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7. Every base layer, M1, V7, M8, V8 and M9, the labels and the
  supply grid are unchanged, so the chip's 96 copies take the twelve masks of V1 to M7 and nothing else.
- The timing models are rebuilt from the ECO's layout and checked against it (``make eco2-views-check``) and
  committed in ``views/eco2/``. The core_clk insertion delay at SS stays at 322.2 to 371.0 ps (skew 48.8 ps).
- The spare list ``views/eco2/trc_top_spares.csv`` marks the 25 taken spares and gives each group's nearest free
  ring_clk leaf as well as its core_clk leaf. ring_clk has eight free leaves, all at the west and east ends, so a
  later change that needs a ring_clk flop in the middle of the block pays up to 281 um of clock wire.
- Scan: chains 0 to 5 hold 1,181 flops and invert, chains 6 to 15 hold 1,180 and do not, so a test program takes
  release 2.2's chain table. The six new flops are on chains 0 to 2, and the chains hand their last flops east to
  keep the balance.
- Power per copy at TT on the workload run is 109.11 mW (run REL8), as in release 2.1.

What does not change: the ports, pin shapes and pin order, the outline, the reserved tracks, the abstract, the
placement rule and the keep-out between copies, the IR feed points, the supply grid, and the functional and shift
SDC.


Release 2.1
===========

Release 2.1 lays out release 2.0's RTL again with spare cells for metal-only changes and with ``scan_en`` timed in
the shift mode (runs R21 and SO12). Placed copies of release 2.0 take it with no change to the cluster's floorplan.
``make views-compare`` finds every pin, the outline and every reserved track of release 2.0's abstract, read from
its commit, kept, and the abutment, edge access and rules checks pass on the new abstract.

What changes for the cluster:

- The block holds 73 groups of spare cells, 908 cells in all (about 1% of its cells), fixed before placement and
  listed in ``views/trc_top_spares.csv`` with group, instance, cell, place and orientation, and for each group the
  nearest free core_clk leaf and the nearest core_clk flop on a chain. A fix found after the base layers are frozen
  can take them by a change of V1 and M2 to M7 in every copy (plan, ECO capacity). The spares are not part of the
  function and count in no size figure of the function.
- The shift timing models now carry ``scan_en`` as a timed input, with setup and hold against the three clocks at
  10 ns, so the cluster's scan tree can be timed to it. The functional models keep ``scan_en`` without an arc, as
  the functional mode holds it at 0.
- The timing models are rebuilt from R21, whose tree and repair are new. The clock insertion delay on core_clk at
  SS moves from 318.3 to 366.6 ps (release 2.0) to 322.2 to 371.0 ps (skew 48.8 ps).
- Power per copy at TT is 109.11 mW on the workload run (run SO12) (108.74 mW in release 2.0). The workload writes
  4.91 trace bytes per core cycle (not 0.98, as release 2.0's notes gave). The bench run that writes the most rows
  per cycle is ``+test=waypoints +seed=2``, 8.61 bytes per core cycle over the whole run, at the ATB side's drain
  rate of 8.83 bytes, which takes 109.41 mW (``make power-peak``, run PK3).
- The scan chains keep 1,180 flops each, in a new order, so a test program takes the chain table of release 2.1.

What does not change: the ports, pin shapes and pin order, the outline, the reserved tracks, the placement rule and
the keep-out in the gap between copies, the IR feed points and the functional SDC.


Release 2.0
===========

Release 2.0 implements the same revision 1.1 of the interface specification as release 1.1, laid out anew with
each SRAM clocked through its own clock gate (runs R16 and SO10). Placed copies of release 1.1 take release 2.0 with
no change to the cluster's floorplan. The abstract is the same file as release 1.0's, and ``make views-compare``
finds every pin, the outline and every reserved track of release 1.1's abstract kept. The abutment, edge access and
rules checks pass on it again.

What changes for the cluster:

- Power per copy at TT on the workload falls from 184.04 mW to 108.74 mW, and with tracing off (ENABLE at 0, all
  clocks running) from 156.75 mW to 77.68 mW (runs SO10 and IDLE2). Both include sign-off's 60 mW for the SRAMs.
  For 96 copies the workload figure is 10.4 W, against 17.7 W.
- The static IR drop falls from 0.95% and 0.81% to 0.51% on VDD and 0.53% on VSS (SO10), still an upper bound,
  with the same feed points.
- The clock insertion delay is that of a new tree. On core_clk at SS the mean is 336.9 ps against 354.2 ps, and the
  range 318.3 to 366.6 ps against 331.9 to 388.1 ps (skew 48.3 ps against 56.1 ps). atb_clk's mean moves from
  282.1 to 279.7 ps and ring_clk's from 398.6 to 402.9 ps (run R16, table in Clock insertion delay).
- The timing models were rebuilt from R16 and committed in ``views/`` at release 2.0's commit, d97685f. Against
  release 1.1's routed block, most ports move by a few ps. The largest moves are on scan ports, whose chain ends
  moved with the new placement (for example ``scan_in[13]`` setup in the functional mode at SS, 3.67 ns to 3.45 ns
  of slack, and ``scan_out[11]`` hold in shift at SS, 520 ps to 250 ps), and on ``core_rst_n`` setup in the
  functional mode at SS, 240 ps to 70 ps of slack. The least slack at any port is 19.9 ps (functional, SS) and
  5.5 ps (functional, FF), against the block's own timing (``make views-check``).
- The scan chains keep 1,180 flops each and none inverts. Their order follows the new placement, so a test
  program takes the chain table of release 2.0.
- In scan shift the SRAMs are clocked on every edge, as before. In functional mode a macro is clocked only when it
  is written or read, which the interface specification states (Trace buffer and row order).

What does not change: the ports, pin shapes and pin order, the outline and the reserved tracks, the placement
rule and the keep-out in the gap between copies, the IR feed points and the SDC.


Release 1.1
===========

Release 1.1 adds the stall counter of revision 1.1 as an ECO on release 1.0's routed block (run E14). Placed
copies of release 1.0 take release 1.1 with no change. The ECO's abstract keeps every pin, the outline and every
reserved track of release 1.0 (``make eco1-views-check``, which also runs every check of the hand-off views
section on the ECO's layout), and its views are committed in ``views/eco1/`` at its commit, 27a8560.

What changes for the cluster:

- Two read-only registers, STALLS_LO at 0x0B and STALLS_HI at 0x0C, which read 0 in release 1.0. The register map
  and the counter's rules are in the interface specification (Stall counter).
- The scan chains are 16 of 1,180 flops each (1,176 and 1,177 before), and none inverts, where chains 0 to 7
  inverted in release 1.0. A test program that loads the chains must take the new lengths and polarities.
- The timing models are those of the ECO's layout, in ``views/eco1/`` at 27a8560. Against release 1.0's routed
  block, at SS in the functional mode, the ``retire_stall`` output has 20.6 ps less setup slack (74.3 ps against
  94.9 ps), because the stall flop now also drives the counter, and ``ring_out_valid`` 15.4 ps less of its 3.6 ns.
  The scan outputs move by up to 51 ps with the chain ends (3.25 ns of slack at least), and every other port by
  5.2 ps or less (run E14, ``make eco1-views-check`` against ``make views-check`` of R15).
- Power is 184.04 mW per copy at TT on the workload, against 184.01 mW, and the static IR drop 0.954% on VDD and
  0.811% on VSS, against 0.953% and 0.810% (sign-off runs ESO1 and SO9). The IR figure stays an upper bound, as
  in the power section.

What does not change: the ports, pin shapes and pin order, the outline and the reserved tracks, the placement
rule and the keep-out in the gap between copies, the IR feed points, the SDC, and the clock insertion delay at
every corner (331.9 to 388.1 ps on core_clk at SS, skew 56.1 ps, the same as release 1.0).
