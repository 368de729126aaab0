R2: first route of the current RTL, and the first whole sign-off (S1)
======================================================================

The current RTL (the walker of 843a0e2, the floorplan of run P3) was taken through the clock
tree, global and detailed routing, fill, extraction and GDS with ``flow/cts.tcl``,
``flow/route.tcl`` and ``flow/finish.tcl`` as committed at 2584556, in a build folder outside
CI. The sign-off command then ran whole on that layout (run S1, ``-j 6``, 70 minutes).

Flow reports (``final_slack.txt``, ``route_drc_count.txt``, ``cts_skew.txt``)::

    func_ss    max worst     4.3 total       0.0 failing 0
    func_ff    min worst     7.7 total       0.0 failing 0
    router violations 4
    clk  248.3 .. 379.5 ps network latency, 131.2 skew

Global routing had no overflow. The router left four M4 spacing markers, one at each join of
two stacked run-start macros, where the wire to the lower macro's top pin runs against the
upper macro's edge.

Sign-off S1 (verdict FAIL, 17 checks passed)::

    FAIL  structure    unread_input: 24 unread inputs (apb_wdata[31:8])
    FAIL  crossings    12513 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 8 pins over 0.32 ns
    FAIL  equiv        macros: u_node_buffer.u_bank_b_high.u_macro/clk differs
    FAIL  rtl          the same macro clock, 193 registers undecided
    ERROR power, ir    the workload fails on the final netlist
    FAIL  gatesim      five of seven runs fail on the final netlist
    FAIL  clocks       port_skew/func/SS/clk 47.3 ps (at most 42.35), slew/TT 72.1 ps (at most 60)
    FAIL  routing      rules/Metal_Spacing/M4: 4
    ERROR record       runs/signoff.csv has no row
    PASS  slack 42 of 42, drc, lvs, coverage (95.6% lines, 95.1% branches), mutants, goals, sdc,
          constrained, exceptions, corners, parasitics, grid, macros, placement, size

Causes, by class:

* Most failures have one cause. The clock tree script hung every SRAM on the nearest register
  leaf of any clock, so one node buffer macro took a ``pclk`` leaf. The equivalence, RTL,
  crossing, gate-level, power and IR checks all failed on it. The script now keeps each SRAM on
  a leaf of its own clock and stops if there is none.
* The crossings and the unread write-data bits had no entries in the configuration yet.
* The slew misses sit on the ``scan_en`` tree. Both modes hold ``scan_en`` by case analysis,
  so the flow's timer gave those nets no slew and design repair never saw them.
* The port skew miss is the head of chain 0, which ``scan_in[0]`` reaches in the functional
  mode. Its clock arrived 47 ps after the mean.
* The router markers are the stacked macros' joins.

Fixes went into run R4 (``r4_fixed_outline.rst``). The outline was also fixed there, since R2
measured the routed cell area (16,144 um2 of cells and taps, 70.3% of the old core less
macros) that the outline calls for.
