P2: trial placement at two lanes
================================

The same RTL with ``LANES`` = 2, synthesized and placed by ``make place`` (about 4 minutes
on 8 threads). Two runs from the same inputs gave identical netlists and DEFs.

.. image:: p2_placed.png

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - walker
     - 25,009
     - 6,830
     - 3,934
   * - DMA ports
     - 23,147
     - 4,976
     - 3,672
   * - IOV cache
     - 16,965
     - 3,812
     - 2,306
   * - lanes
     - 6,584
     - 1,138
     - 1,049
   * - coalescer
     - 5,140
     - 1,154
     - 742
   * - crossbar, ingest, APB, top level and the rest
     - 4,498
     - 1,733
     - 714
   * - total
     - 81,343
     - 19,643
     - 12,416

Placed: 91,482 cells (with scan flops, port buffers and repair). Six lanes gave 120,582 in
run P1, and three would give about 99,000, so two lanes is nearest the planned 80,000. We
correct the planned size to about 91,500 placed cells. The walker's 16 frames, the DMA
ports' run FIFOs and the first-chunk flops of every handle hold most of the flops, and none
of them scales with ``LANES``.

Floorplan
---------

The core is 253.962 x 157.140 um (die 258.282 x 161.460, 1.600:1), sized at 61% from the
synthesized cell area plus the scan flops' growth. Macros and ledgers from
``reports/macro_plan.txt`` and ``reports/place_regions.txt``::

    port block        x  232.092 ..  256.122
    bank row          y    2.160 ..   86.160
    channel bank_pair0     x   18.880 ..   30.226 (11.35 um, 9.35 um of rows)
    channel start_stacks0  x   56.366 ..   62.039 (5.67 um, 3.67 um of rows)

    region                         free_um2     cell_um2    cells  density
    row strip                        3665.0       2583.6    14596    70.5%
    band and port block             16522.9      11945.5    76886    72.3%

The band holds 72.3% at the base revision. The DMA ports' FIFO and segment logic
(1,602 um2) spilled from the 24-um port block into the row channels, which the ledger counts
in the row strip.

Tracks across the bank row (floorplan ledger): M6 has 1,328 east-west tracks, 118 taken by
supply vias and 1,210 free, against 640 for the four read buses. The trial global route put
at most 923 M6 nets across one gcell column of the row (mean 170). The router's own estimate
says the design will route; its tightest spot asks 123% of the easy capacity and 14% of the
die asks over 100%.

Timing
------

Worst setup slack -25.3 ps, TNS -306.9 ps, 38 failing endpoints; hold +21.3 ps (ideal
clocks). SLVT is 6.5% of instances. By unit (``reports/place_timing_by_unit.txt``)::

    unit               worst_ps   failing
    u_iov                 -25.3        17
    u_walker               -9.6         8
    g_lane                 -8.4         2
    g_dma_port             -1.4         2

The worst path runs inside the allocator's span tree, from one level's register through a
carry chain, a compare and a select into the next level (``reports/place_timing.txt``)::

    105.8  105.8 ^ u_iov/u_allocator/stage1[334]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    101.5  249.2 v u_iov/u_allocator/_07834_/SN (FAx1_ASAP7_75t_L)
     ...
     14.3  805.7 ^ u_iov/u_allocator/_12849_/Y (INVx1_ASAP7_75t_L)
            -25.3   slack (VIOLATED)

This is inside the -42 ps allowed at placement. A further register level in the span tree
would remove it at the cost of one more cycle before the span is current; that change waits
for the clock tree, where the other paths' margins will be known.

Not run: clock tree, routing, parasitics, sign-off timing, IR drop.
