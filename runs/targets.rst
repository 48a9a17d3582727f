Skew, equivalence, clock trunks and global routing
==================================================

These runs follow SO6 (`grid.rst <grid.rst>`_), which passed sign-off on R10b while four of the project's
own targets were missed: core_clk skew (68.5 ps at SS), the equivalence checker on the routed netlist (no
answer), one clock trunk on M4 (0.144 um) and global routing (56 tracks over). Builds are ``make final`` at
eight threads. Trials were made in a separate build folder from the commit named plus the change described.

Skew: threshold flavours of the tree buffers
--------------------------------------------

On R10b the late tail of the core_clk sinks sat on a few gated branches of the packer and the record queue.
Of 18,453 sinks, 83 on seven leaf buffers arrived more than 60 ps after the earliest one, all behind the
clock gates of ``u_packer.g_fifo[0]``, ``u_packer.g_fifo[3]`` and ``u_queue.g_request[4]``. Their trees had
been balanced on estimated wires, and routing slowed them in the crowded middle band.

Tree buffers have the same layout in LVT, RVT and SLVT in this kit (the LEF views differ only in the
threshold layers), so swapping a buffer's flavour changes its delay without moving a wire. The ECO now
takes the latest or earliest sink, whichever lies further from the mean, and tries the LVT buffers above
it from its gate or port down: SLVT for a late sink, RVT for an early one. A swap is kept only where the
skew over all sinks falls. On R10b's routed block (run R10c, 655cc50) twelve swaps did it:

::

  ECO core_clk late buffer clkbuf_1_0_0_u_queue__11079_ to BUFx6f_ASAP7_75t_SL: skew 68.5 to 65.6 ps
  ECO core_clk late buffer clkbuf_1_1_0_u_packer__03076_ to BUFx6f_ASAP7_75t_SL: skew 61.5 to 56.1 ps
  ECO core_clk early buffer clkbuf_0_u_fifo__0009_ to BUFx16f_ASAP7_75t_R: skew 54.4 to 52.7 ps
  ECO core_clk skew 50.0 ps after 12 buffer swaps

.. list-table::
   :header-rows: 1

   * - core_clk skew over all sinks (skew script)
     - R10b
     - R10c
   * - SS
     - 68.5 ps
     - 50.0 ps
   * - TT
     - 48.7 ps
     - 38.4 ps
   * - FF
     - 36.0 ps
     - 34.6 ps
   * - Setup and hold after the ECO
     - +10.8, +5.2 ps
     - +11.0, +5.3 ps

The swaps come ahead of the port-register step and the timing repair, which see the new arrivals.

Equivalence: the synthesis stages as hints
------------------------------------------

The checker had no answer on any netlist with scan flops. The floorplan's netlist, which is the synthesized
one with the flops swapped for their scan twins and taps added, already ended INCONCLUSIVE after 10 minutes
(no relation between the registers found), while one swapped flop alone still proved. Synthesis can write
its inner stages for the checker (``synthesize -stages``). Given them as hints, with the SRAM box declared
in each stage file, the checker proved the floorplan's netlist in 12 s and R10c's routed netlist in 13 s
(run EQ1). It proves them with the registers matched by behaviour, ``scan_en`` held at 0, the 20 SRAMs
compared at their pins, and 800,236 instances of the routed netlist left out, which are exactly its fill
and tap cells. The checker's own verdict line is kept with the tool notes in ``tools/README.rst``. The
synthesized netlist is the same byte for byte with the stages written. On a copy of the routed netlist with
one AND2 cell turned into an OR2, the check ended INCONCLUSIVE (exit 2) after 9.5 minutes, which the make
target counts as a failure. CI again runs the checker on the routed netlist (``make equiv-final``).

Global routing: a session of its own
------------------------------------

Routability-driven global placement (trial T2) left 28 tracks over before the repairs and 56 after, as
before, and lost 65 ps of setup at routing (-70.7 against -5.2 ps), so it was dropped.

The overflow moved with the router's state more than with the placement. On R10b's repaired placement,
global routing gave:

.. list-table::
   :header-rows: 1

   * - Global route of the same repaired placement
     - Tracks over
   * - In the session of the repairs (R10b)
     - 56
   * - Same session, every wire removed and routed from the start
     - 45
   * - Saved and loaded in a new session, nets weighted by slack (the default)
     - 27
   * - New session, nets routed without slack weights
     - 17
   * - New session, without slack weights, 300 rounds of congestion repair
     - 17
   * - New session, nets weighted by slack, M2 adjustment 0.20 instead of 0.25
     - 31

Global routing and its repair are now a stage of their own (``route_global``), and the routing stage loads
that database and routes it anew without slack weights. R11 is the first full build with this: 40 tracks over
before the repairs and 17 after, in the same gcell edges as the trial, one track each, between x 134 and
326 um just above the SRAM row. Their 0.57 um columns hold 251 to 276 supply vias between y 43 and 76 um,
against a mean of 222 and a most of 472, so the supply grid alone does not explain them. Setup at routing was -27.2 ps instead of -5.2, and the ECO
repaired it to +16.9 ps (R11d). The 17 tracks stay listed in ``signoff/pending``; detailed routing ends
with no violation.

