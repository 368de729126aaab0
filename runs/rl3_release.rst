RL3: release 1.2, ``make release`` from a clean checkout
========================================================

Commit 00b36ce was cloned into an empty folder beside the project, with ``build/`` a link to an
empty folder, and ``make release`` ran in it with an empty HOME and
``PATH=/usr/local/bin:/usr/bin:/bin`` (``env -i``). The target is ``make signoff`` with
``SIGNOFF_FLAGS=--release``: for each revision it builds the layout from the RTL, runs
``signoff run --release`` on its configuration, then the project's own checks
(``make own-checks``), the hand-off views (``make views``) and the power split
(``make power-split``); last, the two routed layouts' macros are compared. It ran from 23:10 to
00:27 on 15 cores, one stage at a time at eight threads, and exited 2 (the final revision's clocks check failed; every other step ran).

Both routed DEFs came out byte-identical to the layouts that ``runs/signoff.csv`` was written on:
H12's base with the ECO stage's two port buffers (md5 ``f948dd85``) and H12's final revision
after ECO trial E9 (``b9c003ec``). ``signoff/pending`` was empty, and the record check found
every figure within its 2%.

The base gave SIGNOFF PASS under the release bars. The final revision passed every check but
``clocks``: 22 clock pins of ``u_xbar/g_bank[0]``'s read registers reach 164.4 ps of slew at TT,
against 60 ps. They hang on one buffer, ``eco_clkbuf41231`` (BUFx12f), which the ECO stage put in
when the flow's own TT session had read those pins of one leaf over its 55 ps: it places one
buffer at the centre of the pins and feeds it from one stage higher, and these 22 pins lie
between x = 142 and 220 um along the bank row, between the macros. H12's first layout had the
same buffer and pins (the trials only ran the slack check, so no earlier run saw this), and the
flow reads no clock pin again after the stage. The miss was listed in ``signoff/pending`` until E10 below; the next
step is to split such pins by place into groups of their own and to measure them after the
stage, then to run the final revision's layout and sign-off again.

After this run, ECO trial E10 (commit 258a956) takes the pins of such a net in groups by
place, each within 30 um of its first pin, with a buffer each. On the final revision's filled
layout of H12 it split three leaves (ten new buffers against seven), with no router violation
and +1.1 ps of setup in the flow; the sign-off command's clocks check then passed (clock-pin slew
47.1 ps at TT) and its slack check read +2.4 ps of setup and +9.0 ps of hold (DEF md5 ``a3691ace``).
The base's routed DEF is unchanged by it (``f948dd85``). Only those two checks ran on E10.
The whole release sign-off of E10 ran afterwards as run RL4 (``rl4_release.rst``), with
SIGNOFF PASS on both revisions.

A first start on commit 094a60d is not a result: its base failed the electrical check (two
input ports without a buffer, ``runs/h12_dma_latency.rst``, Port buffers of the base) with
every other check passed, and it was stopped in the final revision's sign-off once the fix was
committed. Its final revision's routed DEF was ``b9c003ec`` too.

Stage times from the files' times, base and final revision: synthesis 0.5 and 0.5 minutes,
floorplan 0.1 and 0.1, placement 0.7 and 0.7, clock tree 2.5 and 2.0, routing 3.0 and 2.2, ECO
0.6 and 3.0, GDS 0.3 and 0.3; sign-off 27 and 29 minutes; own checks, views and
power split 6 and 2 minutes.

Sign-off command, release bars
------------------------------

