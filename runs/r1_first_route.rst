R1: first clock tree and route (development run)
================================================

The clock tree, routing, fill and GDS scripts (``flow/cts.tcl``, ``flow/route.tcl``,
``flow/finish.tcl``, ``flow/gds.py``) were run once, while they were being written, from the
placement of run P2 (two lanes, the walker before 843a0e2), in a build folder outside the
repository. They are committed as that first version. CI does not run them yet, and they have
not been run on the current RTL, so the figures below may not repeat exactly.

Reports of that run (``final_slack.txt``, ``route_drc_count.txt``, ``final_area.txt``)::

    func_ss    max worst   -80.0 total   -2787.2
    router violations 4
    router violations after fill 4
    wiring faults 0
    Clock buffer                            1322     230.99
    Timing Repair Buffer                   12710    1056.12

The slow-corner setup slack fell from -25.3 ps at placement to -80.0 ps after routing, and
the clock tree left 245 ps of setup skew between a DMA port FIFO's write select and its
entry clock gate (``cts_skew.txt``): the gated FIFO entries sit deep behind their clock
gates. Global routing reported horizontal congestion at the mouth of the east bank pair's
channel (x about 202 um, near the south edge), on DMA port segment nets. The other mode and
corner rows of the report read 0.0 and were not examined; they need checking before they are
trusted. Four router violations remain after 11 rounds.

Next: route the current RTL, balance the gated FIFO branches in the tree, keep the DMA port
logic out of the east channel, and run the whole sign-off in both modes.
