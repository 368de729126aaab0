R5: ECO on the clock leaf, and the whole sign-off S4
====================================================

Run R5 is R4's flow with the ECO stage added after fill (commit b3961f5; RTL and outline as at
freeze). The stage measured clock-pin slew at TT in a session with that corner alone, found
the same seven pins that sign-off run S3 had failed, all on one leaf of xbar bank 3's gated
read clock, and gave them a buffer of the leaf's own size at their centre. Only the new cell
moved in legalization, and the incremental route left no violation. The stage took about two
minutes, and a CI run on a clean clone built a byte-identical final DEF.

Flow reports (``eco_clock_pins.txt``, ``eco_drc_count.txt``, ``final_slack.txt``)::

    u_xbar/g_bank[3].u_bank/read_run[25]$_DFF_P_/CLK  clknet_leaf_4_u_xbar_g_bank_3__u_bank__005_  95.0
    clock nets split 1
    router violations 0
    func_ss    max worst     2.9 total       0.0 failing 0
    func_ff    min worst     9.0 total       0.0 failing 0

After the ECO the flow's own measure put the worst clock pin at 54.4 ps at TT (a clock gate's
pin on another leaf, untouched).

Sign-off S4, the whole command with ``--record`` on R5, ``-j 6``, 56 minutes. An earlier
attempt at ``-j 10`` was killed by the kernel for lack of memory while a CI test and a mutant
run shared the machine, and gave no verdict::

    FAIL  clocks       16 of 18 items passed
            fail pending/slew/func/TT: nothing fails under the pending row dtfe:clocks:slew/func/TT: remove the row
            fail pending/slew/shift/TT: nothing fails under the pending row dtfe:clocks:slew/shift/TT: remove the row
    SIGNOFF FAIL dtfe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
            rebuilt, levels, faults, record
    figures: setup_slack_ns=0.005041 hold_slack_ns=0.009841 clock_slew_ps=48.5 port_skew_ns=0.0239
             power_mw=127.11 ir_drop_pct=1.04 cell_area_um2=15985 wire_length_um=1.0216e+06

Every check passed on its own items, and the clocks check failed only on the two pending rows
that the ECO had made stale. The rows are removed. A whole run with the empty pending list has
not been made, so the design has no SIGNOFF PASS yet; a ``--only clocks`` run with the empty
list is recorded below where it finished.

Notes that limit what S4 shows are those of S3: 197 of 62,405 rtl compare points rest on random
cycles, the DRC deck ran on a sample of windows, macro power is Liberty's and the
specification's figures only, and glitch power is left out. Three mutants of the first draw
survive (a DMA FIFO entry gate's reset term, the IOV macro enable in reset and the
invalidator's exit), as traced in ``doc/design_review.rst``.
