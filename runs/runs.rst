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
