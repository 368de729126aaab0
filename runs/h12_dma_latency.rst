H12: one layout of both revisions for the DMA run-count check, the STATUS count and the skipped empty subarray
==============================================================================================================

Three RTL changes went into one new layout of both revisions, in the same outline, with the
same pins, pin order and macro placement:

* the DMA ports no longer read the handle directory: a run past the count is caught by the
  chunk's free bit, the run-start owner and a fill of count 0 that the run writer puts into the
  unused slots of the last chunk, so the first segment comes 5 cycles after the request with no
  bank conflict, whatever commits and invalidations do (commit eb324ea; before it, four ports
  that changed handle on every request saw 17 cycles, and a completion or an invalidation among
  four new handles 8 and 9);
* the free-chunk count of STATUS moves at the same edge as the valid-handle count (d66a9a0;
  before it, one read in a sweep across a completion returned 0x00020001);
* the final revision's walker skips a subarray node already marked empty without decoding it
  again (7f72a14; 2,521 cycles before, 937 after, for 100 structs over an empty subarray).

The testbench runs of both revisions pass with the new tests (bench run B7, ``FIGURE
dma_latency_cycles 5``), and the mutant check passes on both draws of both revisions
(``doc/design_review.rst``, Surviving mutants). The synthesized base has 81,243 cells against
82,029 before; the ports lost their cached entry and directory requests, and gained a 256-to-1
free-bit lookup each.

First layout
------------

Both revisions ran from the RTL to GDS with the flow of release 1.1 (commit f338d5c), at 8
threads. The base met every figure. The final revision did not:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - setup at SS, flow; sign-off
     - +6.4 ps; +14.3 ps
     - -4.5 ps (54 endpoints); **-12.9 ps** (48 endpoints, 173.7 ps in all)
   * - hold at FF, flow; sign-off
     - +9.4 ps; +9.2 ps
     - +9.9 ps; +10.5 ps
   * - worst port-register offset, own check at SS (bound 42.4 ps)
     - --
     - **+45.2 ps** (18 registers of one DMA port 0 segment leaf)

Sign-off's worst paths were the inputs ``dma1_seg_ready`` and ``dma2_seg_ready`` into the
segment registers (``remaining``, ``seg_data``) of DMA ports 1 and 2, which had always set the
final revision's margin (+8.8 ps in H11). Four causes, read from the reports:

* Sign-off's mean clock arrival, from which the port budgets count, was 322.7 ps at SS, the
  flow's 312.4 ps, so every input path read 10 ps worse in sign-off than in the flow.
* The setup flavor swaps stopped after their 50 rounds, and would have stopped anyway at the
  first path that no swap mends: the worst path, a lane adder into
  ``g_lane[0].u_lane/block[72]``, was all SLVT but for its capture flop, whose swap the hold
  guard took back. The segment inputs were never reached.
* The hold swaps had made segment registers LVT for their scan hops, which added about 7 ps of
  setup time at their own data pins. The design's worst setup slack, which a swap may not
  lower, did not show it.
* One leaf of DMA port 0's segment registers came 45 ps after the mean.

ECO trials
----------

Each trial reran the ECO stage alone on the first layout's filled database (``make -o``), at 8
threads; sign-off figures are the sign-off command's slack check on the resulting DEF.

.. list-table:: Final revision, setup at SS (worst, endpoints under zero)
   :header-rows: 1

   * - trial
     - change
     - flow
     - sign-off
   * - E1
     - 200 setup rounds instead of 50
     - -3.4 ps (44)
     - not run
   * - E2
     - an endpoint that no swap mends is set aside and the next worst taken, 300 rounds
     - -3.3 ps (2)
     - not run
   * - E3
     - E2, routed repair to 15 ps with area priced at 20 times the period share
     - -14.1 ps (235): the repair's only round was undone for too little gain
     - not run
   * - E4
     - E2, routed repair taking any gain (a second round kept)
     - -2.9 ps (2)
     - -6.0 ps (27)
   * - E5
     - E4, four repair rounds, port 0's late leaves SLVT before the repair (``ECO_VT_OFFSET`` 40)
     - -2.4 ps (5); own check 40.2 ps at SS, 32.4 ps at FF
     - not run
   * - E6
     - E5, paths from input ports aim at 15 ps (``ECO_VT_SETUP_INPUTS``), 600 rounds
     - -2.2 ps (4)
     - -5.6 ps (3)
   * - E7
     - E6, a hold swap of a flop keeps the setup of its data pin
     - -2.1 ps (4)
     - -3.5 ps (3)
   * - E8
     - E7, routed repair to 12 ps
     - -4.6 ps (4)
     - -3.4 ps (5)
   * - E9
     - E7, and an input path that no swap on it mends takes a later capture leaf, one flavor
       slower, where every port register of that leaf was 12 ps or more inside the bound
       (``ECO_VT_SKEW_ROOM``): sixteen DMA segment leaves from LVT to RVT
     - +0.5 ps (0); own check 40.1 ps at SS, 32.3 ps at FF
     - **+2.0 ps**; hold +9.0 ps

E2 showed that one stuck path had kept the swaps from the others; E4 that the repair's second
round paid; E5 that port 0's three late leaves, made SLVT ahead of the repair, bring the own
check inside the bound (44.5 ps on the filled layout, 40.2 ps after); E6 and E7 that the
input paths needed their own target and that the hold step had been costing them; after E7
every cell on the three paths still short was SLVT, so the last picoseconds came from the
capture clock in E9. The final revision's settings are those of E9 (``eco/final/settings.mk``,
commit 961a45e), and E10 after the release run RL3 splits the clock pins of a long leaf by
place (``rl3_release.rst``); the base keeps its own, and its ECO stage with the new code gave the same
figures (sign-off +14.3 ps of setup and +9.2 ps of hold, DEF md5 ``f0121ffb``).

What it cost and what stays open
--------------------------------

The final revision's setup margin in sign-off is +2.0 ps, against +8.8 ps in release 1.1. Its
worst paths are still the DMA segment inputs, every cell SLVT and sixteen of their capture
leaves one flavor slower; more would take a shorter ``seg_ready`` path in the RTL or a clock tree
that places those registers later. The own check's port-register offset is 40.1 ps at SS
(release 1.1: 37.9 ps). E3 and E8 are not used: E3's repair round was undone, and E8's deeper
repair bought no sign-off slack over E7. The flow's own extraction read the base's setup
8 ps below sign-off and the final revision's input paths up to 10 ps above it, so the flow's
figures were judged only through sign-off's slack check.

Port buffers of the base
------------------------

A first release run on commit 094a60d failed the base's electrical check: "2 ports meet logic
with no buffer or pad between: desc_data[6], dma0_req_valid". Timing repair had taken those
two ports' buffers out during H12's placement and routing (the filled layout already had
them bare), where they had 154.8 and 67.5 ps of setup slack. Every other check of that base
passed, ``clocks`` included. The ECO stage now gives such a port a buffer again (commit
6d07184): two BUFx2 cells, no router violation, sign-off's slack check +14.3 ps of setup and
+9.2 ps of hold as before, and the electrical check passes (base DEF md5 ``f948dd85``). The
final revision has no bare port but ``scan_en`` and ``test_mode``, which case analysis holds,
and its routed DEF stays E9's (``b9c003ec``, which that first start also rebuilt). The first
start was stopped after the base's sign-off; it is not a result.
