RL2: release 1.1, ``make release`` from a clean checkout
========================================================

Commit 0e19416 was cloned into an empty folder, with ``build/`` a link to an empty folder, and
``make release`` ran in it with an empty HOME and ``PATH=/usr/local/bin:/usr/bin:/bin``
(``env -i``). The target is ``make signoff`` with ``SIGNOFF_FLAGS=--release``: for each revision
it builds the layout from the RTL, runs ``signoff run --release`` on its configuration, then the
project's own checks (``make own-checks``), the hand-off views (``make views``) and the power
split (``make power-split``); last, the two routed layouts' macros are compared. It ran from
08:28 to 11:00 on 15 cores, one stage at a time at eight threads, and exited 0. A views and
integration build of the same layouts ran beside it for the first hour.

Both routed DEFs came out byte-identical to those of layout run H11 (md5 ``c398f0cb`` for the
base, ``20c7a048`` for the final revision). ``signoff/pending`` was empty; ``runs/signoff.csv``
held the slack figures that the slack check had written with ``--record`` on H11 (commit
0e19416), and the record check found every figure within its 2%.

Two earlier starts were stopped by hand and are not results: one on f2177b2 (H6 and H8, before
the flavor swaps), stopped in the base's sign-off, and one on 144369a (H9), stopped in the
base's clock-tree stage when the slack check showed H9's setup loss.

Stage times of the base, from the files' times: synthesis 1.3 minutes, floorplan 0.4,
placement 1.4, clock tree 6.2, routing 4.7, ECO 1.2, GDS 0.5; sign-off 45 minutes (its last
check, clocks, ended at 2,708 s); own checks, views and power split 6 minutes.

Sign-off command, release bars
------------------------------

Base::

   signoff run signoff/dtfe.toml --release --out build/signoff/dtfe
   PASS  slack        42 of 42 items passed, 742 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  gatesim      16 of 16 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  ir           2 of 2 items passed, 1804 s
   PASS  clocks       16 of 16 items passed, 2708 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision::

   signoff run signoff/dtfe_final.toml --release --out build/signoff/dtfe_final
   PASS  frozen       3 of 3 items passed, 755 s
   PASS  slack        42 of 42 items passed, 809 s
   PASS  lvs          7 of 7 items passed, 1128 s
   PASS  gatesim      20 of 20 items passed, 2297 s
   PASS  drc          3 of 3 items passed, 2371 s
   PASS  ir           2 of 2 items passed, 3021 s
   PASS  clocks       16 of 16 items passed, 3735 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``"release": true`` and list no check as not run. The base's 29 checks and the
final revision's 30 are the whole command; the lines above are excerpts.

Figures from the two reports:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - setup slack at SS / hold slack at FF
     - +6.52 ps / +10.24 ps (1.0: +5.04 / +9.84)
     - +8.84 ps / +9.44 ps (1.0: +4.55 / +9.24)
   * - port-register clock offset (sign-off, worst corner)
     - 32.5 ps (1.0: 23.9)
     - 37.0 ps (1.0: 38.2)
   * - clock pin slew at TT; clock skew
     - 53.0 ps; 64.0 ps
     - 53.0 ps; 55.4 ps
   * - power at SS, workload; leakage in it
     - 126.8 mW; 3.78 mW
     - 128.9 mW; 3.95 mW
   * - static drop, VDD
     - 1.04% (6.56 mV)
     - 1.04% (6.57 mV)
   * - synthesized / routed cells (no fill, taps); cell area
     - 82,029 / 94,724; 15,102.0 um2
     - 87,788 / 104,268; 16,379.6 um2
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

Own checks, views and power split
---------------------------------

::

   base:  PASS  SLVT share 9.35% of 94724 instances (limit 25.0%)
          PASS  utilization            57.3% standard cells over core less macros (limit 66.0%, outline fixed)
          clk   worst offset  +33.8 ps at g_dma_port[2].u_dma_port/u_segment/remaining[1]$_DFFE_PP_/CLK (input), bound 42.4 ps, 0 over
          SCAN SHIFT PASS: 9 chains, 2754 shifts
          RESET SIM PASS: 23 outputs
          views: 13 passed, 0 failed / models: 16 passed, 0 failed / constraints: 18 passed, 0 failed
          power split: 126.79 mW; standard cells 16.07 (sequential 10.06, clock 4.48, combinational 1.53;
          leakage 1.07, hold-repair cells 0.01); SRAM Liberty 69.62, specification figures 41.10 mW
   final: PASS  SLVT share 9.82% of 104268 instances (limit 25.0%)
          PASS  utilization            62.2% standard cells over core less macros (limit 66.0%, outline fixed)
          clk   worst offset  +37.9 ps at g_dma_port[0].u_dma_port/u_segment/seg_data[37]$_DFFE_PP_/CLK (both), bound 42.4 ps, 0 over
          SCAN SHIFT PASS: 9 chains, 2907 shifts
          RESET SIM PASS: 23 outputs
          views: 13 passed, 0 failed / models: 16 passed, 0 failed / constraints: 18 passed, 0 failed
          power split: 128.93 mW; standard cells 18.20 (sequential 11.48, clock 4.99, combinational 1.73;
          leakage 1.25, hold-repair cells 0.02); SRAM Liberty 69.63, specification figures 41.10 mW
   PASS  macros  21 in the base, 21 in the final revision, compared by name, master, origin and orientation, 0 differing

The own port-clock check gives its worst corner (SS); at FF it read 33.4 ps (base) and 25.5 ps
(final revision). The reset simulation passes three times a revision (RTL, synthesized and
routed netlists). The leakage in the sign-off's power figures (3.78 and 3.95 mW) counts the
SRAMs' too; the power split's 1.07 and 1.25 mW are the standard cells'. Against S7 and SF4 (H6
and H8, before the swaps) the totals moved by under 0.01 mW.

Notes the command printed, as in release 1.0: the equivalence and RTL comparisons hold with
``scan_en`` and ``test_mode`` at 0, and some RTL compare points rest on 20,000 random cycles
(199 of 66,083 in the final revision); DRC ran on 92 of the die's 459 windows; SRAM timing,
power and drop are estimates on the macros' typical-only views and the specification's power
figures.

Not run here: the CI target (``make ci``), and the integration example (``make integration``),
which ran on the same layouts in the working build beside this run (the integration notes).
