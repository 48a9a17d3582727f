First routed block
==================

Run R1 is a clean build of 69a19c7 at eight threads through clock trees, routing, the ECO
stage and the final database (``make final gds``). Run SO1 is sign-off's slack check alone
(``signoff run signoff/trc.toml --only slack``) on R1's final DEF and netlist. The full
sign-off run was not made.

Clock trees
-----------

Each SRAM clock pin was taken off the tree before it was built and given its own buffer,
fed from the tree net that gives the planned lead. The skew script measures every core_clk
sink, SRAM pins included, in one session a corner.

.. list-table::
   :header-rows: 1

   * -
     - SS
     - TT
     - FF
   * - core_clk skew, 18,453 sinks, after the tree (estimated)
     - 56.8 ps
     - 48.7 ps
     - 46.1 ps
   * - core_clk skew, final (extracted)
     - 56.6 ps
     - 40.2 ps
     - 31.0 ps
   * - SRAM lead over the register mean, final
     - -19.7 to +13.5 ps
     -
     -
   * - Worst register clock-pin slew, final
     - 24.8 ps
     - 17.3 ps
     -

The trees hold 2,354 clock cells. Hold repair added 4,329 delay cells in all, far fewer in
the SRAM channels (about 390) than the plan's 3,000 to 7,400, because the SDC derates the
SRAM's cell delay by 10% but not its hold check. That is a constraint question still open.

Routing and timing
------------------

Detailed routing ended with no violation, also after the ECO, and the rules report is clean:

::

  PASS clock trunks: 523 nets, 0.000 um of wire below M5 outside via stacks to pins
  PASS padding: 42229 cells with five or more signal pins, 0 without a free site on each side
  PASS reserved tracks (324 on M6, 1539 on M7): 0 block shapes in them

Global routing is not free of overflow by the adjusted capacity: 2,997 gcell edges exceed it
by 3,069 tracks in all, on M2, M4 and M6, most above the SRAM row. No edge is short of real
tracks.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS WNS / TNS (ps)
     - Hold FF WNS / TNS (ps)
   * - clock trees
     - +15.7 / 0
     - +6.0 / 0
   * - global route, before repair
     - -106.5 / -35,587
     - -19.7 / -1,549
   * - global route, after repair
     - -22.9 / -554
     - +0.3 / 0
   * - ECO, after repair
     - -21.3 / -200
     - +3.5 / 0
   * - final (fresh session)
     - +76.6 / 0
     - -23.4 / -7,637
   * - sign-off, run SO1
     - -4.4 on 2 endpoints
     - met in functional mode

The router's own extraction in a fresh session reads setup about 90 ps better and hold about
25 ps worse than in the session that routed, and sign-off agrees with the latter. SO1 fails
on two setup endpoints at SS (``u_queue.head`` to ``u_queue.window``, the rank selection
named in the placement record) and on shift-mode hold from ``scan_in[0]`` to
``u_cfg.atb_shadow_id_q[4]/SI`` (-74.6, -62.5 and -55.8 ps at SS, TT and FF). The flow repairs
hold with the functional SDC only, where the scan inputs have no hold check.

Next fixes
----------

- Hold repair in the ECO stage with the shift SDC loaded as well.
- A setup margin of about 10 ps in the ECO, and the ECO reading sign-off's SPEF for each
  corner rather than its own extraction.
- A -cell_check derate on the SRAM hold, then a recount of the SRAM hold cells.

R1 holds 78,369 standard cells without fill and taps, SLVT 12.0%.
