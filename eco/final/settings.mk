# FINAL REVISION SETTINGS
# Only what the final revision's layout needs of its own; every other setting is the base's.
ifeq ($(REVISION),final)

# CLOCK TREE
# Run F4 put port registers up to 43 ps after the mean clock arrival at SS, against the 42.4 ps that sign-off
# allows. Leaves whose port registers come more than 12 ps after the mean on estimated wires are fed from one
# stage higher (two leaves in run F6).
export PORT_CLOCK_LATE = 12
# The DMA ports' segment gates set the port registers' offset from the mean clock arrival here: as ICGx1
# they put the segment registers 52.9 ps after the mean (run H5), as ICGx3 42.8 ps before it, which also
# cost their input paths 19.7 ps of setup (run H6). They take the size between.
export CTS_CLOCK_GATE_CELL = ICGx2_ASAP7_75t_L

# HOLD REPAIR
# Hold repair put 15,798 buffers into run F4, 8,204 of them on scan hops, and took the routed utilization to
# 66.5% against the specification's 66%. The library's delay cells do the same in less area (run F5: 64.3%),
# but only for hold repair, since setup repair took them for port buffers as well.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

CTS_INPUTS += eco/final/settings.mk flow/port_clocks.tcl
ROUTE_INPUTS += eco/final/settings.mk

# ECO
# Sign-off read the scan enable's leaf along the bank row at 328 ps at SS (run F1), against the library's
# 320, where the router's extraction gave 252, so the ECO stage splits leaves whose pins pass 200 ps there.
export ECO_DATA_CORNER = SS
export ECO_DATA_SLEW = 200
export ECO_SCAN_BUFFER = BUFx8_ASAP7_75t_R
# A clock pin's own buffer put those port 0 segment registers a stage late, at 50 ps after the mean (run F5),
# so it takes the leaf buffer's input.
export ECO_CLOCK_FEED_UP = 1
# Run H12 put three leaves of DMA port 0's segment registers 44 to 45 ps after the mean clock arrival in the
# own check at SS, against 42.4 ps, so leaves over 40 ps take the fastest flavor ahead of the routed repair.
export ECO_VT_OFFSET = 40
# Sign-off read H12's DMA segment inputs (dma1_seg_ready, dma2_seg_ready) at -12.9 ps where the flow read
# -4.5 ps: its mean clock arrival, from which the port budgets count, came 10 ps later (322.7 against 312.4 ps
# at SS). So the routed repair takes any gain in up to four rounds, paths from input ports aim at 15 ps in
# the flavor swaps, and one that no swap on it mends takes a later capture leaf where all of that leaf's port
# registers were 12 ps or more inside the bound (trials E1 to E9 of run H12).
export ECO_ALL_GAINS = 1
export ECO_REPAIR_ROUNDS = 4
export ECO_VT_SETUP_INPUTS = 15
export ECO_VT_SKEW_ROOM = 12
ECO_INPUTS += eco/final/settings.mk
endif
