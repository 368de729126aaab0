H1: hold-repair cells and the clock tree of release 1.0
=======================================================

Run H1 measured the routed databases of release 1.0, rebuilt from a clean checkout of commit
20f8366: the base (run R5, routed DEF md5 ``bc301375``) and the final revision (run F6, md5
``bac3533c``). ``flow/hold_measure.tcl`` read each database with its extraction, once at FF in
shift mode and once at SS in functional mode (one corner a session), and
``flow/hold_report.py`` summed the tables (``make hold-report``, which wrote
``build/<run>/reports/hold_report.txt``). A hold-repair cell is one whose name hold repair gave
it (``hold`` and a number, under any hierarchy); each one's output is followed through further
hold cells to the pins it ends at.

Hold-repair cells
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - base (R5)
     - final revision (F6)
   * - instances without fill and taps
     - 105,501
     - 115,690
   * - hold-repair cells
     - 12,887 (12.2%)
     - 14,598 (12.6%)
   * - by cell
     - 10,131 BUFx2, 2,756 BUFx4
     - 7,263 HB1xp67, 5,860 BUFx2, 1,013 HB2xp67, 364 BUFx4, 65 HB3xp67, 30 HB4xp67, 3 others
   * - padding SI pins (scan hops) alone
     - 11,026
     - 13,026
   * - padding D pins alone
     - 1,274
     - 847
   * - padding other pins, or SI and other pins
     - 587
     - 725

Of the final revision's 8,407 HB cells, 8,371 are hold-repair cells and 36 are port input
buffers (below). The README and run record F5 gave "12,061 delay cells in run F6"; that figure
is not a count of F6's routed database and cannot be traced to one. The figures above replace it.

Scan hops
---------

Each SI pin was followed back through hold cells to the cell that launches it. The arrival
difference is the capture flop's late clock arrival less the launch flop's early one at FF, with
the derates and before the credit for their common clock path.

.. list-table:: Base (R5), 20,040 hops at FF
   :header-rows: 1

   * - launch and capture
     - hops
     - padded
     - hold cells
     - arrival difference
     - distance
   * - same leaf
     - 6,348
     - 0
     - 0
     - 26.1 ps
     - 2.7 um
   * - same clock gate, other leaf
     - 781
     - 3
     - 3
     - 26.7 ps
     - 4.7 um
   * - both ungated, other leaf
     - 2,610
     - 231
     - 237
     - 26.0 ps
     - 5.4 um
   * - other clock gate
     - 9,567
     - 7,467
     - 10,729
     - 26.2 ps
     - 4.0 um
   * - launched through a repair buffer
     - 734
     - 122
     - 148
     - --
     - 5.1 um

The final revision reads alike: none of its 6,179 same-leaf hops is padded, and 7,871 of its
9,359 hops between different clock gates take 12,536 hold cells.

The hops are short (2 to 5 um) and the arrival difference is about 26 ps whatever the two
flops share; what decides is the credit for the common path. Two flops on one leaf share the
whole tree but the leaf's own wire, and get the derates back; two flops under different gates
share only the trunk, so the derates on some 200 ps of branch at FF, the 8 ps of hold
uncertainty and the flow's 5 ps margin have to be padded with one or two buffers. The chains
were stitched in serpentine bands after global placement, before the tree existed, so 48% of
the base's hops crossed clock gates. That is the cause; the repair only answers it.

Clock tree
----------

From the register table at SS (each register's insertion delay midway between its early and
late arrival, as the port-register check takes it):

.. list-table::
   :header-rows: 1

   * - figure
     - base (R5)
     - final revision (F6)
   * - clk registers
     - 19,988 (with the 21 SRAMs and 63 gates, 20,009 as the port-register check counts)
     - 21,214
   * - insertion min, mean, max at SS
     - 303.3, 319.4, 378.1 ps
     - 302.4, 318.2, 374.2 ps
   * - skew (max less min)
     - 74.9 ps
     - 71.8 ps
   * - depth in cells from the port
     - 7 to 10 (9 for 67%)
     - 7 to 9 (8 for 76%)
   * - tree cells, clk and pclk
     - 1,272: 618 BUFx8, 356 BUFx4, 235 BUFx12f, 63 ICGx1
     - 1,515: 744 BUFx4, 360 BUFx8, 338 BUFx12f, 10 BUFx16f, 63 ICGx1

The groups that set the skew are the gated ones: the ungated registers (7,904 in the base) lie
at 303 to 336 ps, while the xbar banks' read gates and the DMA ports' FIFO-entry and segment
gates average 337 to 354 ps. The base's last 7 registers, at 378 ps, hang on a clock-pin buffer
that the ECO stage put below their leaf for clock slew at TT (``eco_clkbuf42410``), a whole
stage late; the final revision feeds such buffers from the leaf's input already. On the
clock-tree stage's estimated wires the base's tree read 315 to 345 ps (skew 29.5 ps); extraction
put the ungated registers 13.5 ps earlier and the gated groups of the xbar and the DMA ports 2
to 14 ps later than the estimate.

Port buffers that are delay cells
---------------------------------

The final revision's 36 HB1xp67 cells named ``input`` plus a number are the port input buffers
that placement's ``buffer_ports`` put in as buffers. Hold repair resized them: one at the clock
tree stage and 35 at the routing stage's repair on global routes, in the window in which the
flow frees the delay cells for hold repair (``free_hold_cells``). Of the 36, 35 are on the
request inputs of DMA ports 1 to 3 (``dma<n>_req_handle``, ``_run`` and ``_valid``) and one on a
``scan_in``; each drives further hold cells: the port budgets count from the
mean clock arrival, and registers behind these ports come up to 40 ps after it. Padding there is
right, but a port buffer should stay a buffer: the hand-off models quote its pin and its delay,
and the library's delay cells are barred from every use but hold padding for their weak drive.
