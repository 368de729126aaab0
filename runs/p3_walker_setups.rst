P3: placement after the walker keeps its setups
===============================================

Commit 843a0e2: the walker keeps each frame's setup across its child's walk and lets read
data bypass its empty queue. Same floorplan scripts as P2; ``make place`` redid every stage.

.. image:: p3_placed.png

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - P3
   * - synthesized cells
     - 81,343
     - 81,269
   * - flops
     - 19,643
     - 20,054
   * - placed cells
     - 91,482
     - 91,260
   * - worst setup slack at SS (ps)
     - -25.3
     - -7.5
   * - TNS (ps)
     - -306.9
     - -34.4
   * - hold (ps)
     - +21.3
     - +21.7
   * - band density
     - 72.3%
     - 72.6%
   * - SLVT share
     - 6.5%
     - 7.7%

The core follows the synthesized area until the outline is frozen: 254.664 x 157.680 um
(40,155 um2, die 258.984 x 162.000 um), against 253.962 x 157.140 um in P2.

The walker's unit count grew by about 2,100 cells, and the placer's timing repair ended
elsewhere, so the total barely moved. Worst paths by unit::

    g_lane                 -5.3         1  g_lane[1].u_lane/u_offset_multiplier/u_total_sum/stored_q[15] -> g_lane[1].u_lane/block[55]
    u_iov                  -6.8         2  u_iov/u_allocator/stage1[214] -> u_iov/u_allocator/stage2[88]
    u_walker               -7.5         3  u_walker/u_multiplier/operand_b[15] -> u_walker/u_multiplier/partial[2][39]

The bypass from the node-buffer macros into the walker, which the walker's own synthesis
flagged, does not appear among the failing paths. The worst path is the walker multiplier's
partial-product stage. Not run: clock tree, routing and sign-off timing in CI.
