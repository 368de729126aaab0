F5 and F6: delay cells for hold, and port-register clocks
=========================================================

Run F4 left the final revision with three misses. Sign-off read setup at -0.55 ps on a
``dma0_seg_ready`` path, and the port-register clock offset at 43.4 ps in the own check against
42.4. The own floorplan check read the routed utilization at 66.5% against the specification's
66%, which failed CI's final lane on commit a231a1a::

    FAIL  utilization            66.5% standard cells over core less macros (limit 66.0%, outline fixed)

Both F5 and F6 start from F4's placement, which is unchanged. The base's routed DEF stays
byte-identical (md5 ``bc301375``, rebuilt from the floorplan on 29a6a07), since it sets none of
the new settings.

Utilization
-----------

F4 holds 15,798 hold buffers, nearly all BUFx2 and BUFx4. Of these, 8,204 pad scan hops into an
SI pin and 845 pad a D pin. The platform bars the library's delay cells (HB1xp67 to HB4xp67) with
the other weak cells. Hold repair was run again on F4's clock-tree database with its hold buffers
taken out, once with the cells barred and once with them free. With them barred it added 501 um2,
and with them free 369 um2. With the cells free, F5 reads 64.3%.

In F5 the delay cells were free for every repair, and setup repair took HB1xp67 for port input
buffers and rebuffers as well. Setup fell to -16.6 ps, 59 endpoints failing, all on
``dma2_seg_ready``. F6 frees the cells only around ``repair_timing -hold`` at the clock tree and
global route, and bars them again afterwards. F6 reads 65.1% routed. (This record gave 12,061
delay cells among F6's hold cells; run H1 counted F6's routed database and found 14,598
hold-repair cells, 8,371 of them delay cells, and 36 port input buffers that hold repair resized
into delay cells, 8,407 HB cells in all. The earlier figure was not a count of that database.)

Port-register clocks
--------------------

In F4 the worst port registers, port 0's segment registers, are 36 ps late. Behind the ECO's own
clock-pin buffer (``eco_clkbuf``, put in for clock slew at TT) ``seg_last`` of port 2 is 43 ps
late. That buffer hangs below the leaf, so its registers come a whole stage late. F5 showed the
same thing on port 0's ``stride`` and ``seg_data[26..28]``, eight registers at +50.4 ps::

    clk   worst offset  +50.4 ps at g_dma_port[0].u_dma_port/u_segment/stride[28]$_DFFE_PP_/CLK (input), bound 42.4 ps, 8 over

F6 makes two changes, both in the final revision's settings alone:

- The clock-tree stage feeds a leaf from one stage higher up the tree when the port registers it
  drives come more than 12 ps after the mean on estimated wires (``flow/port_clocks.tcl``). Two
  leaves of the main tree moved, and the estimated offsets went from -8.2..+21.4 to -8.2..+13.3 ps.
- The ECO stage's clock-pin buffer takes the leaf buffer's input (``ECO_CLOCK_FEED_UP``), so its
  registers keep the leaf's depth.

The own check on F6 reads::

    clk    21235 registers  insertion min  302.4  mean  318.2  max  374.2 ps  skew  71.8 ps
    clk     1065 port registers insertion min  304.5  mean  323.7  max  358.2 ps
    clk   worst offset  +40.0 ps at g_dma_port[0].u_dma_port/u_segment/seg_data[26]$_DFFE_PP_/CLK (both), bound 42.4 ps, 0 over

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup, flow (ps)
     - hold, flow (ps)
     - utilization (routed)
     - port offset, own check (ps)
   * - F4
     - as committed at a231a1a
     - -0.5
     - +5.8
     - 66.5%
     - 43.4 (1 over)
   * - F5
     - delay cells free for every repair, late leaves fed higher
     - -16.6
     - +9.8
     - 64.3%
     - 50.4 (8 over)
   * - F6
     - delay cells for hold repair only, ECO clock buffers fed from the leaf input
     - +2.9
     - +9.3
     - 65.1%
     - 40.0 (0 over)

A clean ``make REVISION=final`` on 29a6a07 rebuilt F6 to the same routed DEF (md5 ``bac3533c``).
On that DEF, sign-off's slack and electrical checks passed in a run of their own
(``--only slack,electrical,clocks``). That run was stopped before its clocks check ended, to
leave the machine to the whole run SF3::

    PASS  electrical   13 of 13 items passed, 774 s
    PASS  slack        42 of 42 items passed, 778 s

The port offset margin is 2.4 ps in the own check, which read 0.4 ps below sign-off on F1.

Sign-off run SF3
----------------

The whole command ran on F6 (``signoff run signoff/dtfe_final.toml --record``, commit 02df094,
with ``signoff/pending`` empty). Every check that had ended when this record was written passed::

    PASS  frozen       3 of 3 items passed, 924 s
    PASS  electrical   13 of 13 items passed, 1213 s
    PASS  slack        42 of 42 items passed, 1253 s
    PASS  lvs          7 of 7 items passed, 1442 s
    PASS  gatesim      20 of 20 items passed, 2101 s
    PASS  drc          3 of 3 items passed, 2535 s
    PASS  power        4 of 4 items passed, 2599 s
    PASS  ir           2 of 2 items passed, 2902 s
    PASS  rtl          7 of 7 items passed, 3232 s

The run ended after 4,031 s with every check passed::

    PASS  clocks       16 of 16 items passed, 4030 s
    PASS  sdc          21 of 21 items passed, 4031 s
    SIGNOFF PASS dtfe_final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures (``runs/signoff.csv``): setup +4.55 ps at SS, hold +9.2 ps, port-register offset
38.2 ps, 87,788 synthesized cells, 129.3 mW. While it
ran, a ``make`` of the final revision's own checks redid the route and ECO stages, because a
comment in ``eco/final/settings.mk`` had changed after F6. The stages wrote the same routed DEF
(md5 ``bac3533c``), but the files were rewritten while sign-off read them.
