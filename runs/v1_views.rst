V1: hand-off views of run R5
============================

``make views`` wrote the hand-off views from R5's routed database (rebuilt at commit d445e8b)
in about one minute at eight threads: the abstract, the functional timing models at SS, TT and
FF (each in a session that loads only its own corner's cells), and copies of the GDS, netlist,
DEF, SPEF and constraints. The interface notes describe them in their section Hand-off views.

The check that ends the target passed::

    PASS  LEF pins against the die's 861 pins, 2 of them supplies (VDD, VSS): direction, use, layer and shapes
    PASS  build/dtfe/views/dtfe_ss.lib: an arc for each of the 855 ports with a port delay, but for 42 idle ports and the constants scan_en, test_mode
    PASS  build/dtfe/views/dtfe_ff.lib (0.77 V, 0.0 C) faster than build/dtfe/views/dtfe_tt.lib (0.70 V, 25.0 C): clk period 627.0 ps against 689.2 ps, 446 clock-to-output arcs
    views: 13 passed, 0 failed

It fails on bad inputs. With one pin taken out of a copy of the abstract::

    FAIL  LEF signal pins: 858 pins against 859 ports, names and directions
          missing dma2_seg_last
    views: 11 passed, 2 failed

With a fast model written in a session that had the slow corner loaded as well, whose minimum
period and nominal conditions came out as those of other corners::

    FAIL  dtfe_ff_mixed.lib (0.70 V, 25.0 C) faster than build/dtfe/views/dtfe_tt.lib (0.70 V, 25.0 C): clk period 844.1 ps against 689.2 ps, 446 clock-to-output arcs

Setup and hold in the SS model match the block's own timing with its derates. Clock-to-output
arcs match only with the derates off, so they are 5% fast on the late side. Three of ten arcs
compared read 4 to 5 ps optimistic, for a cause not traced. No top-level run has read the
views, and the SDC copies need the sign-off command's port-budget helper to be read.
