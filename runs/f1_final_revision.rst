F1: the final revision, first flow in the base's outline
========================================================

Run F1 is the final revision's first full flow: the base RTL with the subarray patch of
commit 4ed6dd4, synthesized and laid out by the base's scripts and settings unchanged
(``make REVISION=final``, 8 threads). The floorplan script found the macros and pins by query
and put them where the base has them. The flow took 21 minutes from synthesis to the final
DEF.

Synthesis gave 87,809 cells against the base's 82,050 (87,788 against 82,029 by unit), +7.0%,
of which the decoder is 5,489 cells and 1,176 flops. The requirements estimate about 8%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup, SS (ps)
     - TNS (ps)
     - hold, FF (ps)
     - base (R5)
   * - placed
     - -26.1
     - -306.6
     - +21.3
     - +6.3, hold +21.3
   * - clock tree
     - -42.3 (312 endpoints)
     - -2,856
     - +3.4
     - -2.6, hold +5.6
   * - global route, before repair
     - -283.2 (1,160 endpoints)
     - -80,082
     - -60.6
     - -244.7, hold -40.0
   * - global route, after repair
     - -34.7 (319 endpoints)
     - -3,355
     - -60.6
     - -15.3
   * - filled, after routed repair
     - +0.7
     - 0
     - +6.1
     - +0.9
   * - final, after the ECO stage
     - +2.0
     - 0
     - +3.6
     - +2.9, hold +9.0

The worst placed paths are the base's own: the allocator's span tree (-26.1), the DMA ports'
index check (-17.9), the coalescer's carried run (-17.8), the node buffer's chained read
(-12.3) and the walker's old multiplier (-10.2). The decoder's worst placed path is +35.2 ps.
At the clock tree the coalescer's carried run and the walker's multiplier lead. Repair on
global routes left -34.7 ps and hold misses of up to 60 ps on the DMA FIFO entries' scan
inputs, where the repair reported rows too packed for its hold buffers::

   [INFO RSZ-9481] The rows are packed where 966 fixes of hold want their cells: those that make
   way cost setup, and pass after pass is undone.

Detailed routing ended with 0 router violations, and the repair rounds on extracted wires
closed setup and hold. The ECO stage split three clock nets for pins over 55 ps at TT. The
flow's global route reports 875 tracks over the adjusted capacity on 861 gcell edges, all with
free tracks, as the base's did (901).

Placement and the ledger (``place_regions.txt``)::

   region                         free_um2     cell_um2    cells  density
   row strip                        4629.4       3036.0    16512    65.6%
   band and port block             19156.7      12804.7    82046    66.8%

Own checks on the routed layout (``check_floorplan.py``, ``check_cells.py``,
``check_revisions.py``)::

   PASS  utilization            65.7% standard cells over core less macros (limit 66.0%, outline fixed)
   PASS  scan chains            lengths [2651, 2651, 2651, 2651, 2651, 2651, 2651, 2651] on clk and 58 on pclk, 0 scan flops outside
   PASS  SLVT share 8.71% of 114962 instances (limit 25.0%)
   INFO  utilization 66.73%: 17576.5 um2 of cells and taps over 43543.1 um2 of core less 17204.9 um2 of macros
   PASS  macros  21 in the base, 21 in the final revision, compared by name, master, origin and orientation, 0 differing

The macro comparison was seen to fail on a copy of the base's DEF with one run macro moved by
one M4 track (48 nm) and on one with a macro mirrored::

   FAIL  u_iov/u_run_bank1/u_macro: ('fakeram_256x128', (32508.0, 2160.0, 'N')) in the base, ('fakeram_256x128', (32556.0, 2160.0, 'N')) in the final revision
   FAIL  macros  21 in the base, 21 in the final revision, compared by name, master, origin and orientation, 1 differing

The routed layout holds 114,962 cells (the base 105,480), with 18,395 repair buffers and 7,566
repair inverters. The placed layout is in ``f1_placed.png`` (macros in green, standard cells in
grey, the M5 straps drawn over them).

Sign-off SF1, the whole command on F1 (``-j 8``, 60 minutes, before the GDS had been written;
DRC and LVS then ran on their own, SF1d, and passed)::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 24 pins over; worst u_xbar/g_bank[2].u_bank/read_run[34]$_DFF_P_/SE 0.3283 ns (at most 0.32)
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.002224 ns (at least 0), dma2_seg_ready to g_dma_port[2].u_dma_port/u_segment/seg_data[26]$_DFFE_PP_/D; 1 of 44266 endpoints miss
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk: 0.055911 ns (at most 0.04235), g_dma_port[0].u_dma_port/u_segment/seg_data[3]$_DFFE_PP_/CLK at 0.3772, mean 0.3213; 40 of 1065 port registers over
   PASS  frozen       3 of 3 items passed
   PASS  bench        14 of 14 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   figures: synth_cells=87788 cell_area_um2=17301 power_mw=129.23 setup_slack_ns=-0.002224 hold_slack_ns=9e-05

