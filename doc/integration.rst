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


Outline and pins
================

The block is a rectangle of 492.48 x 103.68 um (4.75:1), long axis east to west, set at the first synthesis and
unchanged since the RTL freeze. The block abuts the core on its north edge and the L2 slice on
its south edge.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Pins
     - Placement
   * - North
     - ``retire_data[511:0]``, ``retire_stall``, ``core_clk``, ``core_rst_n``
     - Retire lanes in order from lane 0 at the west end to lane 7 at the east end. ``retire_stall``,
       ``core_clk`` and ``core_rst_n`` at the centre.
   * - South
     - ``atb_valid``, ``atb_data[127:0]``, ``atb_bytes[3:0]``, ``atb_id[6:0]``, ``atb_afready``,
       ``atb_ready``, ``atb_afvalid``, ``atb_syncreq``, ``atb_clk``, ``atb_rst_n``
     - In the middle of the edge, in the gap of the SRAM row, facing the L2 slice.
   * - West
     - ``ring_in_valid``, ``ring_in_data[7:0]``, ``ring_clk``, ``ring_rst_n``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]``
     - Ring input, its clock and reset, and the scan ports.
   * - East
     - ``ring_out_valid``, ``ring_out_data[7:0]``
     - Ring output.

Signals use M1 to M7, and the supply pins are the block's M9 straps.

The SRAM row lies flush with the south edge. The ring enters at the west edge and leaves at the east edge, so
instances placed side by side chain with short wires between neighbours.


Reserved tracks
===============

Every fifth track of M6 and M7, in one regular pattern over the whole block, is reserved for the cluster's
core-to-L2 routing. The block puts no shape on these tracks, supply straps included. Both layers have a 64 nm pitch,
so there is one reserved track every 320 nm. That is about 1,420 vertical M7 tracks across the width, for wires
between the core and the L2 slice, and about 315 horizontal M6 tracks across the height. The phase of the pattern
on each layer is set by the block's rule script, and the LEF abstract shows the reserved tracks open. The cluster's
router may use them without touching the block.

In the abstract the M6 and M7 obstructions carry a design rule width of 0.032 um, one track, because the block draws
nothing wider on these layers. Without it the kit's spacing table asks 0.072 um between a wire and the merged
obstruction, which no opening gives. The openings also continue one period past the die edges, so the M7 obstruction
stops 0.032 um short of the east edge. That leaves room for the next copy's first reserved track, which lies 0.016 um
inside its west edge.

``make abutment-check`` places two copies of the abstract east to west on the 8.64 um tile and routes a straight net
along every reserved track over them. With R11e's abstract cut this way, all 324 M6 and 3,078 M7 nets route straight
on their own tracks with no violation on them. A copy mirrored about the vertical axis (MY) puts its reserved M7
tracks half a pitch (0.032 um) off the pattern, so all 1,539 of them are closed to the cluster's wires.
``make cluster-rules DEF=routed.def`` runs the manufacturability rules report on any routed DEF or database.


Power
=====

The block's supply pins are its M9 straps, 82 for each of VDD and VSS, 2.0 um wide with 1.0 um between them, in
VSS and VDD pairs every 6.0 um centred on the block. They run north to south over the whole height and continue
into the core and the L2 slice, so the cluster's grid joins them at the block's north and south edges. M8 and M9
inside the block carry power only.

The static IR budget of 2% per rail is shared because the drops add.

=======================================================  ======  ===============
Share                                                    Budget  At 0.7 V (TT)
=======================================================  ======  ===============
Cluster, from its sources to the block's edges           1%      7 mV
Block, from both ends of every M9 strap to its cells     1%      7 mV
=======================================================  ======  ===============

The block's share is met with sources at both ends of every M9 strap and with every SRAM taken as active at 3 mW
(60 mW for the 20 macros). The cluster must therefore hold its own drop within 1% up to the north and south ends of
every M9 strap of every instance. The block's total power at the sustained workload is 184.7 mW at TT by sign-off's
power check on run R11e (SO8), with each SRAM counted at its Liberty power plus 3 mW. Because sign-off adds the
3 mW to each SRAM's own Liberty power, rather than taking 3 mW per active SRAM as the specification does, the
block's IR figure is an upper bound on the specification's case.


Timing at the ports
===================

Port budgets are external delays counted from the mean arrival of the clock at the block's registers, not from
the clock pin. The cluster times its side against the block's mean insertion delay, which the Liberty views carry
(on run R11e, 398 ps at SS, 293 ps at TT and 234 ps at FF over all core_clk sinks, from the skew report). Setup uncertainty is 3% of the period and hold uncertainty 8 ps.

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
synchronizes each of them itself. Each reset alone has one outcome, whatever traffic was in flight.

- ``retire_stall`` is high while ``core_rst_n`` is low and until the block has its configuration after the reset.
  The core may treat the stall as it does any other.
- During ``atb_rst_n`` the ATB master drives ``atb_valid`` and ``atb_afready`` low and drops a waiting beat, so the
  same reset should also reset the ATB port of the L2 slice.
- During ``ring_rst_n`` the block drives ``ring_out_valid`` low, so a frame in flight through this instance is lost.
  The ring master should repeat frames after a ring reset.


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

The frame format and the register map are in the interface specification.


Hand-off views
==============

