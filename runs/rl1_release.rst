RL1: release 1.0, ``make release`` from a clean checkout
========================================================

Commit dfddc4e was cloned into an empty folder, with ``build/`` a link to an empty folder, and
``make release`` ran in it with an empty HOME and ``PATH=/usr/local/bin:/usr/bin:/bin``. The
target is ``make signoff`` with ``SIGNOFF_FLAGS=--release``: for each revision it builds the
layout from the RTL, runs ``signoff run --release`` on its configuration, then the project's own
checks (``make own-checks``) and the hand-off views (``make views``); last, the two routed
layouts' macros are compared. It ran from 17:22 to 20:09 on 15 cores, one stage at a time at
eight threads, and exited 0.

Both routed DEFs came out byte-identical to those of runs R5 and F6 (md5 bc301375 for the base,
bac3533c for the final revision).

Sign-off command, release bars
------------------------------

Base (sign-off 3,888 s)::

   signoff run signoff/dtfe.toml --release --out build/signoff/dtfe
   PASS  slack        42 of 42 items passed, 841 s
   PASS  lvs          7 of 7 items passed, 899 s
   PASS  drc          3 of 3 items passed, 1737 s
   PASS  ir           2 of 2 items passed, 1948 s
   PASS  clocks       16 of 16 items passed, 3878 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dtfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision (sign-off about 3,440 s)::

   signoff run signoff/dtfe_final.toml --release --out build/signoff/dtfe_final
   PASS  frozen       3 of 3 items passed, 761 s
   PASS  slack        42 of 42 items passed, 771 s
   PASS  lvs          7 of 7 items passed, 1100 s
   PASS  gatesim      20 of 20 items passed, 1574 s
   PASS  ir           2 of 2 items passed, 2575 s
   PASS  clocks       16 of 16 items passed, 3432 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dtfe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``"release": true`` and list no check as not run. ``signoff/pending`` was empty.

Figures from the two reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - setup slack at SS / hold slack at FF
     - +5.04 ps / +9.84 ps
     - +4.55 ps / +9.24 ps
   * - port-register clock offset (sign-off)
     - 23.9 ps
     - 38.2 ps
   * - clock pin slew at TT
     - 48.5 ps
     - 54.6 ps
   * - power at SS, workload
     - 127.1 mW
     - 129.3 mW
   * - static drop, VDD / VSS
     - 1.04% / 0.92%
     - 1.04% / 0.92%
   * - synthesized / routed cells (no fill, taps)
     - 82,029 / 105,480
     - 87,788 / 115,669
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - die area
     - 45,416.8 um2
     - 45,416.8 um2
   * - line and branch coverage
     - 99.6%, 99.0%
     - 99.9%, 99.2%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

Own checks and views
--------------------

::

   base:  PASS  SLVT share 8.71% of 105480 instances (limit 25.0%)
          PASS  utilization            60.7% standard cells over core less macros (limit 66.0%, outline fixed)
          clk   worst offset  +24.3 ps at g_dma_port[2].u_dma_port/u_segment/stride[24]$_DFFE_PP_/CLK (input), bound 42.4 ps, 0 over
          SCAN SHIFT PASS: 9 chains, 2754 shifts
          RESET SIM PASS: 23 outputs
          views: 13 passed, 0 failed / models: 16 passed, 0 failed / constraints: 18 passed, 0 failed
   final: PASS  SLVT share 8.82% of 115669 instances (limit 25.0%)
          PASS  utilization            65.1% standard cells over core less macros (limit 66.0%, outline fixed)
          clk   worst offset  +40.0 ps at g_dma_port[0].u_dma_port/u_segment/seg_data[26]$_DFFE_PP_/CLK (both), bound 42.4 ps, 0 over
          SCAN SHIFT PASS: 9 chains, 2907 shifts
          RESET SIM PASS: 23 outputs
          views: 13 passed, 0 failed / models: 16 passed, 0 failed / constraints: 18 passed, 0 failed
   PASS  macros  21 in the base, 21 in the final revision, compared by name, master, origin and orientation, 0 differing

The reset simulation passes three times a revision (RTL, synthesized and routed netlists).
The view figures equal those of run V2.

Notes the command printed, as in earlier runs: the equivalence and RTL comparisons hold with
``scan_en`` and ``test_mode`` at 0, and 197 of 62,405 RTL compare points rest on 20,000
random cycles; DRC ran on 92 of the die's 459 windows; SRAM timing, power and drop are
estimates on the macros' typical-only views and the specification's power figures; three
mutant survivors in each revision, analysed in the review table.

Not run here: the CI target (``make ci``), which was run separately on a clean clone of the
same commit.
