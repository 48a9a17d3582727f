=====================================
Revision 1.1: stall counter as an ECO
=====================================

Revision 1.1 of the interface specification adds one function, the stall counter STALLS with its two registers
STALLS_LO and STALLS_HI (interface specification, sections "Stall counter" and "Registers"). Release 1.0 is frozen,
so the change goes in as an ECO on its routed database. The RTL, the tests and the scripts of release 1.0 stay as
they are, and ``make signoff`` still rebuilds release 1.0 byte for byte.


RTL change
==========

The change is a patch in ``eco/``, which make applies to a copy of the RTL, the reference model and the testbench
in the build folder. Three units change and one wires them up.

==================  =====================================================================================
Unit                Change
==================  =====================================================================================
``trc_cfg_cdc``     STALLS and its clock gate in the core domain, a 16-bit field more in the core status
                    word and in the ring snapshot
``trc_regs``        addresses 0x0B and 0x0C in the read multiplexer, the STALLS_HI holding register and its
                    clock gate
``trc_ring_node``   a read strobe for the register file, high in the ring cycle in which a read is served
``trc_top``         the new 16-bit status field and the read strobe
==================  =====================================================================================

The status word is captured under the existing gate ``u_core_status_gate`` and the snapshot under
``u_core_snapshot_gate``, so the new field crosses with the same toggle handshake and the same qualified-data
scheme as the level. STALLS counts on a new gate whose enable is the core reset, the load of the core
configuration copy, or a stall cycle with ENABLE at 1 below saturation. The holding register has a new gate in the
ring domain whose enable is the ring reset or a served read of STALLS_LO.

The enable edge is taken from the load of the core configuration copy: STALLS is cleared at the edge at which the
copy loads ENABLE = 1 over ENABLE = 0. No flop is added to find the edge. The ring-domain shadow of ENABLE is read
only on the data side of the counter, behind the load, as the copy itself reads it. The gate opens on every load
and never sees the shadow.


What the ECO adds
=================

The counts below are derived from the RTL change. The combinational counts are estimates for the slow-corner
mapping of the release's synthesis, before any repair.

=============================  =====  =====  ========================================================
Group                          Flops  Gates  Placed near
=============================  =====  =====  ========================================================
STALLS and its gate            16     55     the status word at the west edge, on a gate beside
                                             ``u_core_status_gate``
Status word field              16     0      its gate ``u_core_status_gate``, west edge
Snapshot field                 16     16     its gate ``u_core_snapshot_gate``, west edge
STALLS_HI holding register     8      12     the register file, on a gate beside ``u_config_gate``
Read path of ``out_data_q``    0      90     between the register file at the west edge and the ring
                                             node's output registers at the east edge
Clock gates                    0      2      as above
Repair (wire buffers, hold)    0      60     on the new nets
Total                          56     235     291 cells
=============================  =====  =====  ========================================================

- The 16-bit incrementer with its saturation and clear is about 16 XOR gates, 15 carry gates, 6 gates for the
  saturation test and 16 for the clear. The snapshot and the holding register each need one gate a bit for
  their reset.
- The read path is copied whole. Its fan-in cone, from ``u_ring.out_data_q`` back to registers and ports, holds
  76 cells in the release's synthesis and 125 in the routed database, where repair added buffers and inverters.
  99 of the 125 drive nothing else and are removed, and 26 are shared with other logic and stay. The new cone has
  two more inputs a bit, so about 90 cells are added. Its sources lie at the west edge and the ring node's
  output registers at the east edge, 460 um away, so it needs about 50 repeaters again once it is placed.
- The stall flop ``u_stall.stall_q`` and the core copy ``u_cfg.cfg_enable_q`` sit near the middle of the north
  edge, about 230 um east of the status word. Two signals cross that distance (the stall and ENABLE), so the
  repair buffers are put on two nets and not on sixteen.
- The fill is taken out for the placement and put back by name wherever no new cell landed, so only the fill
  under new cells is new.

