# FINAL REVISION SETTINGS
# Only what the final revision's layout needs of its own; every other setting is the base's.
ifeq ($(REVISION),final)

# ECO
# Sign-off read the scan enable's leaf along the bank row at 328 ps at SS (run F1), against the library's
# 320, where the router's extraction gave 252, so the ECO stage splits leaves whose pins pass 200 ps there.
# It read the worst path 4.2 ps below the router's extraction as well (-2.2 ps against +2.0), so the stage
# repairs the routed paths to 6 ps above zero.
export ECO_DATA_CORNER = SS
export ECO_DATA_SLEW = 200
export ECO_SCAN_BUFFER = BUFx8_ASAP7_75t_R
# The port 0 segment registers' subtree starts with a stage of 94 ps slew at SS, which put them 55 ps after
# the mean of the port registers (run F1), against 42.4 allowed. Tree buffers over 70 ps become the largest.
export ECO_TREE_SLEW = 70
export ECO_TREE_BUFFER = BUFx16f_ASAP7_75t_L
export ECO_SETUP_MARGIN = 6
export ECO_REPAIR_ROUNDS = 2
export ECO_TIMING_TCL = tools/hooks/eco_timing.tcl

ECO_INPUTS += eco/final/settings.mk $(ECO_TIMING_TCL)
endif