A last trial (T3) padded the 1,071 cells within two gcells of the 56 edges that the repair session's own
route left over capacity by one more site on each side, and legalized them again before the routing stage.
The routing stage's global route then ended 26 tracks over instead of 17, and setup at routing fell to
-43.0 ps, so it was dropped.

Clock trunks: routing the stepped nets again
--------------------------------------------

R11 had three trunks with an M4 step between M5 tracks (``clknet_leaf_1_core_clk`` and two nets behind
record-queue gates), 0.432 um together. The detailed router keeps the trunks' M5 to M7 range as far as it
can, and names the nets that it could not hold. The ECO now finds such pieces as the rules report counts
them, destroys those nets' wires and routes them ahead of the rest without timing, so that they keep to
their guides' layers, before the timing repair and again after it:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Run
     - Trunk step
     - Result
   * - R11
     - once, after the repair
     - all three clean, but hold at FF fell from +5.1 to +2.7 ps, since the repair had not seen them
   * - R11b
     - before the repair and after it, one try each
     - ``clknet_leaf_1_core_clk`` still stepped down, setup +11.4, hold +5.1 ps
   * - R11c
     - as R11b, four router seeds each time
     - ``clknet_leaf_1_core_clk`` kept its jog through every seed
   * - R11d
     - as R11c, and from the third try without the tree's double-spacing rule
     - clean at the first try without the rule (the third in all); rules report clean, setup +16.9, hold +5.1 ps

On R11c's database, the same net routed at once on M5 to M7 when only its double-spacing rule was taken
off, so the rule is dropped for a net that two tries could not route on its layers. In R11d this is one
net, ``clknet_leaf_1_core_clk``.

R11d
----

R11d is bef959f. Its stages up to routing are those of R11, which rebuilt everything from the floorplan on
with the flow of 2384a13; the ECO, the final database, the views and the GDS were built at bef959f.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10b
     - R11d
   * - Setup and hold after the ECO (SS, FF)
     - +10.8, +5.2 ps
     - +16.9, +5.1 ps
   * - core_clk skew at SS, TT, FF
     - 68.5, 48.7, 36.0 ps
     - 49.7, 38.1, 34.9 ps
   * - SRAM clock lead at SS
     - -17.3 to +10.7 ps
     - -11.3 to +22.4 ps
   * - Global route over the adjusted capacity, after the repairs
     - 56 tracks
     - 17 tracks
   * - Clock trunk wire below M5
     - 0.144 um
     - none
   * - Cells without fill and taps
     - 80,663
     - 80,862
   * - Equivalence checker on the routed netlist
     - no answer
     - equivalent

Sign-off run SO7
----------------

SO7 is the whole sign-off run on R11d (56 minutes with ``--record``, at ``-j 8`` while CI ran on a clean
clone beside it). It ends SIGNOFF PASS:

::

  PASS  equiv        6 of 6 items passed, 319 s
  PASS  slack        42 of 42 items passed, 1350 s
  PASS  ir           2 of 2 items passed, 2004 s
  PASS  clocks       22 of 22 items passed, 2651 s
  PASS  routing      5 of 5 items passed, 3346 s
  SIGNOFF PASS trc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are in ``signoff.csv``: setup slack +19.9 ps, hold slack +2.9 ps, 184.65 mW, 13,424 um2 of
cells. The ir check's logs give 0.82% of drop on VDD and 0.76% on VSS. The block is still not signed off,
because global routing ends 17 tracks over its adjusted capacity (``signoff/pending``).

The hand-off views were written from R11d (``make views``). Timed without input drivers, the FF model's
session reads -3.3 ps of hold on ``retire_data`` inputs into lane 3's capture flops; with the specified
``BUFx4`` driver, sign-off's hold check passes (SO7), and the model carries the hold arc for the cluster.

Hold margin: R11e and SO8
-------------------------

Sign-off read hold 2.2 ps below the block's own extraction (+2.9 ps in SO7 against +5.1 in R11d), and a flat
top reads hold inside a block a few ps worse again. The ECO now keeps 8 ps of hold instead of 5 (2612306, run
R11e). That took 346 more hold cells (81,208 in all) and left setup at +16.2 ps and hold at +8.0 ps in the
flow. Skew, trunks and global routing came out as in R11d, and the equivalence checker proves the routed
netlist (19 s). Timed without input drivers, the hand-off views now read hold of +13.8, +11.6 and +3.6 ps at
SS, TT and FF, where R11d's FF view read -3.3 ps on ``retire_data`` inputs into lane 3's capture flops.

SO8 is the whole sign-off run on R11e (52 minutes with ``--record``, at ``-j 8`` while CI ran on a
clean clone beside it). It ends SIGNOFF PASS with 28 checks: setup slack +20.7 ps, hold slack +5.8 ps,
184.7 mW, 13,445 um2 of cells, and 0.82% of drop on VDD and 0.76% on VSS. Its figures replace SO7's in
``signoff.csv``. CI on a clean clone of 2612306 passed 13 of 13 steps in about 30 minutes and rebuilt R11e's
figures exactly.