Every new flop is a scan flop. The 56 flops bring the block to 18,880 scan flops, so the 16 chains become 1,180
flops each, from 1,176 and 1,177. Each new flop is put into the chain order next to the nearest flop of its own
clock, and the chains are cut again at 1,180. Only the links beside each new flop and the 15 cuts change. The 24
ring-domain flops join the ring segment at the head of chain 0, so the two lockup latches stay where they are and
no chain gains a crossing.

Every link runs from QN to SI, so a chain inverts when it holds an odd number of flops. In release 1.0 chains 0 to
7 (1,177 flops) invert and chains 8 to 15 do not. After the ECO no chain inverts. The scan simulation takes its
chain table from the layout, and the integration notes give the new lengths.

A link keeps its buffers where one of its ends stays: a new flop takes the tail of the path from the flop before
it, and at a moved cut the path from ``scan_in`` goes to the new first flop and the path from the last flop to the
port buffer of ``scan_out``. The path that a cut leaves without ends carries the link that the old cut opens.


Layout steps
============

The ECO stage reads the release's final database and runs these steps, each as a plain command or a short
script:

1. Synthesis of the patched RTL with the release's synthesis script and settings.
2. A script compares the new netlist with the database. Registers and clock gates that the database lacks are
   new. The listed changed registers (``u_ring.out_data_q``) get their fan-in cones from the new netlist, back to
   registers and ports, which are matched by name. The old cones' cells that then drive nothing are removed.
3. New flops are created as scan flops. New clock pins join the net of their sibling: a new gate hangs on the tree
   net of the gate that it is placed beside, and a new flop on a gated clock takes the net of the other flops of
   that gate. The STALLS gate joins ``clknet_leaf_129_core_clk`` beside ``u_core_status_gate``, and the holding
   register's gate joins ``clknet_leaf_1_ring_clk`` beside ``u_config_gate``. Both nets drive no register, so they
   are clock trunks, and the ECO holds them to M5 to M7 like every other trunk before they are routed again. The
   scan enable of a new cell joins the nearest leaf of the ``scan_en`` buffer tree.
4. Placement: each new flop starts at its gate's sinks, and each new gate at the mean of the cells that it is
   connected to. Every existing cell is locked while the new cells are legalized.
5. Scan stitching as above.
6. Repair of the new nets only: every existing cell is marked not to be touched.
7. Incremental global routing, detailed routing of the changed nets, fill, and the supply connections.

The stage writes its database, DEF, netlist and GDS under ``build/eco1``. The project's checks (skew, rules report,
scan simulation, reset X check, threshold mix, floorplan) then run on that layout as on the release's.


Targets
=======

The limits of the specification are unchanged, and the ECO has its own sign-off configuration with the same
locked limits. Its own targets are bounds on the figures of the frozen check, set from the estimates above
before the first run.

==================  ========  =====================================================================
Figure              Bound     Basis
==================  ========  =====================================================================
cells added         400       291 estimated, flops included, and a third as much again for mapping
                              and hold repair
cells removed       130       99 cells of the old read cone, and any buffers of a scan link that
                              a cut leaves without ends
cells moved         0         every existing cell is locked
cells resized       0         every existing cell is marked not to be touched
nets rerouted       1100      about 290 new nets and 200 changed ones (68 at the read cone, 100 at
                              the scan links and cuts, 20 clock, ``scan_en`` and source nets), and
                              as many again for neighbours that the detailed router moves
==================  ========  =====================================================================

These bounds were raised once before the first run, when the design review of revision 1.1 found the first ones
short of their own estimate (cells added 300 and nets rerouted 900).

The frozen check compares the ECO's layout with the release's: ports, pin shapes, pin order and outline must be
equal, and no cell of the release may move or be removed, except the cells of the old read cone that the ECO
removes, listed with that reason. The clock tree keeps its cells and places, and gains only the new flops and
gates as sinks.

The abstract of the ECO must keep every pin, the outline and every reserved track of release 1.0, so that placed
copies need no change. ``make eco1-views-check`` checks that, with the checks that ``make views-check`` runs for
the release.
