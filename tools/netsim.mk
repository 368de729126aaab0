ifndef NETSIM_MK
NETSIM_MK := 1

# Netlist simulations of the routed design in Poppy. They run in four states from X, with the kit's cell
# models less their specify blocks (no delays, no timing checks) and the project's SRAM models.
SIM_EXE ?= poppy
PYTHON ?= /usr/bin/python3
RESULTS_DIR ?= build/dtfe
REPORTS_DIR ?= $(RESULTS_DIR)/reports
LOG_DIR ?= $(RESULTS_DIR)/logs
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

NETSIM_DIR = $(RESULTS_DIR)/netsim
NETSIM_THREADS ?= 4
NETSIM_OPTIONS = -nospecify --threads $(NETSIM_THREADS) --build-threads $(NETSIM_THREADS) --seed 1 --error-exit 1 \
  --timescale 1ns/1ps

# CELL MODELS
# The kit has models of its RVT cells only. The LVT and SLVT cells have the same functions, so their
# models are the RVT files with the suffix changed, written to the build folder.
NETSIM_CELL_FILES = $(foreach group,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 \
  SIMPLE_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)
NETSIM_VT_CELLS = $(NETSIM_DIR)/cells_L.v $(NETSIM_DIR)/cells_SL.v
NETSIM_SRAMS = tb/sram/fakeram_256x128.sv tb/sram/fakeram_256x64.sv tb/sram/fakeram7_256x32.sv
NETSIM_MODELS = $(NETSIM_CELL_FILES) $(NETSIM_VT_CELLS) $(NETSIM_SRAMS)

$(NETSIM_DIR)/cells_%.v: $(NETSIM_CELL_FILES)
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

.PHONY: scan-sim reset-sim

# SCAN SHIFT
# The chain listing becomes the testbench's chain lengths and one check a flop. Only a report with the
# pass line passes, so a run that stops early fails too.
scan-sim: $(RESULTS_DIR)/final.v $(RESULTS_DIR)/scan_chains.tsv $(NETSIM_MODELS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/scan_sim.txt
	$(PYTHON) tb/netsim/scan_chains.py $(RESULTS_DIR)/scan_chains.tsv --out $(NETSIM_DIR)/scan > $(LOG_DIR)/scan_sim.log
	$(SIM_EXE) sim $(NETSIM_OPTIONS) --top scan_shift_tb -I $(NETSIM_DIR)/scan tb/netsim/scan_shift_tb.sv \
	  $(RESULTS_DIR)/final.v $(NETSIM_MODELS) >> $(LOG_DIR)/scan_sim.log 2>&1; status=$$?; \
	  awk '/^chain  clock/ {table = 1} table || /^MISS/' $(LOG_DIR)/scan_sim.log > $(REPORTS_DIR)/scan_sim.txt; \
	  if [ -s $(REPORTS_DIR)/scan_sim.txt ]; then cat $(REPORTS_DIR)/scan_sim.txt; else tail -30 $(LOG_DIR)/scan_sim.log; fi; \
	  [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(REPORTS_DIR)/scan_sim.txt

# FOUR-STATE RESET
# From X with idle inputs, once for each order of the two resets, each at its minimum length. The kit's
# flop tables give X on a clock edge with X at D, so no register becomes known without its reset.
RESET_SIM_ORDERS = together core_first apb_first

reset-sim: $(RESULTS_DIR)/final.v $(NETSIM_MODELS)
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/reset_sim.txt
	failed=0; for order in $(RESET_SIM_ORDERS); do \
	  log=$(LOG_DIR)/reset_sim_$$order.log; \
	  $(SIM_EXE) sim $(NETSIM_OPTIONS) --top reset_tb tb/netsim/reset_tb.sv $(RESULTS_DIR)/final.v $(NETSIM_MODELS) \
	    +order=$$order > $$log 2>&1; status=$$?; \
	  if grep -q '^reset order' $$log; then awk '/^reset order/ {summary = 1} summary || /^MISS/' $$log; else tail -30 $$log; fi \
	    | tee -a $(REPORTS_DIR)/reset_sim.txt; \
	  [ $$status -eq 0 ] && grep -q '^RESET SIM PASS' $$log || failed=1; \
	done; [ $$failed -eq 0 ]

endif
