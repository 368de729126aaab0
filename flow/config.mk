# DESIGN
export DESIGN_NAME = dtfe
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8
export SDC_FILE = constraints/func.sdc

# SYNTHESIS
export ASAP7_USE_VT = RVT LVT SLVT

# FLOORPLAN
export CORE_UTILIZATION = 61
export OUTLINE_ASPECT = 1.6
# The margin is a whole number of rows (0.27) and of M4 tracks (0.048), so the bank row sits on both grids.
export CORE_MARGIN = 2.16
export PLACE_SITE = asap7sc7p5t
export MACRO_HALO = 1.0
export MACRO_BACK_GAP = 1.0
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
