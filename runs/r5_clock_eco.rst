R5: ECO on the clock leaf, and the whole sign-off runs S4 and S5
=================================================================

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
that the ECO had made stale. The rows are removed, and ``signoff/pending`` is empty from commit
d445e8b on.

Sign-off S5, the whole command with ``--record`` and the empty pending list, ``-j 8``, 59
minutes, on a fresh build of commit d445e8b on a new machine. The flow rebuilt R5 to the same
final DEF (the same figures in ``final_slack.txt``, one clock net split, no router violation),
and the run gave::

    PASS  clocks       16 of 16 items passed, 3518 s
            slew/func/TT: 48.454 ps (at most 60), u_xbar/g_bank[3].u_bank/read_run[76]$_DFF_P_/CLK; 0 of 20054 pins over
            port_skew/func/SS/clk: 0.023932 ns (at most 0.04235); 0 of 1065 port registers over
    PASS  ir           2 of 2 items passed, 3200 s
            drop/VDD: 1.0413 % (at most 3), 6.56 mV at u_iov/u_start_bank2/u_macro
    PASS  mutants      2 of 2 items passed, 3185 s
    SIGNOFF PASS dtfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` are those of S4 to the digit, so the file is unchanged. The
project's own checks (``make own-checks``) passed on the same build.

Notes that limit what S4 shows are those of S3: 197 of 62,405 rtl compare points rest on random
cycles, the DRC deck ran on a sample of windows, macro power is Liberty's and the
specification's figures only, and glitch power is left out. Three mutants of the first draw
survive (a DMA FIFO entry gate's reset term, the IOV macro enable in reset and the
invalidator's exit), as traced in ``doc/design_review.rst``.
