RL4: release 1.2, ``make release`` from a clean checkout
========================================================

Commit 9d31a00 was cloned into an empty folder beside the project, with ``build/`` a link to an
empty folder, and ``make release`` ran in it with an empty HOME and
``PATH=/usr/local/bin:/usr/bin:/bin`` (``env -i``), as in RL3. For each revision the target
builds the layout from the RTL, runs ``signoff run --release`` on its configuration, then the
project's own checks, the hand-off views and the power split; last, the two routed layouts'
macros are compared. It ran from 01:46 to 03:09 on 15 cores, one stage at a time at eight
threads, and exited 0. ``signoff/pending`` was empty, and the record check found every figure
of ``runs/signoff.csv`` within its 2%.

The commit holds the ECO stage's clock-pin split by place (E10, commit 258a956), which RL3 did
not have. Both routed DEFs came out byte-identical to the layouts measured before the run: the
base as in RL3 (md5 ``f948dd85``) and the final revision as in ECO trial E10 (``a3691ace``).

Both revisions gave **SIGNOFF PASS** under the release bars: the base with 29 checks, the final
revision with 30, ``[frozen]`` included. The own checks, the views with their model and
constraint checks, the power split and the macro comparison (21 macros, 0 differing) passed
on both. The final revision's clocks check now reads 47.1 ps of clock-pin slew at TT, where RL3
read 164.4 ps at the 22 read registers of bank 0 that one buffer had served.

Stage times from the files' times, base and final revision, in minutes: synthesis 0.5 and 0.5,
floorplan 0.1 and 0.2, placement 0.5 and 0.7, clock tree 2.4 and 1.9, routing and fill 2.9 and
2.2, ECO 0.6 and 2.9, GDS 0.3 and 0.3; sign-off 29 and 33; own checks, views and power split
2 and 4. The whole run took 1 hour 23 minutes.

.. image:: ../doc/layout_final.png
   :alt: The final revision's routed layout of RL4, cells coloured by unit

The picture is the final revision's routed layout of RL4 (``make views``), also shown in the
README; the base's (``doc/layout_base.png``) is unchanged from RL3.

.. list-table:: Final revision, RL3 against RL4 (sign-off command, release bars)
   :header-rows: 1

   * - figure
     - RL3 (commit 00b36ce, ECO E9)
     - RL4 (commit 9d31a00, ECO E10)
   * - verdict
     - SIGNOFF FAIL, clocks
     - SIGNOFF PASS, 30 checks
   * - clock-pin slew at TT (at most 60 ps)
     - 164.4 ps, 22 pins over
     - 47.1 ps, 0 pins over
   * - setup slack at SS, hold slack at FF
     - +2.0 ps, +9.0 ps
     - +2.4 ps, +9.0 ps
   * - port-register clock offset, sign-off at SS and own check (bound 42.4 ps)
     - 40.0 and 40.1 ps
     - 40.6 and 40.7 ps
   * - routed instances without fill and taps; SLVT share
     - 102,716; 10.8%
     - 102,712; 10.8%
   * - utilization without taps; power at SS; static drop
     - 61.0%; 128.5 mW; 1.04%
     - 61.0%; 128.5 mW; 1.04%

Sign-off command, release bars
------------------------------

Base::

   signoff run signoff/dtfe.toml --release --out build/signoff/dtfe
   PASS  electrical   13 of 13 items passed, 381 s
   PASS  slack        42 of 42 items passed, 396 s
   PASS  lvs          7 of 7 items passed, 474 s
   PASS  gatesim      16 of 16 items passed, 752 s
   PASS  drc          3 of 3 items passed, 879 s
   PASS  ir           2 of 2 items passed, 1034 s
   PASS  clocks       16 of 16 items passed, 1720 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision::

   signoff run signoff/dtfe_final.toml --release --out build/signoff/dtfe_final
   PASS  electrical   13 of 13 items passed, 418 s
   PASS  frozen       3 of 3 items passed, 424 s
   PASS  slack        42 of 42 items passed, 441 s
   PASS  lvs          7 of 7 items passed, 624 s
   PASS  gatesim      20 of 20 items passed, 903 s
   PASS  drc          3 of 3 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 1434 s
   PASS  clocks       16 of 16 items passed, 1953 s
           slew/func/TT: 47.087 ps (at most 60), u_xbar/g_bank[2].u_bank/read_start[29]$_DFF_P_/CLK; 0 of 20825 pins over
           port_skew/func/SS/clk: 0.040612 ns (at most 0.04235), g_dma_port[3].u_dma_port/u_segment/...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines above are excerpts of the two reports; both say ``"release": true`` and list no check
as not run. The item lines under ``clocks`` are shortened from the report's JSON.

Not checked here
----------------

The sign-off DRC ran on 92 of the die's 459 windows, as in every run. The final revision's
setup margin stays +2.4 ps, on the DMA segment inputs, and its port offset 40.7 ps in the own
check against 42.4 ps. ``make integration`` ran after the release target, on the same build
folder, and is not part of it.
