H2 to H8: scan order on the clock tree, clock gates and margins
===============================================================

Runs H2 to H8 laid both revisions out again from their release 1.0 placements, which stay
byte-identical (the base's placed DEF md5 ``a37a1de4`` in each), with no RTL change. Each row of
the table is one run of the clock-tree, routing and ECO stages at 8 threads, measured as run H1
was (``make hold-report``, ``make check-port-clocks``, ``flow/check_cells.py``). Setup and hold
are the flow's own figures on its extraction; sign-off's are in runs S7 and SF4
(``s7_sf4_signoff.rst``).

What each run changed
---------------------

* **H2, scan order on the tree.** The clock-tree stage orders the chains again once the tree is
  built, before hold repair (``flow/scan_order.tcl``): flops are grouped by clock gate and leaf,
  the nearest leaf of the current gate comes next, and within a leaf the nearest flop. The chains
  keep their ports, clocks and lengths (2,497 or 2,498 and 58 flops in the base, 2,651 and 58 in
  the final revision), and the listing that the scan shift simulation reads is written again.
  A repair buffer that drove only an old SI net is removed (one in each revision).
* **H3, clock gates and margins.** The clock gates become ICGx3 before the tree is built
  (``CTS_CLOCK_GATE_CELL``); setup repair at the tree and routing stages keeps 5 ps in hand
  (``SETUP_SLACK_MARGIN``); the base's ECO stage takes over the final revision's setup repair
  rounds to 6 ps and its clock-pin buffers fed from the leaf's input. The routing stage's hold
  repair keeps the port buffers untouched (``flow/hold_repair.tcl``); H3's tree stage did not
  yet, so six port buffers of the final revision are still delay cells there.
* **H4.** The tree stage's hold repair keeps the port buffers too; the base takes the final
  revision's feed of late port-register leaves from one stage higher (``PORT_CLOCK_LATE``); the
  final revision no longer makes its slow tree buffers the largest in the ECO stage
  (``ECO_TREE_SLEW``), which cost H3 24.7 ps of setup. H4 lost setup in the ECO stage all the
  same (base -4.7 to -7.8 ps, final revision +8.3 to -8.9 ps): ICGx3 has the larger clock pin,
  so the nets that feed the gates passed the clock pins' slew bound at TT, and the ECO stage's
  clock-pin buffers moved whole gated groups (in the base, 18 gate inputs and one register on
  four nets).
* **H5.** Back to ICGx1 for every gate, with H3's setup margins, the base's ECO repair rounds
  and H4's port buffers; the base's port-register leaves and the final revision's ECO settings
  as in release 1.0. The ECO stage split one net in each revision and cost nothing; the flow
  reads +6.5 ps (base) and +7.3 ps (final revision), against release 1.0's +2.9 and +2.9.
  But the final revision's DMA port 1 segment registers, behind their clock gate, came up to
  52.9 ps after the mean clock arrival (15 registers over 42.4 ps), and the base's 27.9 ps.
* **H6.** The four DMA segment gates alone become ICGx3 (``CTS_CLOCK_GATES``). In the base the
  whole tree changed with them: those gates' branches had set the depth that every other branch
  was padded to, and the tree came out two levels shallower (depth 5 to 8 against 7 to 10), with
  968 tree cells against 1,272, a mean insertion delay of 279.3 ps against 319.4 and a skew of
  67.9 ps against 74.9. In the final revision the segment registers swung from 52.9 ps late to
  42.8 ps early, and their input paths (``dma<n>_seg_ready``) lost 19.7 ps of setup. The base
  keeps H6's layout.
* **H7, final revision.** Its segment gates take the size between, ICGx2. The routed layout
  read +4.9 ps before the ECO stage; the ECO stage's enlarged tree buffers (13 over 70 ps at SS)
  moved their subtrees earlier and took setup to -9.3 ps, with two registers 42.7 ps after the
  mean (insertion 264.3 to 347.4 ps, mean 303.3).
* **H8, final revision.** As H7 without the enlarged tree buffers (``ECO_TREE_SLEW`` no longer
  set), a whole clock-tree, routing and ECO run whose layout before the ECO stage read as H7's:
  setup +4.9 ps, hold +9.0 ps, 3,523 hold-repair cells, port registers at most 37.9 ps after
  the mean. The final revision keeps H8's layout.

Trials
------

Before H3, the clock-tree stage alone ran on the base's placement at 4 threads
(``make trial-cts``), each measured on estimated wires at SS:

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - insertion min, mean, max
     - skew
     - tree cells
     - hold buffers
     - setup at the stage
   * - reference (H2's tree stage)
     - none
     - 315.1, 329.0, 344.5 ps
     - 29.5 ps
     - 1,271
     - 35 and 900
     - -1.7 ps
   * - T1
     - clock gates ICGx3
     - 291.9, 305.1, 323.7 ps
     - 31.9 ps
     - 1,221
     - 222 and 998
     - -4.4 ps
   * - T2
     - as T1, tree without BUFx4, with BUFx16f
     - 289.1, 302.0, 316.9 ps
     - 27.8 ps
     - 1,180
     - 106 and 1,003
     - -5.6 ps

T1 took 24 ps off the mean insertion delay; T2 three more, for a deeper tree in places (depth
up to 10) and no hold gain, so H3 took T1 alone.

A second trial ran the router's own clock-tree repair, with a skew bound of 30 ps, on H2's
routed base; it reroutes and extracts. Its round changed 1,591 clock cells and connections and
was taken back (a one-off script, not kept in the repository), since it broke hold by 52.7 ps and setup by 16.6 ps on paths that the earlier
repairs had balanced to the standing tree. Evening the tree out after routing would need hold and setup repaired again; it
was not pursued.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - H1 (release 1.0)
     - H2
     - H3
     - H4
     - H5
     - H6, final H8
   * - base: hold-repair cells
     - 12,887
     - 2,538
     - 3,000
     - 2,360
     - 2,450
     - 2,132
   * - base: on scan hops (SI alone)
     - 11,026
     - 121
     - 148
     - 141
     - 129
     - 134
   * - base: insertion min, mean, max at SS; skew
     - 303.3, 319.4, 378.1; 74.9 ps
     - 301.0, 318.9, 389.7; 88.7 ps
     - 252.0, 291.6, 381.4; 129.4 ps
     - 254.3, 292.2, 339.1; 84.7 ps
     - 300.9, 319.9, 387.3; 86.4 ps
     - 260.9, 279.3, 328.8; 67.9 ps
   * - base: setup at SS, hold at FF (flow)
     - +2.9, +9.0 ps
     - +1.4, +7.2 ps
     - -0.7, +8.8 ps
     - -7.8, +8.0 ps
     - +6.5, +9.0 ps
     - +6.5, +8.8 ps
   * - base: utilization with taps
     - 61.74%
     - 58.71%
     - 58.88%
     - 58.83%
     - 58.67%
     - 58.38%
   * - base: port-register offset, own check
     - 24.3 ps
     - not run
     - 40.0 ps
     - 35.4 ps
     - 27.9 ps
     - 33.8 ps
   * - final: hold-repair cells
     - 14,598
     - 2,657
     - 2,466
     - 2,531
     - 3,365
     - 3,523
   * - final: on scan hops (SI alone)
     - 13,026
     - 159
     - 135
     - 135
     - 172
     - 144
   * - final: insertion min, mean, max at SS; skew
     - 302.4, 318.2, 374.2; 71.8 ps
     - 300.9, 321.4, 380.8; 79.9 ps
     - 261.3, 294.0, 343.2; 81.8 ps
     - 260.7, 294.4, 336.4; 75.7 ps
     - 301.1, 320.6, 390.2; 89.2 ps
     - 286.3, 303.9, 348.3; 62.1 ps
   * - final: setup at SS, hold at FF (flow)
     - +2.9, +9.3 ps
     - -6.6, +8.6 ps
     - -18.7, +9.0 ps
     - -8.9, +9.0 ps
     - +7.3, +9.0 ps
     - +4.9, +9.0 ps
   * - final: utilization with taps
     - 66.19%
     - 63.10%
     - 62.95%
     - 63.17%
     - 63.26%
     - 63.24%
   * - final: port-register offset, own check
     - 40.0 ps
     - not run
     - 34.5 ps
     - 39.7 ps
     - 52.9 ps (15 registers over 42.4)
     - 37.9 ps

Skew that remains
-----------------

In H6 the base's registers lie 260.9 to 328.8 ps at SS (skew 67.9 ps; sign-off's clock skew
64.0 ps in S7), against the tree's limit of 30 ps on estimated wires. On those wires the tree
stage itself reads about 30 ps; the rest comes at extraction. By clock gate, the walker's stack
slots come earliest (means 271 to 273 ps, 277 registers each) and the xbar banks' read gates
and a DMA port FIFO entry latest (means 297 to 307 ps): the extraction puts ungated and stack
registers some 13 ps earlier than the estimate, and the gated groups along the bank row and the
DMA port block up to 14 ps later (H2's comparison of the same tree on estimated and extracted
wires). The trial above shows that evening the tree after routing breaks the hold and setup
repairs that were made against it; the fix would have to come before them, from a better
estimate of those branches' wires.

Hold margin
-----------

Hold repair pads to ``HOLD_SLACK_MARGIN`` (5 ps) above the constraints' 8 ps of hold
uncertainty. The measured difference between the flow's worst hold at FF, on its own
extraction after the ECO stage, and sign-off's is under 1.2 ps:

.. list-table::
   :header-rows: 1

   * - layout
     - after repair on global routes
     - routed and extracted, before the ECO stage
     - final, flow
     - sign-off
   * - base, release 1.0 (R5)
     - +6.8 ps
     - +9.4 ps
     - +9.0 ps
     - +9.8 ps (S6, RL1)
   * - final revision, release 1.0 (F6)
     - +5.1 ps
     - +9.6 ps
     - +9.3 ps
     - +9.2 ps (SF3, RL1)
   * - base, H6
     - +6.6 ps
     - +7.5 ps
     - +8.8 ps
     - +8.7 ps (S7)

So the margin is not spent on the flow's error against sign-off. It is there for the steps
after the last repair on each database: the repair on global routes reads hold 1 to 4.5 ps
lower than the extraction that follows, and the ECO stage edits clock pins after the routed
repair. In every run the worst hold path ends up above the margin, on a path that no repair
touched (in H6, a scan hop within one leaf at +8.7 ps). A smaller margin was not tried.
