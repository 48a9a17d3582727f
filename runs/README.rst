Runs
====

One row for each run that decided something. Figures are at the SS corner with ideal clocks
unless the row says otherwise. Hold is the worst hold slack at FF with ideal clocks. Area is
the placed standard-cell area, without the SRAMs. Stages not reached are left empty.

.. list-table::
   :header-rows: 1
   :widths: 8 16 12 10 10 8 8 6 10 20

   * - Run
     - Commit and settings
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - f6f2edf, SLOTS 5 to 8
     - synthesis
     - -252.5 (before repair)
     - -176,454
     -
     -
     -
     - 9,655 (SLOTS 6)
     - `sizing.rst <sizing.rst>`_
   * - B1
     - 081dab8, bench workload run
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - records_per_cycle 1.0, stall_low_buffer_cycles 0
   * - P1
     - 197ff0f, repair_design only
     - placement
     - -190.4
     - -56,465
     - +21.9
     -
     -
     - not kept (76,671 cells)
     - `placement.rst <placement.rst>`_
   * - P2
     - P1 with repair_timing, LVT and RVT only
     - placement
     - -37.6
     - -1,926
     - +18.4
     -
     -
     - 26,707 (76,754 cells)
     - `placement.rst <placement.rst>`_
   * - P3
     - 9bb2cfa, repair_timing with SLVT offered
     - placement
     - +16.4
     - 0
     - +21.8
     -
     -
     - 26,613 (77,062 cells)
     - `placement.rst <placement.rst>`_
   * - R1
     - 69a19c7, clean build to the final database
     - final
     - +76.6 (router's extraction)
     - 0
     - -23.4 (router's extraction)
     - 3,069 tracks over adjusted capacity
     - 0
     - 78,369 cells
     - `routing.rst <routing.rst>`_
   * - SO1
     - sign-off slack check on R1
     - sign-off (slack only)
     - -4.4
     - 2 endpoints
     - met (func), -74.6 (shift, SS)
     -
     -
     -
     - `routing.rst <routing.rst>`_
