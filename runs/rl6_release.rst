RL5 and RL6: release 1.3, ``make release`` from a clean checkout
================================================================

Each run cloned its commit into an empty folder beside the project, with ``build/`` a link to an
empty folder, and ran ``make release`` in it with an empty HOME and
``PATH=/usr/local/bin:/usr/bin:/bin`` (``env -i``), as in RL4. For each revision the target
builds the layout from the RTL, runs ``signoff run --release`` on its configuration, then the
project's own checks, the hand-off views and the power split; last, the two routed layouts'
macros are compared. ``signoff/pending`` was empty, and ``runs/signoff.csv`` held the figures
that the sign-off command had written with ``--record`` on the rebuilt layouts of H13
(commit 919d07b).

RL5
---

RL5 ran on commit 888e6f8 from 06:16 to 07:50 and exited 2. Both revisions gave **SIGNOFF
PASS** under the release bars (29 and 30 checks), and every own check, view check and the
macro comparison passed but one: the final revision's floorplan check read

::

   FAIL  scan chains            lengths [2594, 2594, 2594, 2594, 2594, 0, 2594, 0] on clk and 58 on pclk, 5189 scan flops outside; chain 5 breaks after 0 flops

In the routed netlist, timing repair had replaced the scan-in AND gates of chains 5 and 7
(``remap20776``, ``remap20773``, AND2x2) by gates with ``test_mode`` on pin A and the chain on
pin B, and the check followed a chain only through pin A. The scan shift simulation of the same
netlist passed all nine chains. Commit 7ed348f lets the check take either input of such a gate;
on RL5's layout it then passes with chains of 2,594 and 2,595 flops, and with the ``test_mode``
pin of ``remap20776`` cut from its net it fails on chain 5 again.

RL6
---

RL6 ran on commit 7ed348f from 07:52 to 09:08 on 15 cores, one stage at a time at eight
threads, and exited 0. Both routed DEFs came out byte-identical to RL5's and to H13's (base md5
``4475a519``, final revision ``d230e567``), and so did all fifteen files of each revision's
views. Every figure of both sign-off reports equals RL5's but the bench's simulation time.

Both revisions gave **SIGNOFF PASS** under the release bars: the base with 29 checks, the final
revision with 30, ``[frozen]`` included. The own checks, the views with their model and
constraint checks, the power split and the macro comparison (21 macros, 0 differing) passed on
both; the floorplan check now reads the final revision's chains as 2,594 flops, and 2,595 on
chain 7, with none outside.

Stage times from the files' times, base and final revision, in minutes: synthesis 0.3 and 0.7,
floorplan 0.1 and 0.2, placement 0.6 and 0.6, clock tree 2.4 and 2.5, routing and fill 2.0 and
3.0, ECO 0.5 and 0.9, GDS 0.3 and 0.3; sign-off 26 and 27; own checks, views and power split 3
and 6. The whole run took 1 hour 16 minutes.

.. image:: ../doc/layout_final.png
   :alt: The final revision's routed layout of RL6, cells coloured by unit

The picture is the final revision's routed layout of RL6 (``make views``), also shown in the
README; ``doc/layout_base.png`` is the base's from the same run.

.. list-table:: Release 1.2 (RL4) against release 1.3 (RL6), sign-off command with release bars
   :header-rows: 1

   * - figure
     - base 1.2
     - base 1.3
     - final 1.2
     - final 1.3
   * - setup slack at SS, hold slack at FF
     - +14.3 ps, +9.2 ps
     - +2.6 ps, +9.6 ps
     - +2.4 ps, +9.0 ps
     - +16.8 ps, +8.3 ps
   * - port-register clock offset, sign-off at SS and own check (bound 42.4 ps)
     - 29.8 and 30.6 ps
     - 32.6 and 34.3 ps
     - 40.6 and 40.7 ps
     - 40.1 and 40.8 ps
   * - clock-pin slew at TT (at most 60 ps)
     - 55.4 ps
     - 53.1 ps
     - 47.1 ps
     - 52.2 ps
   * - synthesized cells; routed instances without fill and taps; SLVT share
     - 81,222; 95,884; 12.0%
     - 80,723; 95,436; 10.6%
     - 84,891; 102,712; 10.8%
     - 89,015; 103,612; 10.1%
   * - utilization without taps; power at SS; static drop
     - 57.2%; 127.0 mW; 1.04%
     - 57.1%; 126.8 mW; 1.04%
     - 61.0%; 128.5 mW; 1.04%
     - 61.6%; 128.4 mW; 1.04%
   * - coverage of lines and branches
     - 99.6%, 98.9%
     - 99.6%, 98.9%
     - 99.8%, 99.2%
     - 99.8%, 99.2%

Sign-off command, release bars
------------------------------

Base::

   signoff run signoff/dtfe.toml --release --out build/signoff/dtfe
   PASS  bench        12 of 12 items passed, 92 s
   PASS  electrical   13 of 13 items passed, 347 s
   PASS  slack        42 of 42 items passed, 359 s
           setup/func/SS: 0.00258 ns (at least 0), dma2_seg_ready to g_dma_port[2].u_dma_port/u_fifo/read_select[3]...
           hold/func/FF: 0.009601 ns (at least 0), g_dma_port[2].u_dma_port/u_segment/seg_data[2]$_DFFE_PP_/QN to ...
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  gatesim      16 of 16 items passed, 680 s
   PASS  drc          3 of 3 items passed, 860 s
   PASS  ir           2 of 2 items passed, 1011 s
   PASS  clocks       16 of 16 items passed, 1565 s
           slew/func/TT: 53.105 ps (at most 60), g_dma_port[0].u_dma_port/u_fifo/g_entry[4].stored_start[28]$_DFF_P_/CLK
           port_skew/func/SS/clk: 0.032631 ns (at most 0.04235), g_dma_port[0].u_dma_port/u_segment/seg_data[10]...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Final revision::

   signoff run signoff/dtfe_final.toml --release --out build/signoff/dtfe_final
   PASS  frozen       3 of 3 items passed, 399 s
   PASS  electrical   13 of 13 items passed, 417 s
   PASS  slack        42 of 42 items passed, 438 s
           setup/func/SS: 0.016776 ns (at least 0), u_node_buffer/u_bank_a_high/u_macro/rd_out[10] to u_walker/build_node[...
           hold/func/FF: 0.008337 ns (at least 0), apb_addr[7] to u_apb/core_address[7]$_DFFE_PP_/D
   PASS  lvs          7 of 7 items passed, 551 s
   PASS  gatesim      20 of 20 items passed, 882 s
   PASS  drc          3 of 3 items passed, 955 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  clocks       16 of 16 items passed, 1631 s
           slew/func/TT: 52.15 ps (at most 60), g_dma_port[0].u_dma_port/u_segment/stride[23]$_DFFE_PP_/CLK
           port_skew/func/SS/clk: 0.040101 ns (at most 0.04235), g_dma_port[0].u_dma_port/u_segment/stride[23]...
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dtfe_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines above are excerpts of the two reports; both say ``"release": true`` and list no check
as not run. The item lines under ``slack`` and ``clocks`` are shortened from the report's JSON.

Not checked here
----------------

The sign-off DRC ran on 92 of the die's 459 windows, as in every run. The base's setup margin
is +2.6 ps, on a DMA segment input, and the final revision's port offset 40.8 ps in the own
check against 42.4 ps. ``make integration`` ran after RL5's release target, on RL5's build
folder, and is not part of either run; RL6's views equal RL5's.
