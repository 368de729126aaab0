R4: fixed outline, clean route, and the whole sign-off S3
=========================================================

Run R4 is the first full flow on the outline fixed at RTL freeze (core 265.248 x 164.160 um,
die 269.568 x 168.480 um, 45,417 um2), from synthesis to GDS in 14 minutes at eight threads
(commit 8b4f55c, RTL of eb5ab8c). An intermediate run, R3, had the new outline, the stack gap
and the SRAM clock fix but not the later changes. It routed with no router violation and
missed setup by 3.8 ps at SS on ``dma0_seg_ready`` into the segment register's clock gate.

.. image:: r4_routed.png
   :alt: Routed layout of run R4, supply straps left out

Changes since R2 and what each gained:

.. list-table::
   :header-rows: 1

   * - change
     - R2 (or S1)
     - R4 (or S3)
   * - run-start stacks 0.48 um apart
     - 4 M4 spacing markers
     - 0 router violations, routing check passed
   * - SRAMs only on leaves of their own clock
     - bank_b_high on a ``pclk`` leaf; equiv, rtl, crossings, gatesim, power and IR failed
     - all passed
   * - seg_ready off the segment gate's enable (RTL)
     - -3.8 ps at SS into the gate (R3)
     - +0.9 ps in the flow, +5.9 ps at sign-off
   * - design repair with scan_en and test_mode free, 10% slew margin
     - 29 pins at 405 ps (R3, electrical)
     - electrical passed
   * - test_mode gates at every chain end
     - chain 0's head 47.3 ps after the mean arrival (clocks, port skew)
     - worst port register 23.9 ps from the mean; port skew passed
   * - crossing and unread-input entries
     - crossings and structure failed
     - both passed

Flow reports of R4 (``final_slack.txt``, ``final_checks.txt``)::

    func_ss    max worst     0.9 total       0.0 failing 0
    func_ff    min worst     9.4 total       0.0 failing 0
    router violations after fill 0
    wiring faults 0

Sign-off S3, the whole command with ``--record`` on R4, 50 minutes at ``-j 12``::

    PASS  placement, size, design, structure, bench, grid, macros, crossings, coverage, equiv,
          electrical, parasitics, slack (42 of 42), corners, lvs, gatesim (14 of 14), mutants,
          routing, drc, power, ir, rtl, exceptions, constrained, sdc, goals, lock
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 99.164 ps (at most 60), u_xbar/g_bank[3].u_bank/read_run[25]$_DFF_P_/CLK; 7 of 20054 pins over
            fail slew/shift/TT: the same pins
    figures: setup_slack_ns=0.005938 hold_slack_ns=0.009841 power_mw=127.11 ir_drop_pct=1.04
             cell_area_um2=15985 wire_length_um=1.0216e+06 clock_skew_ns=0.0505 port_skew_ns=0.0239

Notes of the run that limit what it shows: the rtl check rests 197 of 62,405 compare points
(the lanes' length multipliers and a few walker state bits) on 20,000 random cycles rather
than a proof; the DRC deck ran on 92 of the die's 459 windows; macro power is Liberty's and
the specification's figures only; the power workload ran without cell delays, so glitch power
is left out.

The one open class is clock-pin slew. All seven pins sit on one leaf net of bank 3's gated
read clock (``clknet_leaf_4_u_xbar_g_bank_3__u_bank__005_``, 38 sinks), whose farthest sinks
lie on a long wire and see 105 ps at SS in the flow's own extraction, against the tree
builder's 60 ps aim on estimated wires. The project's own checks pass on R4: SLVT share
8.71%, utilization 61.7%, macros and chains, port-register clocks (worst +24.3 ps against
42.4 ps), scan shift through all nine chains, and the reset simulation in three orders.

Next: a scripted ECO on the filled layout that gives the far sinks of such a leaf a buffer
of their own, then the whole sign-off again.
