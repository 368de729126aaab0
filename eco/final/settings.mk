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
ECO_INPUTS += eco/final/settings.mk
endif
