V2: hand-off views of runs R5 and F6
====================================

``make views`` and ``make integration`` wrote and checked the hand-off views of both
revisions from their routed databases: the base from run R5 (routed DEF md5 bc301375) and the
final revision from run F6 (routed DEF md5 bac3533c). The scripts are those of the commit that
adds this record; the view sessions load their routed database through
``flow/routed_session.tcl`` and the Python checks print their verdicts through
``flow/verdicts.py``. Each revision took about three minutes with three jobs of four threads.

Results
-------

Every check of the target passed on both revisions:

.. list-table::
   :header-rows: 1

   * - check
     - base (R5)
     - final (F6)
   * - views (abstract, pins, obstructions, arcs per port, corner order)
     - 13 of 13
     - 13 of 13
   * - models against the block at every port arc, SS, TT and FF
     - 16 of 16, worst +0.05 ps optimistic
     - 16 of 16, worst +0.05 ps optimistic
   * - standalone constraints against the sign-off constraints, two modes, three corners
     - 18 of 18, largest difference 0.001 ps
     - 18 of 18, largest difference 0.001 ps
   * - worst port setup slack at SS under the standalone constraints
     - +4.9 ps
     - +2.3 ps (``dma2_seg_ready``)

Excerpt of the final revision's reports::

    PASS  build/dtfe_final/views/dtfe_ss.lib against the block at SS, point c (clock slew 80 ps, data slew 10 ps, load 40 fF): 3246 arcs, worst +0.04 ps optimistic (limit 1.0), up to 1.04 ps pessimistic
    PASS  build/dtfe_final/views/dtfe_ff.lib against the block at FF, points d5 to d320 (clock slew 0 ps, data slew 5 to 320 ps, load 10 fF): 22722 arcs, worst +0.05 ps optimistic (limit 1.0), up to 0.57 ps pessimistic
    models: 16 passed, 0 failed
    PASS  func_ss: 1624 port slacks, setup and hold, within 0.5 ps of the sign-off constraints' without common path pessimism removal (largest difference 0.001 ps)
    note  func_ss: with common path pessimism removal, the sign-off constraints' reference register earns up to 16.4 ps of credit at 892 port paths, which plain numbers do not; the standalone constraints leave 2.3 ps of setup and 33.6 ps of hold slack at the worst ports
    constraints: 18 passed, 0 failed

The base's reports give the same figures as before the scripts were shared out, and both
layout pictures came out byte-identical to ``doc/layout_base.png`` and
``doc/layout_final.png``.

Integration example, SS, slack in ps (``make integration``):

.. list-table::
   :header-rows: 1

   * - path
     - base, model
     - base, netlist
     - final, model
     - final, netlist
   * - into the block, setup
     - 619.0
     - 612.4
     - 606.1
     - 599.0
   * - into the block, hold
     - -123.8
     - -115.5
     - -97.1
     - -88.2
   * - out of the block, setup
     - 153.0
     - 163.1
     - 189.8
     - 199.9
   * - out of the block, hold
     - 501.5
     - 493.9
     - 403.1
     - 395.2

The hold misses into the block are the example top's, whose registers sit at the clock root.

The model and constraint checks on bad inputs
---------------------------------------------

Both checks were run once on damaged copies of the final revision's files, and failed.

The SS model with 3 ps taken off every clock-to-output table of ``dma0_seg_valid``::

    FAIL  /tmp/vf/dtfe_ss.lib against the block at SS, point a (clock slew 0 ps, data slew 0 ps, load 10 fF): 3246 arcs, worst +2.87 ps optimistic (limit 1.0), up to 3.33 ps pessimistic
          point a dma0_seg_valid late rise clk: model 462.25 ps, block 465.12 ps, +2.87 ps
    models: 2 passed, 4 failed

The functional SS constraints with a line that calls the port-budget helper::

    FAIL  /tmp/vf/bad.sdc: plain port delays, no reference to the sign-off command, marked as generated
          set_input_delay -clock clk -max [at_mean_arrival clk] [get_ports desc_valid]
    constraints: 1 passed, 2 failed

The standalone port slacks with one port's slack lowered by 1 ps::

    FAIL  func_ss: 1624 port slacks, setup and hold, within 0.5 ps of the sign-off constraints' without common path pessimism removal (largest difference 0.997 ps)
          apb_enable max: 5265.640 ps against 5266.637 ps
    constraints: 2 passed, 1 failed

Not done: the views of the release run are written again by ``make signoff``; this record
covers the databases named above only.
