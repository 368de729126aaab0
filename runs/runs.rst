Runs
====

One row a run that decided something. Slack is at SS with ideal clocks, 5% derates and 25 ps
of setup uncertainty; the stage is the last one the run reached. Overflow and DRC wait for
global and detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``LANES``
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core (um2)
     - placed cells
     - record
   * - P1
     - working tree before b87becf
     - 6
     - placement
     - -27.1
     - -164
     - +21.3
     - not routed
     - not routed
     - 46,772
     - 120,582
     - p1_six_lanes.rst
   * - P2
     - 2d35be3
     - 2
     - placement
     - -25.3
     - -306.9
     - +21.3
     - not routed
     - not routed
     - 39,908
     - 91,482
     - p2_two_lanes.rst
   * - P3
     - 843a0e2
     - 2
     - placement
     - -7.5
     - -34.4
     - +21.7
     - not routed
     - not routed
     - 40,155
     - 91,260
     - p3_walker_setups.rst
   * - R1
     - route scripts as first committed, RTL of P2
     - 2
     - detailed route, fill, GDS (development run)
     - -80.0
     - -2,787
     - not examined
     - congestion at the east channel
     - 4
     - 39,908
     - 188,621 with fill
     - r1_first_route.rst
   * - R2
     - 2584556 (RTL of 843a0e2), outside CI
     - 2
     - detailed route, fill, GDS
     - +4.3 (extracted, clock tree built)
     - 0.0
     - +7.7 (FF)
     - none
     - 4
     - 40,155
     - 105,028 without fill
     - r2_first_route.rst
   * - R3
     - working tree before 8b4f55c
     - 2
     - detailed route, fill, GDS
     - -3.8 (extracted)
     - -3.8
     - +6.0 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - r4_fixed_outline.rst
   * - R4
     - 8b4f55c
     - 2
     - detailed route, fill, GDS
     - +0.9 (extracted)
     - 0.0
     - +9.4 (FF)
     - none
     - 0
     - 43,543
     - 105,479 without fill
     - r4_fixed_outline.rst
   * - R5
     - b3961f5
     - 2
     - ECO after fill, GDS
     - +2.9 (extracted)
     - 0.0
     - +9.0 (FF)
     - none
     - 0
     - 43,543
     - 105,480 without fill
     - r5_clock_eco.rst
   * - F1
     - 4ed6dd4 (final revision)
     - 2
     - ECO after fill, GDS
     - +2.0 (extracted)
     - 0.0
     - +3.6 (FF)
     - none
     - 0
     - 43,543
     - 114,962 without fill
     - f1_final_revision.rst
   * - F2
     - F1 with a setup margin of 10 ps
     - 2
     - fill
     - -12.7 (extracted)
     - -201.9
     - +3.8 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - f1_final_revision.rst
   * - F3
     - F1 with its own ECO stage
     - 2
     - ECO after fill
     - +1.1 (extracted)
     - 0.0
     - +6.0 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - f1_final_revision.rst
   * - F4
     - 99e2125 (final revision)
     - 2
     - ECO after fill, GDS
     - -0.5 (extracted)
     - -0.5
     - +5.8 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - f1_final_revision.rst
   * - F5
     - working tree before 29a6a07 (final revision)
     - 2
     - ECO after fill
     - -16.6 (extracted)
     - -283.2
     - +9.8 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - f5_hold_cells.rst
   * - F6
     - 29a6a07 (final revision)
     - 2
     - ECO after fill, GDS
     - +2.9 (extracted)
     - 0
     - +9.3 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - f5_hold_cells.rst
   * - H1
     - 20f8366 (R5 and F6 rebuilt)
     - 2
     - measurement of the routed layouts
     - +2.9, +2.9 (as R5, F6)
     - 0
     - +9.0, +9.3 (FF)
     - none
     - 0
     - 43,543
     - 105,501 and 115,690
     - h1_hold_cells.rst
   * - H2
     - working tree before af10a0f
     - 2
     - ECO after fill
     - base +1.4, final -6.6
     - base 0, final -53.5
     - +7.2, +8.6 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - h2_scan_order.rst
   * - H3
     - working tree before af10a0f
     - 2
     - ECO after fill
     - base -0.7, final -18.7
     - base -0.8, final -1,573.5
     - +8.8, +9.0 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - h2_scan_order.rst
   * - H4
     - working tree before af10a0f
     - 2
     - ECO after fill
     - base -7.8, final -8.9
     - base -24.5, final -32.4
     - +8.0, +9.0 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - h2_scan_order.rst
   * - H5
     - working tree before af10a0f
     - 2
     - ECO after fill
     - base +6.5, final +7.3
     - 0
     - +9.0, +9.0 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - h2_scan_order.rst
   * - H6
     - af10a0f (base; final revision as tried then)
     - 2
     - ECO after fill, GDS
     - base +6.5, final -19.7
     - base 0, final -925.3
     - +8.8, +9.2 (FF)
     - none
     - 0
     - 43,543
     - 94,724 (base)
     - h2_scan_order.rst
   * - H7
     - working tree before f729c52 (final revision)
     - 2
     - ECO after fill
     - -9.3
     - -41.4
     - +9.0 (FF)
     - none
     - 0
     - 43,543
     - not counted
     - h2_scan_order.rst
   * - H8
     - f729c52 (final revision)
     - 2
     - ECO after fill, GDS
     - +4.9
     - 0
     - +9.0 (FF)
     - none
     - 0
     - 43,543
     - 104,268
     - h2_scan_order.rst
   * - T3
     - working tree before 61a4511
     - 2
     - swaps on H6 and H8, no new layout
     - +7.4, +7.0
     - 0
     - +10.0, +9.3 (FF)
     - none
     - 0
     - 43,543
     - 94,724; 104,268
     - h9_flavor_swaps.rst
   * - H9
     - 144369a
     - 2
     - ECO after fill, GDS
     - +7.3, +4.0
     - 0
     - +10.0, +9.3 (FF)
     - none
     - 0
     - 43,543
     - 94,724; not counted
     - h9_flavor_swaps.rst
   * - H10
     - working tree before b081598
     - 2
     - ECO after fill, GDS
     - +7.4, +6.3
     - 0
     - +10.0, +9.3 (FF)
     - none
     - 0
     - 43,543
     - 94,724; 104,268
     - h9_flavor_swaps.rst
   * - H11
     - b081598
     - 2
     - ECO after fill, GDS
     - +7.4, +7.0
     - 0
     - +10.0, +9.3 (FF)
     - none
     - 0
     - 43,543
     - 94,724; 104,268
     - h9_flavor_swaps.rst
   * - H12
     - eb324ea (RTL), f338d5c (flow)
     - 2
     - ECO after fill, GDS
     - +6.4, -4.5 (54 endpoints)
     - 0, -133.6
     - +9.4, +9.9 (FF)
     - none
     - 0
     - 43,543
     - 95,882; 102,675
     - h12_dma_latency.rst
   * - H12, ECO E9
     - 961a45e
     - 2
     - ECO after fill, GDS
     - +6.4, +0.5
     - 0
     - +9.4, +9.2 (FF)
     - none
     - 0
     - 43,543
     - 95,882; 102,716
     - h12_dma_latency.rst
   * - H13
     - a80a0a8
     - 2
     - ECO after fill
     - +7.0, +7.3
     - 0
     - +10.0, +8.1 (FF)
     - none
     - 0
     - 43,543
     - 95,436; 103,612
     - h13_request_mark.rst
   * - H13, base ECO E13
     - f8a6bce
     - 2
     - ECO after fill, GDS
     - +7.0, +7.3
     - 0
     - +10.0, +8.1 (FF)
     - none
     - 0
     - 43,543
     - 95,436; 103,612
     - h13_request_mark.rst

