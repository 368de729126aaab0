P1: first full-size placement at six lanes
==========================================

The whole engine at the planned six lanes, synthesized at 847 ps with the SS libraries and
placed on the first floorplan. The RTL was the working tree of 09:26 on 2026-12-23, before
every unit was committed; the committed units may hold fixes made after it, which were not
compared.

Synthesis gave 107,636 cells and 24,003 registers (33,163 um2 with macros). By unit:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - walker
     - 33,652
     - 8,078
   * - DMA ports
     - 22,972
     - 4,976
   * - lanes
     - 19,149
     - 3,390
   * - IOV cache
     - 17,289
     - 3,812
   * - coalescer
     - 9,811
     - 2,014
   * - other units
     - 4,763
     - 1,733

Placement reached -27.1 ps of worst setup slack (TNS -164 ps), hold +21.3 ps, with
120,582 placed cells in a 274.968 x 170.100 um core. The worst paths were in the lanes
(stage 2 base to the block register), the walker's multiplier and the allocator's span tree.

Decision: 120,582 placed cells is 51% over the planned 80,000, and the sign-off command fits
about 110,000 synthesized cells on this machine. Since ``LANES`` may be 2 to 7, the next run
set it to the value that comes nearest the plan.
