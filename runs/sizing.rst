Sizing the packet slots
=======================

The architecture plans six packet slots and accepts three to eight, with the count chosen to
bring the block nearest 80,000 placed cells. We synthesized the full RTL at f6f2edf with each
count (run S1, the project's synthesis script at the SS corner, LVT and RVT, every register
kept).

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Cells
     - Flops
     - Record queue
     - Packer
   * - 5
     - 54,562
     - 18,268
     - 28,347
     - 17,140
   * - 6
     - 58,656
     - 18,843
     - 29,054
     - 20,486
   * - 7
     - 62,761
     - 19,439
     - 29,502
     - 24,097
   * - 8
     - 67,912
     - 20,056
     - 30,622
     - 28,069

The slots themselves are small. Each added slot mostly widens the queue's issue crossbar and
the packer's compaction, about 4,100 to 5,200 cells a step.

At SLOTS = 6 the placed design (run P3) holds 77,062 cells, of which 6,173 are tap cells, so
70,889 cells count. The clock trees (about 1,500 buffers), the SRAM hold cells (3,000 to 7,400
by the plan's estimate) and routing repair are still to come, so we expect 75,000 to 80,000
placed cells. Placement grew the synthesized count by about 21%, so SLOTS = 7 would add about
5,000 placed cells and land at 80,000 to 85,000. Both lie within the uncertainty of the hold
cells. We keep the planned six, which is nearer the middle of the estimate's range, and
count again once the clock trees and hold repair are built.
