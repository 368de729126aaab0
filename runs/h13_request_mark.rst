H13: one layout of both revisions for the request marked in the pin register
============================================================================

A DMA request taken while an INVALIDATE of its handle was under way could return the run of the
next type committed under that handle. The review run's case ``check_request_before_a_recommit``
(commit cac7bb1) shows it. Port 0 holds eight requests under backpressure, takes request (0, 3)
at clk edge E + d of an INVALIDATE of handle 0, and once the access completes a new type
(``slots_12_at_4000``) takes handle 0 again. On the RTL of release 1.2 the access completed
after E + 64, and every request taken from E + 24 to E + 64, 41 of the 64 steps, returned the
new type's run 3 (address 4021, length 2, position 4, no error). The port looked a request's
handle up only at the head of its queue, and the invalidation's one-cycle broadcast marked only
the requests that the port already held.

Commit a80a0a8 gives each port's pin register a look-up of the handle's valid bit, a second
256-to-1 read of the valid-bit flops beside the head's, and a request whose handle is not valid
in the cycle after it is taken enters the queue marked for an error segment. All 64 steps then
give an error segment. Bench run B8 (``make bench`` on commit a80a0a8, both revisions) passed
every run, coverage and the first mutant draw, and the second draw passed in a run of its own,
both with the figures and survivors of B7 (``doc/design_review.rst``).

Both revisions were laid out again from the RTL, in the same outline, with the same pins, pin
order and macro placement, by the flow of release 1.2 at 8 threads.

First layout
------------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - final revision
   * - synthesized cells, sign-off count (release 1.2)
     - 80,723 (81,222)
     - 89,015 (84,891)
   * - setup at SS, flow; sign-off
     - +7.0 ps; **-5.9 ps** (3 endpoints, 12.6 ps in all)
     - +7.3 ps; +16.8 ps
   * - hold at FF, flow; sign-off
     - +10.0 ps; +10.1 ps
     - +8.1 ps; +8.3 ps
   * - sign-off's clocks and electrical checks
     - passed
     - passed
   * - routed DEF, md5
     - ``e70a0748``
     - ``d230e567``

The final revision met every figure, with its setup margin up from release 1.2's +2.4 ps. The
base missed setup on three inputs ``dma0_seg_ready`` into DMA port 0's segment registers
(``stride[28]``, ``stride[25]``, ``stride[26]``). Their paths run through twelve gates of the
``seg_ready`` fan-out, ten of them SLVT, and two RVT hold buffers into LVT and RVT flops. The
flow read the worst at +11.3 ps: sign-off counts the port budgets from its own mean clock
arrival (the reference register's clock at 339.9 ps at SS), and the base's ECO stage had no aim
for input paths, so its flavor swaps stopped at the internal paths' 7 ps.

ECO trials on the base
----------------------

Each trial reran the base's ECO stage alone on the first layout's filled database, at 8 threads,
with the settings on make's command line; sign-off figures are the sign-off command's slack
check on the resulting DEF.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - swaps on input paths
     - sign-off setup; hold
   * - E11
     - paths from input ports aim at 15 ps (``ECO_VT_SETUP_INPUTS``, the final revision's value)
     - 3
     - -2.2 ps (2 endpoints, ``stride[26]``); +10.1 ps
   * - E12
     - E11 and the final revision's other ECO settings (``ECO_ALL_GAINS``, four repair rounds,
       ``ECO_VT_SKEW_ROOM`` 12)
     - 3, the same DEF as E11 (``7ca4b08e``)
     - not run
   * - E13
     - input paths aim at 25 ps, ``ECO_VT_SKEW_ROOM`` 12
     - 26 (21 cells of DMA ports 0 to 2, 5 hold buffers); no capture leaf was slowed
     - **+2.6 ps**; +9.6 ps

The first layout put 17 ps between the flow's reading of port 0's inputs and sign-off's, where
release 1.2 had seen 10 ps on the final revision's, and E11, which took them to 15 ps in the
flow, left them short in sign-off. E13 aims past that gap. Its worst path is now
``dma2_seg_ready`` into ``u_fifo/read_select[3]`` of DMA port 2 (+2.6 ps), whose last gate
drives 23 fF of wire to its flop. The base's setting is that of E13 without the skew room, which
no path used (commit f8a6bce), and the rebuilt base's routed DEF equals E13's (``4475a519``).
The final revision's settings are unchanged, and its rebuilt DEF equals its first layout's
(``d230e567``).

What it cost and what stays open
--------------------------------

The base's setup margin in sign-off is +2.6 ps, against +14.3 ps in release 1.2, on a DMA
segment input; the flow's own extraction does not predict such paths within 10 to 20 ps of
sign-off. The final revision's is +16.8 ps, against +2.4 ps, on a node buffer read into the
walker. By the synthesized unit counts (``synth_units.txt``), the DMA ports grew by 1,226 cells in
the base and 1,488 in the final revision, with the register count unchanged, while other
units moved by up to 2,400 cells either way with no RTL change (the walker -1,124 in the base
and +1,565 in the final revision), so the totals moved by -499 and +4,124 cells. Every ECO
script of the flow runs in the new layout, so none was retired.
