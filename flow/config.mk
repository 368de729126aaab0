# DESIGN
export DESIGN_NAME = dtfe
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8
export SDC_FILE = constraints/func.sdc

# SYNTHESIS
export ASAP7_USE_VT = RVT LVT SLVT

# FLOORPLAN
# The outline is fixed from the routed cell area of the base (see the plan's floorplan section), so that the
# base stands at about 61% and the final revision at about 66%.
export CORE_WIDTH = 265.248
export CORE_HEIGHT = 164.160
export OUTLINE_ASPECT = 1.6
# The margin is a whole number of rows (0.27) and of M4 tracks (0.048), so the bank row sits on both grids.
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export MACRO_HALO = 1.0
export MACRO_BACK_GAP = 1.0
# The stacked run-start macros stand apart by ten M4 tracks, so the router reaches the top pin of the lower
# one without crowding the upper one's edge.
export MACRO_STACK_GAP = 0.48
export PORT_BLOCK_WIDTH = 24.0
export NODE_BUFFER_WEST = 36.0
export NODE_BUFFER_CHANNEL = 6.0
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 20.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.68
export PLACE_SEED = 1

# MODES
export MODES = func shift

# CLOCK TREE
# Clock wires are estimated as M5, the layer that carries the trunks over the bank row. LVT buffers keep the
# insertion delay, and with it the derated share of the clock paths, low.
export CTS_WIRE_LAYER = M5
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
export CTS_MAX_SKEW = 30
export CTS_MAX_SLEW = 60
# The DMA ports' segment registers sit behind one clock gate a port and come latest of the port registers
# (run H5: 27.9 ps after the mean in the base, 52.9 ps in the final revision, against 42.4). Those four gates
# become ICGx3; with every gate at ICGx3 the port registers came 34.5 to 40.0 ps after the mean (runs H3, H4).
# Every gate at ICGx3 loaded the nets that feed them past the clock pins' slew limit (run H4).
export CTS_CLOCK_GATE_CELL = ICGx3_ASAP7_75t_L
export CTS_CLOCK_GATES = *u_segment/u_gate/u_icg

# TIMING REPAIR
# Design repair keeps slews 10% under Liberty's limit, since the estimates before detailed routing fell short
# of the extracted slews on the long scan_en branches.
export SLEW_MARGIN = 10
# Setup repair before and after detailed routing keeps 5 ps in hand: sign-off asks for release 1.0's
# margins (+5.0 ps base, +4.6 ps final revision), and with the scan hops ordered on the tree the area
# that hold repair no longer takes pays for it (runs H3 and H5).
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 5

# ROUTING
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_SEED = 0
export ROUTED_REPAIR_ROUNDS = 3

# ECO
# Clock pins over 55 ps of slew at TT, 5 ps inside sign-off's limit, get a buffer of their own.
export ECO_CORNER = TT
export ECO_CLOCK_SLEW = 55
# The worst paths are repaired on the routed wires to 6 ps above zero, in rounds that route and extract
# again and are taken back where timing gets worse: sign-off read the final revision's worst path 4.2 ps
# below the router's extraction (run F1).
export ECO_SETUP_MARGIN = 6
export ECO_REPAIR_ROUNDS = 2
export ECO_TIMING_TCL = tools/hooks/eco_timing.tcl
# After that repair, cells take another threshold flavor of the same footprint, with no new placement or
# wiring (flow/vt_swap.tcl): the launching flops of hold paths under 11 ps at FF the next slower one, the
# cells of setup paths under 7 ps at SS the fastest. Hold repair stops at its margin of 5 ps, and left the
# scan hops within one leaf at 8.7 to 10 ps (base) and 9.0 to 10 ps (final revision), under release 1.0's
# +9.8 and +9.2 ps. A trial on layouts H6 and H8 swapped 27 and 18 flops for hold and 1 and 4 cells for
# setup, and sign-off's slack check then read +6.5 and +10.2 ps (base), +8.8 and +9.4 ps (final revision).
export ECO_VT_HOLD = 11
export ECO_VT_SETUP = 7
# Paths from input ports aim at 25 ps in the setup swaps, since sign-off counts the port budgets from its own
# mean clock arrival: it read the base's dma0_seg_ready paths 17 ps below the router's extraction (run H13,
# +11.3 ps in the flow, -5.9 ps in sign-off). The final revision sets its own aim.
export ECO_VT_SETUP_INPUTS = 25
# Before that repair, the leaves whose port registers come more than ECO_VT_OFFSET ps after the mean clock
# arrival can take the fastest flavor, and the repair then mends the paths that this costs. The base leaves
# it empty (run H9), and the final revision sets its own. In the base, three DMA segment leaves as SLVT took
# the worst port register from 33.8 to 22.1 ps after the mean at SS (33.4 to 28.8 ps at FF), but sign-off
# then read the inputs into those registers (dma1_seg_ready, dma2_seg_ready) at +3.3 ps of setup, under
# release 1.0's +5.0, where the flow read +7.3.
export ECO_VT_OFFSET =

# FILL
# Each threshold has fillers of its own, since the implant must run on between cells of one flavour.
FILL_MASTERS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(foreach master,$(FILL_MASTERS),$(master)_ASAP7_75t_$(vt)))
