S7 and SF4: whole sign-off of the layouts of release 1.1's work
===============================================================

Each run was ``make REVISION=<revision> SIGNOFF_FLAGS=--record signoff-one`` in the working
folder, one after the other: the whole sign-off command (``signoff run --record``), then the
project's own checks, the hand-off views and the power split. Neither used the release bars;
``make release`` has not run on these layouts.

S7: base, layout run H6 (commit af10a0f)
----------------------------------------

Routed DEF md5 ``59c8277d``. The command's lines, as printed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 102 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  design       14 of 14 items passed, 133 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  bench        12 of 12 items passed, 164 s
    PASS  macros       15 of 15 items passed, 191 s
    PASS  coverage     8 of 8 items passed, 323 s
    PASS  crossings    7 of 7 items passed, 453 s
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  mutants      2 of 2 items passed, 690 s
    PASS  electrical   13 of 13 items passed, 997 s
    PASS  parasitics   3 of 3 items passed, 1008 s
    PASS  slack        42 of 42 items passed, 1024 s
    PASS  corners      11 of 11 items passed, 1028 s
    PASS  lvs          7 of 7 items passed, 1111 s
    PASS  gatesim      16 of 16 items passed, 1780 s
    PASS  power        4 of 4 items passed, 2107 s
    PASS  drc          3 of 3 items passed, 2136 s
    PASS  ir           2 of 2 items passed, 2374 s
    PASS  routing      6 of 6 items passed, 2491 s
    PASS  rtl          7 of 7 items passed, 2652 s
    PASS  exceptions   3 of 3 items passed, 3631 s
    PASS  clocks       16 of 16 items passed, 3632 s
    PASS  constrained  19 of 19 items passed, 3632 s
    PASS  sdc          21 of 21 items passed, 3633 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dtfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup slack +6.52 ps at SS, hold slack +8.73 ps at FF, port-register
offset (``port_skew_ns``) 32.5 ps, clock skew 64.0 ps and mean insertion 279.4 ps at SS, clock
pin slew 53.0 ps, 94,724 placed cells, power 126.8 mW, static drop 6.56 mV (1.04%). The own
checks: SLVT share 9.38%, utilization 57.3% without taps, every floorplan and scan item
passed, scan shift through all nine chains passed (2,754 shifts), the reset simulation passed in
all three orders; views 13, models 16 and constraints 18 passed, none failed. ``make
power-split``::

    total, as sign-off gives it and the IR drop rests on        126.80 mW   201.3 mA
    standard cells                                               16.07 mW    25.5 mA
      sequential                                                 10.07 mW    16.0 mA
      clock tree and clock gates                                  4.48 mW     7.1 mA
      combinational                                               1.53 mW     2.4 mA
      of these, leakage                                           1.07 mW     1.7 mA
      of these, hold-repair cells                                 0.01 mW     0.0 mA
    SRAMs (21), both parts                                      110.72 mW   175.8 mA
      clock-pin energy of their Liberty views                    69.62 mW   110.5 mA
      the specification's figures for IR, added by sign-off      41.10 mW    65.2 mA
    standard cells with the specification's SRAM figures alone   57.17 mW    90.7 mA

Against release 1.0 (RL1): setup +6.5 against +5.0 ps; hold +8.7 against +9.8 ps, a miss
whose cause is a same-leaf scan hop (``runs/h2_scan_order.rst``); port offset 32.5 against
23.9 ps, within the bound of 42.4 ps but with less margin, a miss; power 126.8 against
127.1 mW.

SF4: final revision, layout run H8 (commit f729c52)
---------------------------------------------------

Routed DEF md5 ``e8c1e39b``. The command's lines, as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 117 s
    PASS  size         2 of 2 items passed, 123 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  structure    7 of 7 items passed, 154 s
    PASS  bench        14 of 14 items passed, 193 s
    PASS  design       14 of 14 items passed, 245 s
    PASS  macros       15 of 15 items passed, 414 s
    PASS  crossings    7 of 7 items passed, 442 s
    PASS  equiv        6 of 6 items passed, 539 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  coverage     8 of 8 items passed, 687 s
    PASS  frozen       3 of 3 items passed, 796 s
    PASS  parasitics   3 of 3 items passed, 999 s
    PASS  electrical   13 of 13 items passed, 1000 s
    PASS  slack        42 of 42 items passed, 1046 s
    PASS  corners      11 of 11 items passed, 1071 s
    PASS  lvs          7 of 7 items passed, 1198 s
    PASS  gatesim      20 of 20 items passed, 2070 s
    PASS  routing      6 of 6 items passed, 2361 s
    PASS  drc          3 of 3 items passed, 2371 s
    PASS  power        4 of 4 items passed, 2554 s
    PASS  rtl          7 of 7 items passed, 2632 s
    PASS  ir           2 of 2 items passed, 2743 s
    PASS  exceptions   3 of 3 items passed, 3652 s
    PASS  clocks       16 of 16 items passed, 3652 s
    PASS  constrained  19 of 19 items passed, 3654 s
    PASS  sdc          21 of 21 items passed, 3654 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dtfe_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from its report: setup slack +4.33 ps at SS, hold slack +8.91 ps at FF, port-register
offset 37.0 ps, clock skew 55.4 ps and mean insertion 304.4 ps at SS, clock pin slew 53.0 ps,
104,268 placed cells, power 128.9 mW, static drop 6.57 mV (1.04%), no router or DRC fault;
``[frozen]`` held the pins, pin order and outline to the base's H6 layout. The own checks:
SLVT share 9.83%, utilization 62.2% without taps, chains of 2,651 flops on clk and 58 on pclk,
scan shift through all nine chains passed (2,907 shifts), the reset simulation passed in all
three orders; views 13, models 16 and constraints 18 passed, none failed. ``make
power-split``::

    total, as sign-off gives it and the IR drop rests on        128.93 mW   204.7 mA
    standard cells                                               18.20 mW    28.9 mA
      sequential                                                 11.48 mW    18.2 mA
      clock tree and clock gates                                  4.99 mW     7.9 mA
      combinational                                               1.73 mW     2.7 mA
      of these, leakage                                           1.25 mW     2.0 mA
      of these, hold-repair cells                                 0.02 mW     0.0 mA
    SRAMs (21), both parts                                      110.73 mW   175.8 mA
      clock-pin energy of their Liberty views                    69.63 mW   110.5 mA
      the specification's figures for IR, added by sign-off      41.10 mW    65.2 mA
    standard cells with the specification's SRAM figures alone   59.30 mW    94.1 mA

Against release 1.0 (RL1): setup +4.3 against +4.6 ps, a miss (worst paths from the node
buffer's ``u_bank_b_high`` SRAM); hold +8.9 against +9.2 ps, a miss (a scan hop within one
leaf); port offset 37.0 against 38.2 ps, better; power 128.9 against 129.3 mW. The macro
comparison of the two revisions' routed layouts (``make check-revisions``) runs in CI; see
the CI record in the README.