``make views`` builds the views below into ``build/views`` from the routed block of run R11e. Each timing
model comes from a session with one mode and one corner loaded. The abstract and the five timing models are
also committed in ``views/``, each headed by the make target and script that wrote it. ``make views-commit``
copies rebuilt ones there, and sign-off's rebuilt check fails while a committed view differs from the rebuilt
one.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - View
     - Content
     - State
   * - GDS
     - Merged layout of the routed block (``trc_top.gds``)
     - built (R11e)
   * - LEF abstract
     - Outline, pins, obstructions, with the 324 reserved M6 and 1,539 reserved M7 tracks cut open and checked
       against the routed DEF (``trc_top.lef``)
     - built and committed (R11e)
   * - Liberty, functional mode
     - Timing models at SS, TT and FF (``trc_top_func_ss.lib``, ``trc_top_func_tt.lib``,
       ``trc_top_func_ff.lib``)
     - built and committed (R11e)
   * - Liberty, scan shift
     - Timing models at SS and FF with the shift constraints (``trc_top_shift_ss.lib``,
       ``trc_top_shift_ff.lib``)
     - built and committed (R11e)
   * - Netlist
     - Routed gate-level Verilog (``trc_top.v``)
     - built (R11e)
   * - SPEF
     - Extracted parasitics of the routed block, one file a corner from the kit's single RC set
     - built (R11e)
   * - SDC
     - Both modes' constraints as written by the timer, without ``set_driving_cell`` (``trc_top.sdc`` and
       ``trc_top_shift.sdc``)
     - built (R11e)
   * - Rule scripts
     - ``flow/rules.tcl``, which makes the manufacturability rules (padding, reserved tracks, clock layers) from
       the kit
     - in the repository

Timing models
-------------

Every model is one cell ``trc_top`` with all 714 signal pins and the supply pins ``VDD`` and ``VSS``. The
models are written without input drivers, so that the cluster counts its own. They contain:

- the three clock pins ``core_clk``, ``atb_clk`` and ``ring_clk``, each with its minimum period, minimum
  pulse width and clock tree delay (the shift models time the same three pins at 10 ns);
- a setup arc on 455 inputs, and a hold arc on 436 inputs in the functional mode and on the 16 ``scan_in``
  inputs in shift, where the functional inputs have no hold relation;
- a clock-to-output arc on 163 outputs;
- the capacitance of every pin.

The 88 reserved ``retire_data`` bits and ``scan_en`` have no arc, nor has ``atb_bytes``, which is tied to 15.
Every arc is on the rising edge. The clock tree delay that the models give at zero input slew is:

=========  ================  ================  ================
Corner     core_clk (ps)     atb_clk (ps)      ring_clk (ps)
=========  ================  ================  ================
SS         322.2 to 387.3    272.0 to 334.8    308.8 to 329.1
TT         239.6 to 289.0    202.1 to 259.8    233.5 to 253.4
FF         192.9 to 234.3    161.0 to 218.1    190.4 to 209.9
=========  ================  ================  ================

These are the model's own figures, not the spread over every sink. At SS the routed tree reaches the
core_clk registers from 306.1 to 406.6 ps.

Views check
-----------

``make views-check`` (part of ``make signoff``) times each model as the only cell of a small top, with the
same SDC and no input drivers, and compares every port's setup and hold slack with that of the routed block,
flat with its SPEF, at the same mode and corner. A difference over 1% of the port's clock period fails. A port
that is bounded by ``set_max_delay`` alone is held to 1% of the fastest clock of the mode. The same target
checks that the abstract, the routed netlist, the routed DEF and the GDS have the same pins, that every pin
shape of the abstract is a pin shape of the DEF and of the GDS on the same layer, and that the outline and
origin agree. It takes under a minute.

Two differences between a model and the flat block are taken out before the comparison:

- Port budgets count from a register of the block near the mean clock arrival, which the top cannot name. The
  model's slack is therefore moved by that register's arrival (281.6 to 382.0 ps at SS). The cluster must add
  the block's own insertion delay to its budgets in the same way.
- Bounds that ignore clock latency (the resets and scan ports in the functional mode, the functional ports in
  shift) see no latency in the block, while the model's arc counts the insertion delay to the register. The
  model's slack is moved by that register's arrival, up to 388.1 ps at SS. At the top, such a bound
  read against the models is that much too optimistic.

On run R11e every model passed:

=============  ==========  ===================  =========================  ======================
Mode, corner   Checks      Worst difference     Port                       Share of the period
=============  ==========  ===================  =========================  ======================
func SS        1,201       -1.48 ps             ``atb_data[118]`` hold     0.12% of atb_clk
func TT        1,201       -1.11 ps             ``atb_data[127]`` hold     0.09% of atb_clk
func FF        1,201       -0.77 ps             ``atb_data[70]`` hold      0.06% of atb_clk
shift SS       650         -1.44 ps             ``ring_out_valid`` setup   0.01% of 10 ns
shift FF       650         -9.65 ps             ``atb_ready`` setup        0.10% of 10 ns
=============  ==========  ===================  =========================  ======================

The abstract passed all nine pin and outline checks, with 878 pin shapes on the same boxes in the LEF, the DEF
and the GDS.

Notes for the cluster:

- The timing models leave out exceptions given with ``-through`` or ``-to``. Two such exceptions bound the
  ``scan_out`` ports. The same SDC at the top applies them again, and the check then finds the ``scan_out``
  slacks within 0.7 ps of the block's.
- Timed without drivers, the worst hold is +13.8, +11.6 and +3.6 ps at SS, TT and FF in the functional mode,
  and +1.2 ps at SS and -6.7 ps at FF in shift, at ``scan_in[2]`` (run R11e). Port hold depends on the
  cluster's own drivers, which the models' hold arcs let it time. With the specification's ``BUFx4`` drivers,
  sign-off meets hold in both modes.
- The abstract's obstruction reaches 0.023 um past the die at the north and south edges.