Base::

   signoff run signoff/dtfe.toml --release --out build/signoff/dtfe
   PASS  electrical   13 of 13 items passed, 380 s
   PASS  slack        42 of 42 items passed, 395 s
   PASS  lvs          7 of 7 items passed, 442 s
   PASS  gatesim      16 of 16 items passed, 769 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  ir           2 of 2 items passed, 1119 s
   PASS  clocks       16 of 16 items passed, 1594 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision::

   signoff run signoff/dtfe_final.toml --release --out build/signoff/dtfe_final
   PASS  frozen       3 of 3 items passed, 393 s
   PASS  electrical   13 of 13 items passed, 451 s
   PASS  slack        42 of 42 items passed, 468 s
   PASS  gatesim      20 of 20 items passed, 802 s
   PASS  drc          3 of 3 items passed, 953 s
   PASS  ir           2 of 2 items passed, 1104 s
   FAIL  clocks       14 of 16 items passed, 1722 s
           fail slew/func/TT: 164.45 ps (at most 60), u_xbar/g_bank[0].u_bank/read_start[17]$_DFF_P_/CLK; 22 of 20825 pins over
           fail slew/shift/TT: 164.45 ps (at most 60), u_xbar/g_bank[0].u_bank/read_start[17]$_DFF_P_/CLK; 22 of 20825 pins over
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL dtfe_final (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults

The lines above are excerpts of the two reports; both say ``"release": true`` and list no check
as not run.

.. list-table:: Figures from the two reports
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - setup slack at SS / hold slack at FF
     - +14.33 ps / +9.19 ps (1.1: +6.52 / +10.24)
     - +2.03 ps / +9.03 ps (1.1: +8.84 / +9.44)
   * - port-register clock offset (sign-off, worst corner)
     - 29.8 ps (1.1: 32.5)
     - 40.0 ps (1.1: 37.0)
   * - clock pin slew at TT; clock skew
     - 55.4 ps; 96.0 ps
     - **164.4 ps**; 81.9 ps
   * - power at SS, workload; leakage in it
     - 127.0 mW; 4.04 mW
     - 128.5 mW; 4.07 mW
   * - static drop, VDD
     - 1.04% (6.56 mV)
     - 1.04% (6.57 mV)
   * - synthesized / routed cells (no fill, taps); cell area
     - 81,222 / 95,884; 15,066.4 um2
     - 84,891 / 102,716; 16,065.4 um2
   * - line and branch coverage
     - 99.6%, 98.9%
     - 99.8%, 99.2%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - RTL comparison points on random cycles
     - 207 of 61,040
     - 212 of 64,718
   * - DRC windows run
     - 92 of 459
     - 92 of 459

Own checks, views and power split
---------------------------------

::

   base:  PASS  SLVT share 12.03% of 95884 instances (limit 25.0%)
          PASS  utilization            57.2% standard cells over core less macros (limit 66.0%, outline fixed)
          clk   worst offset  +30.6 ps at g_dma_port[0].u_dma_port/u_segment/seg_data[80]$_DFFE_PP_/CLK (both), bound 42.4 ps, 0 over
          SCAN SHIFT PASS: 9 chains, 2697 shifts
          RESET SIM PASS: 23 outputs
          views: 13 passed, 0 failed / models: 16 passed, 0 failed
          power split: 126.99 mW; standard cells 16.27 (sequential 9.63, clock 4.84, combinational 1.81;
          leakage 1.33, hold-repair cells 0.02); SRAM Liberty 69.62, specification figures 41.10 mW
   final: PASS  SLVT share 10.75% of 102716 instances (limit 25.0%)
          PASS  utilization            61.0% standard cells over core less macros (limit 66.0%, outline fixed)
          clk   worst offset  +40.1 ps at g_dma_port[3].u_dma_port/u_segment/seg_data[28]$_DFFE_PP_/CLK (both), bound 42.4 ps, 0 over
          SCAN SHIFT PASS: 9 chains, 2851 shifts
          RESET SIM PASS: 23 outputs
          views: 13 passed, 0 failed / models: 16 passed, 0 failed
          power split: 128.52 mW; standard cells 17.78 (sequential 11.10, clock 4.88); SRAM Liberty 69.64,
          specification figures 41.10 mW
   PASS  macros  21 in the base, 21 in the final revision, compared by name, master, origin and orientation, 0 differing

The views, the integration example and ``doc/integration.rst`` were also built from these same
layouts before the release run (``make views integration`` on the layouts of H12 with E9 and,
for the base, before its two port buffers). The base's port buffers change its model arcs at
``desc_data[6]`` and ``dma0_req_valid`` only.

What was not run
----------------

No CI run of this commit has been timed; the final revision's ECO stage took 3.0 minutes here
against 0.6 for the base. The mutant check ran its two draws in bench run B7
(``doc/design_review.rst``), and the release run's mutants check its first draw.