Runs F1 to F6 are the final revision, in the base's outline, pins and macro places. Runs H1 to
H8 are release 1.1's area recovery on both revisions, from release 1.0's placements, and T3 and
H9 to H11 its threshold flavor swaps in the ECO stage. H12 is release 1.2's layout of both
revisions from the new RTL, and its second row the ECO stage of trial E9 on H12's filled layouts
(the base's with the new swap code only, which moved a few flavors and none of its figures).
H13 is the layout of both revisions with the request look-up in the pin register, and its
second row the base's ECO stage with an aim for input paths (trial E13); the final revision's
row is the same layout in both. Where a row gives two figures, the first is the base's.
From R2 on, slack is after the clock tree and extraction, at SS for setup and FF for hold, in
the flow's own timer; the sign-off runs below give the command's own figures.

Sign-off runs (the whole command):

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - failed checks
     - setup, hold (ps)
     - record
   * - S1
     - R2
     - FAIL, 17 passed
     - structure, crossings, electrical, equiv, rtl, power, ir, gatesim, clocks, routing, record
     - +5.3, +7.5
     - r2_first_route.rst
   * - S3
     - R4
     - FAIL, 27 passed
     - clocks (slew at TT on 7 pins)
     - +5.9, +9.8
     - r4_fixed_outline.rst
   * - S4
     - R5
     - FAIL, 27 passed
     - clocks, only on two pending rows made stale by the ECO
     - +5.0, +9.8
     - r5_clock_eco.rst
   * - S5
     - R5, rebuilt at d445e8b
     - SIGNOFF PASS, 28 passed
     - none
     - +5.0, +9.8
     - r5_clock_eco.rst
   * - S6
     - R5, under the limits with the outline
     - SIGNOFF PASS, 28 passed
     - none
     - +5.0, +9.8
     - s6_base_new_lock.rst
   * - SF1
     - F1 (final revision)
     - FAIL, 24 passed
     - electrical, slack, clocks (drc and lvs passed in a run of their own)
     - -2.2, +0.1
     - f1_final_revision.rst
   * - SF2
     - F4 (final revision)
     - no verdict, stopped after 19 checks
     - slack
     - -0.55, not reached
     - f1_final_revision.rst
   * - SF3
     - F6 (final revision)
     - SIGNOFF PASS, 29 passed
     - none
     - +4.6, +9.2
     - f5_hold_cells.rst
   * - S7
     - H6 (commit af10a0f)
     - SIGNOFF PASS, 28 passed
     - none
     - +6.5, +8.7
     - s7_sf4_signoff.rst
   * - SF4
     - H8 (commit f729c52, final revision)
     - SIGNOFF PASS, 29 passed
     - none
     - +4.3, +8.9
     - s7_sf4_signoff.rst
   * - RL2
     - H11 (commit 0e19416), base
     - SIGNOFF PASS, 29 passed, release bars
     - none
     - +6.5, +10.2
     - rl2_release.rst
   * - RL2
     - H11 (commit 0e19416), final revision
     - SIGNOFF PASS, 30 passed, release bars
     - none
     - +8.8, +9.4
     - rl2_release.rst
   * - RL3
     - H12 (commit 00b36ce), base
     - SIGNOFF PASS, 29 passed, release bars
     - none
     - +14.3, +9.2
     - rl3_release.rst
   * - RL3
     - H12 with ECO E9 (commit 00b36ce), final revision
     - SIGNOFF FAIL, 29 passed, release bars
     - clocks: clock-pin slew 164.4 ps at 22 pins
     - +2.0, +9.0
     - rl3_release.rst
   * - E10
     - H12 with ECO E10 (commit 258a956), final revision
     - clocks and slack checks alone: both passed
     - none
     - +2.4, +9.0
     - rl3_release.rst
   * - RL4
     - H12 (commit 9d31a00), base
     - SIGNOFF PASS, 29 passed, release bars
     - none
     - +14.3, +9.2
     - rl4_release.rst
   * - RL4
     - H12 with ECO E10 (commit 9d31a00), final revision
     - SIGNOFF PASS, 30 passed, release bars
     - none
     - +2.4, +9.0
     - rl4_release.rst
   * - H13
     - H13 (commit a80a0a8), base
     - slack, electrical and clocks checks alone: FAIL
     - slack: -5.9 ps on three ``dma0_seg_ready`` paths
     - -5.9, +10.1
     - h13_request_mark.rst
   * - H13
     - H13 (commit a80a0a8), final revision
     - slack, electrical and clocks checks alone: all passed
     - none
     - +16.8, +8.3
     - h13_request_mark.rst
   * - E11
     - H13 with ECO E11, base
     - slack check alone: FAIL
     - slack: -2.2 ps on two ``dma0_seg_ready`` paths
     - -2.2, +10.1
     - h13_request_mark.rst
   * - E13
     - H13 with ECO E13, base
     - slack check alone: passed
     - none
     - +2.6, +9.6
     - h13_request_mark.rst
   * - RL5
     - H13 (commit 888e6f8), base
     - SIGNOFF PASS, 29 passed, release bars
     - none
     - +2.6, +9.6
     - rl6_release.rst
   * - RL5
     - H13 (commit 888e6f8), final revision
     - SIGNOFF PASS, 30 passed, release bars; the own floorplan check failed
     - none; own check: scan chains 5 and 7 traced through no flop
     - +16.8, +8.3
     - rl6_release.rst
   * - RL6
     - H13 (commit 7ed348f), base
     - SIGNOFF PASS, 29 passed, release bars
     - none
     - +2.6, +9.6
     - rl6_release.rst
   * - RL6
     - H13 (commit 7ed348f), final revision
     - SIGNOFF PASS, 30 passed, release bars
     - none
     - +16.8, +8.3
     - rl6_release.rst

Bench runs (sign-off command, ``--only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - ``LANES``
     - vector cycles
     - vector runs
     - indexed cycles a run
     - DMA latency
     - segments a cycle
     - result
   * - B1
     - working tree before b87becf
     - 6
     - 1,020
     - 1
     - 1.02
     - 5
     - 4.00
     - five runs passed
   * - B2
     - 2d35be3
     - 2
     - 3,020
     - 1
     - 1.02
     - 5
     - 4.00
     - six of seven runs passed; ``test=timing`` failed (b2_bench.rst)
   * - B3
     - e3a54e7
     - 2
     - 3,018
     - 1
     - 1.02
     - 5
     - 4.00
     - all seven runs passed; mutants 27 of 30 and 19 of 20 (b3_bench.rst)
   * - B4
     - e172984 (its tests on d445e8b)
     - 2
     - 3,018
     - 1
     - 1.02
     - 5
     - 4.00
     - all runs passed; mutants 28 of 30 and 19 of 20 (seed 1), 27 of 30 and 19 of 20 (seed 2)
   * - B7
     - c8f4021 (RTL of eb324ea)
     - 2
     - 3,018
     - 1
     - 1.02
     - 5, over the latency cases of ``+test=review``
     - 4.00
     - all runs of both revisions passed; mutants, base 28 of 30 and 17 of 20 (seed 1), 27 of 30
       and 19 of 20 (seed 2); final revision 28 and 18, 27 and 18 (doc/design_review.rst)
   * - B8
     - a80a0a8
     - 2
     - 3,018
     - 1
     - 1.02
     - 5, over the latency cases of ``+test=review``
     - 4.00
     - all runs of both revisions passed, with the review run's case of a request taken during an
       INVALIDATE (which failed 41 of its 64 steps on the RTL before a80a0a8); mutants as in B7
       on both draws of both revisions (doc/design_review.rst)

Release 1.0: run RL1 ran ``make release`` from a clean checkout of commit dfddc4e, with
SIGNOFF PASS under the release bars on both revisions, the own checks and the views
(``rl1_release.rst``).

Release 1.1's work: runs H1 to H8 recovered the hold-repair area (``h1_hold_cells.rst``,
``h2_scan_order.rst``), sign-off runs S7 and SF4 signed those layouts off
(``s7_sf4_signoff.rst``), and runs T3 and H9 to H11 took hold and setup back to release 1.0's
margins with threshold flavor swaps (``h9_flavor_swaps.rst``, each with the sign-off command's
slack check). Release 1.1: run RL2 ran ``make release`` from a clean checkout of commit 0e19416,
with SIGNOFF PASS under the release bars on both revisions (29 and 30 checks), the own checks
and the views (``rl2_release.rst``).

Hand-off views: run V1 wrote and checked them from R5 (``v1_views.rst``); run V2 wrote and
checked both revisions' views from R5 and F6, with the integration example and the model and
constraint checks on bad inputs (``v2_views.rst``).

Release 1.2's work: layout run H12 laid both revisions out from the RTL with the DMA run-count
check, the STATUS count and the skipped empty subarray, and ECO trials E1 to E9 closed the final
revision's setup and port offset (``h12_dma_latency.rst``). Run RL3 ran ``make release`` from a
clean checkout of commit 00b36ce: SIGNOFF PASS on the base, and on the final revision every check
but the clock-pin slew of one ECO-split leaf (``rl3_release.rst``). ECO trial E10 split such leaves by place.
Release 1.2: run RL4 ran ``make release`` from a clean checkout of commit 9d31a00, with SIGNOFF
PASS under the release bars on both revisions (29 and 30 checks), the own checks and the views
(``rl4_release.rst``).

Release 1.3's work: bench run B8 passed with the review run's case of a request taken during an
INVALIDATE, layout run H13 laid both revisions out with the request look-up in the pin register,
and ECO trials E11 to E13 closed the base's setup on its DMA segment inputs
(``h13_request_mark.rst``). Run RL5 ran ``make release`` from a clean checkout of commit 888e6f8:
SIGNOFF PASS on both revisions, and the final revision's own floorplan check failed on two scan
chains whose test-mode gates timing repair had turned round. Release 1.3: run RL6 ran ``make
release`` from a clean checkout of commit 7ed348f, with SIGNOFF PASS under the release bars on
both revisions (29 and 30 checks), the own checks and the views (``rl6_release.rst``).
