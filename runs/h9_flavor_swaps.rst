T3 and H9 to H11: threshold flavor swaps in the ECO stage
=========================================================

After runs H6 (base) and H8 (final revision), three of release 1.1's margins stood below
release 1.0's: hold at FF in both revisions (+8.7 ps against +9.8, +8.9 ps against +9.2) and
setup at SS in the final revision (+4.3 ps against +4.6). A fourth, the base's port-register
clock offset (33.8 ps in the own check against 24.3), had been missed by the clock-gate sizes
of runs H4 to H6. These runs take the last picoseconds from threshold flavor swaps on the
routed layout (``flow/vt_swap.tcl``): a cell is exchanged for its twin of another flavor, which
has the same footprint, pins and pin shapes, so no cell moves and no wire changes. Every run
started from the filled layouts of H6 and H8 (the clock-tree and routing stages are those runs'),
at 8 threads; sign-off figures come from the sign-off command's slack check alone
(``signoff run --only slack``), run on each layout.

What the hold paths were
------------------------

A session with both corners on the routed H6 and H8 layouts listed the hold endpoints under
11 ps at FF: 41 in the base and 31 in the final revision, in both modes alike. All but the
input-port paths were scan hops whose launching flop is an SLVT ``SDFHx1`` with 47 to 175 ps of
setup slack on its output, mostly DMA segment registers (``seg_data``) and, in the final
revision, the walker's subarray and multiplier registers. Hold repair leaves them, since it
stops at its margin of 5 ps. The library's ``SDFHx1`` takes 22.9 ps from clock to QN at FF as
SLVT and 26.8 ps as LVT (cell_fall, first row), 40.7 and 52.0 ps at SS. The input-port paths
(``apb_addr``, ``apb_wdata`` into the APB core registers, 9.3 to 11 ps) run through RVT port
buffers, the slowest flavor already, into RVT flops, whose D hold constraint is the most
negative of the three flavors.

The worst setup path of the final revision ran from the node buffer's ``u_bank_b_high`` SRAM,
whose clock pin hangs on its own BUFx4 (LVT) driving 25 fF at 85 ps of slew, into
``u_walker/build_root``; every cell between them was SLVT already.

Runs
----

* **T3, trial.** The swaps in a session of their own on the finished H6 and H8 layouts,
  written out as DEFs for the slack check: launching flops of hold paths under 11 ps at FF to
  the next slower flavor, cells of setup paths under 7 ps at SS to SLVT, each kept only where
  neither worst slack of any scene fell. Base: 27 flops for hold, 1 flop for setup. Final
  revision: 18 flops for hold (2 taken back, as they cost setup), the ``build_root`` flop, the
  SRAM's clock buffer, a DMA segment flop and a DMA counter flop for setup.
* **H9 (commit 144369a).** The swaps in the ECO stage, after the repair on routed wires
  (``ECO_VT_HOLD`` 11 ps, ``ECO_VT_SETUP`` 7 ps), and, ahead of that repair, leaves whose port
  registers came over 20 ps after the mean clock arrival as SLVT (``ECO_VT_OFFSET`` 20 ps), so
  that the repair mends what the earlier clock costs. In the base three DMA segment leaves
  were swapped; the own check read the worst port register at 22.1 ps after the mean at SS and
  28.8 ps at FF (33.8 and 33.4 ps on H6). In the final revision 21 leaves of the DMA port 1
  segment group were swapped and the flow read +4.0 ps of setup, so the final revision was
  run again without them before any sign-off check.
* **H10.** No port-register leaves in either revision (``ECO_VT_OFFSET`` empty); the rest as H9.
* **H11 (commit b081598).** As H10, and a swap for setup must also leave every hold path
  through its cell at the hold target of 11 ps or at what it had. In H10 the setup step had made
  the final revision's RVT flop ``u_walker/u_multiplier/partial[2][38]`` SLVT; the flow's worst
  hold did not fall, but sign-off read that flop's scan hop at +8.8 ps. The base's layout is
  H10's (DEF md5 ``c398f0cb``), the final revision's changed (``20c7a048``). Both keep H11.

.. list-table:: Flow and sign-off slack check, ps (setup at SS, hold at FF)
   :header-rows: 1

   * - run
     - base swaps
     - base, flow
     - base, sign-off
     - final swaps
     - final, flow
     - final, sign-off
   * - H6 / H8
     - none
     - +6.5, +8.8
     - +6.5, +8.7 (S7)
     - none
     - +4.9, +9.0
     - +4.3, +8.9 (SF4)
   * - T3
     - 27 hold, 1 setup
     - +7.4, +10.0
     - +6.52, +10.24
     - 18 hold, 4 setup
     - +7.0, +9.3
     - +8.84, +9.44
   * - H9
     - 26 hold, 3 setup, 3 leaves
     - +7.3, +10.0
     - **+3.34**, +10.24
     - 17 hold, 8 setup, 21 leaves
     - +4.0, +9.3
     - not run
   * - H10
     - 26 hold, 1 setup
     - +7.4, +10.0
     - as H11
     - 19 hold, 5 setup
     - +6.3, +9.3
     - +8.84, **+8.78**
   * - H11
     - 26 hold, 1 setup
     - +7.4, +10.0
     - +6.52, +10.24
     - 19 hold, 5 setup
     - +7.0, +9.3
     - +8.84, +9.44

In H9 sign-off's worst setup paths were the inputs ``dma1_seg_ready`` and ``dma2_seg_ready``
into the segment registers whose leaves had been sped up: their port budgets count from the
mean clock arrival, and the registers had met them on their late clock. The flow read those
paths at +7.3 ps and over. The port-register offset and the input paths' setup trade directly
there, and release 1.0's +5.0 ps of setup weighs more than the offset's margin, which is in
bound either way; so no revision sets ``ECO_VT_OFFSET`` (the code stays, as a setting).

In H11, sign-off's worst setup paths are DMA segment inputs in both revisions
(``dma1_seg_ready`` into ``stride[1]`` of DMA port 1 in the base, ``dma2_seg_ready`` into
``remaining[18]`` of port 2 in the final revision), and its worst hold paths scan hops into an
RVT ``stride`` register (``seg_data[22]`` to ``stride[18]`` of port 1, base; ``seg_data[25]`` to
``stride[24]`` of port 0, final revision), whose launching flops were LVT already.

What the swaps cost and change
------------------------------

No cell moved and no wire changed in the swaps, so the hold-repair cells (2,132 and 3,523),
cell area, utilization and the clock tree are those of H6 and H8. The base's swaps are all
flops (26 SLVT to LVT, one RVT to SLVT); the final revision's 19 flops SLVT to LVT, and for
setup two flops, two AO332x1 gates and the SRAM clock buffer to SLVT. The SLVT share falls a
little (base 9.36% of 94,724 instances in the own check). Leakage changes with the flavors; the
release run's power split (``rl2_release.rst``) gives the figures.

The port-register offset miss of the base therefore stands after four attempts: the clock
gates' sizes in H4, H5 and H6, and the sped-up leaves of H9, which met the offset at SS but cost
the input paths' setup margin. Its best figure in the own check is H5's 27.9 ps, and H9's 22.1 ps
at SS (28.8 ps at FF) with setup at +3.3 ps.