Every other check passed, and [frozen] found the pins, their order and the outline unchanged from
the base's routed DEF. Three causes:

* The scan enable's leaf ``net667`` runs along the bank row to the read registers of banks 0 to 6.
  The router's extraction gave its far pins 252 ps at SS and sign-off's gave 328 ps, so the flow's
  repair, which aims 10% under the limit, never saw it.
* Port 0's segment registers hang below their clock gate on a subtree whose first stage (a BUFx8
  driving 51.5 fF) has 94 ps of slew at SS and takes 83 ps to the next stage, against about 36 ps
  in the other ports. Those 40 registers arrive 48 to 56 ps after the mean of the port registers.
* The worst setup path runs from ``dma2_seg_ready`` (425 ps of budget from the mean clock arrival)
  through the seg_ready enable to port 2's segment register, whose clock arrives 20 ps before that
  mean. The router's extraction gave it +2.0 ps and sign-off's -2.2 ps.

Closure attempts F2 to F4
-------------------------

Each attempt changed one thing for a cause found above, and kept the floorplan, pins and macros
of the base.

F2, a setup margin of 10 ps for the repairs after the clock tree and on routed wires, against the
4.2 ps by which sign-off read the worst path below the router. The tree stage and the repair on
global routes then spent more cells, hold repair on the DMA FIFOs' scan inputs found the rows
packed, and the filled layout came out at -12.7 ps with 50 endpoints failing (F1: +0.7 ps). The
margin made the repair worse, so it was dropped.

F3, F1's routed layout with an ECO stage of the final revision's own: the scan enable leaf split
(39 pins over 200 ps at SS in the router's extraction, one buffer at their centre) and one round of
repair on the routed wires aiming at +6 ps. The repair fell short of its aim (+1.1 ps in the flow),
and inserted 2,256 hold buffers. Sign-off ``--only slack,electrical`` on F3::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.001048 ns (at least 0), dma2_seg_ready to g_dma_port[2].u_dma_port/u_segment/stride[8]$_DFFE_PP_/D; 1 of 44266 endpoints miss
   figures: setup_slack_ns=-0.001048 hold_slack_ns=0.000424

The split cleared the slew, and the seg_ready miss shrank from 2.2 to 1.0 ps.

F4, F3's stage with the slow tree stages upsized as well: 16 tree buffers whose output slew
passed 70 ps at SS became BUFx16f, port 0's segment subtree among them. The project's port-clock
check then put the worst port register 43.4 ps after the mean, one register over the bound of
42.4 (F1: 55.5 ps, 41 over), and two rounds of routed repair left -0.5 ps in the flow (F3: +1.1),
since the faster subtrees capture earlier.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, flow (ps)
     - hold, flow (ps)
     - port skew, own check (ps)
     - sign-off
   * - F1
     - base scripts and settings
     - +2.0
     - +3.6
     - 55.5 (41 over)
     - SF1: setup -2.2, hold +0.1, slew 328 ps, port skew 55.9
   * - F2
     - setup margin 10 ps from the clock tree on
     - -12.7 (filled)
     - +3.8
     - not measured
     - not run
   * - F3
     - ECO: scan enable split, routed repair to +6 ps
     - +1.1
     - +6.0
     - not measured
     - setup -1.0, hold +0.4, electrical passed
   * - F4
     - F3 and slow tree stages upsized
     - -0.5
     - +5.8
     - 43.4 (1 over)
     - SF2, below

Sign-off SF2 on F4 (whole command, ``-j 6 --record``, commit 60ac7cb, beside a CI run). The
session stopped before the run ended, after these checks, so it gave no verdict and recorded no
figures::

   PASS  frozen       3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        41 of 42 items passed
           fail setup/func/SS: -0.000551 ns (at least 0), dma0_seg_ready to g_dma_port[0].u_dma_port/u_segment/remaining[0]$_DFFE_PP_/D; 1 of 44266 endpoints miss
   PASS  coverage     8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       15 of 15 items passed

Not reached: power, routing, gatesim, ir, rtl, drc, mutants, clocks and the rest. The CI run on
a clean clone rebuilt F4 to the same final DEF (md5 ``4fd8892c``) and the base to its signed-off
one (md5 ``bc301375``). After three attempts the setup miss (-0.55 ps) and the port-register
offset (55.9 ps in SF1, 43.4 ps in the own check on F4) stay in ``signoff/pending``. The cause
common to both is the final revision's clock subtrees of the DMA port registers, which spread
the registers' arrival around the mean that the seg_ready budget counts from.
