include tools/tools.mk
PYTHON ?= /usr/bin/python3
include flow/config.mk

export RESULTS_DIR ?= build/dtfe
export REPORTS_DIR ?= $(RESULTS_DIR)/reports
export LOG_DIR ?= $(RESULTS_DIR)/logs
RTL_FILES ?= rtl/dtfe_pkg.sv $(filter-out rtl/dtfe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/libraries.tcl flow/macros.tcl flow/taps.tcl flow/pins.tcl \
  flow/pdn.tcl flow/ledger.tcl
PLACE_SCRIPTS = flow/place.tcl flow/libraries.tcl flow/scan_swap.tcl flow/scan_stitch.tcl flow/ledger.tcl flow/timing_by_unit.tcl \
  $(POST_PLACE_TCL)

.PHONY: synth floorplan place check-floorplan picture FORCE

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates: each stamp holds
# the inputs' hashes and is rewritten only when they differ.
SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/config.mk
FLOORPLAN_INPUTS = $(SDC_FILE) $(FLOORPLAN_SCRIPTS) flow/config.mk
PLACE_INPUTS = $(PLACE_SCRIPTS) flow/config.mk

# Makes that run side by side in one results folder each write a stamp of their own first.
$(RESULTS_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.new.$$$$; sha256sum $($(shell echo $* | tr a-z A-Z)_INPUTS) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

synth: $(RESULTS_DIR)/synth.v
floorplan: $(RESULTS_DIR)/floorplan.odb
place: $(RESULTS_DIR)/placed.def

$(RESULTS_DIR)/synth.v: $(RESULTS_DIR)/synth.inputs
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	$(SYNTH) $(RESULTS_DIR) $(SDC_FILE) $(RTL_FILES) > $(LOG_DIR)/synth.log 2>&1 || (tail -30 $(LOG_DIR)/synth.log; false)
	$(PYTHON) flow/unit_counts.py $@ > $(REPORTS_DIR)/synth_units.txt

$(RESULTS_DIR)/floorplan.odb: $(RESULTS_DIR)/synth.v $(RESULTS_DIR)/floorplan.inputs
	$(PNR) flow/floorplan.tcl > $(LOG_DIR)/floorplan.log 2>&1 || (tail -30 $(LOG_DIR)/floorplan.log; false)

$(RESULTS_DIR)/placed.def: $(RESULTS_DIR)/floorplan.odb $(RESULTS_DIR)/place.inputs
	$(PNR) flow/place.tcl > $(LOG_DIR)/place.log 2>&1 || (tail -30 $(LOG_DIR)/place.log; false)

# The placement stage stitches the chains by location; the clock-tree stage orders them again on the tree
# and writes the listing anew.
$(RESULTS_DIR)/scan_chains.tsv: $(RESULTS_DIR)/cts.odb ;

check-floorplan: $(RESULTS_DIR)/placed.def
	$(PYTHON) flow/check_floorplan.py $(RESULTS_DIR)/placed.def

# The pictures leave out the supply nets, whose straps would hide the cells, and are cut to small PNGs.
picture: $(RESULTS_DIR)/placed_small.png $(RESULTS_DIR)/final_small.png

$(RESULTS_DIR)/%_small.png: $(RESULTS_DIR)/%.def flow/picture.tcl
	awk '/^SPECIALNETS/ {skip = 1} !skip {print} /^END SPECIALNETS/ {skip = 0}' $< > $(RESULTS_DIR)/$*_cells.def
	PICTURE=$* QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(LOG_DIR)/picture_$*.log 2>&1
	convert $(RESULTS_DIR)/$*.png -resize 640x -colors 48 -strip $@

# CLOCK TREE, ROUTING, FILL AND GDS
include tools/route.mk
MODE_SDC = $(foreach mode,$(MODES),constraints/$(mode).sdc)
CTS_INPUTS = flow/cts.tcl flow/hold_repair.tcl flow/sram_clocks.tcl flow/scan_order.tcl flow/clock_tree.tcl \
  flow/libraries.tcl $(MODE_SDC) $(ROUTE_HOOKS) flow/config.mk
ROUTE_INPUTS = flow/route.tcl flow/hold_repair.tcl flow/finish.tcl flow/libraries.tcl $(MODE_SDC) $(ROUTE_HOOKS) flow/config.mk
ECO_INPUTS = flow/eco.tcl flow/eco_measure.tcl flow/vt_swap.tcl flow/check_port_clocks.tcl flow/finish.tcl flow/libraries.tcl \
  $(MODE_SDC) $(ROUTE_HOOKS) \
  $(ECO_TIMING_TCL) flow/config.mk
GDS_INPUTS = flow/gds.py flow/config.mk

GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS = $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

.PHONY: cts route eco gds

cts: $(RESULTS_DIR)/cts.odb
route: $(RESULTS_DIR)/filled.def
eco: $(RESULTS_DIR)/final.def
gds: $(RESULTS_DIR)/final.gds

$(RESULTS_DIR)/cts.odb: $(RESULTS_DIR)/placed.def $(RESULTS_DIR)/cts.inputs
	$(PNR) flow/cts.tcl > $(LOG_DIR)/cts.log 2>&1 || (tail -30 $(LOG_DIR)/cts.log; false)

$(RESULTS_DIR)/filled.def: $(RESULTS_DIR)/cts.odb $(RESULTS_DIR)/route.inputs
	$(PNR) flow/route.tcl > $(LOG_DIR)/route.log 2>&1 || (tail -30 $(LOG_DIR)/route.log; false)

# The last violations are mended by a scripted ECO on the filled layout, which writes the final one.
$(RESULTS_DIR)/final.def: $(RESULTS_DIR)/filled.def $(RESULTS_DIR)/eco.inputs
	$(PNR) flow/eco_measure.tcl > $(LOG_DIR)/eco_measure.log 2>&1 || (tail -30 $(LOG_DIR)/eco_measure.log; false)
	$(if $(ECO_DATA_SLEW),ECO_MEASURE=data $(PNR) flow/eco_measure.tcl > $(LOG_DIR)/eco_measure_data.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/eco_measure_data.log; false))
	$(if $(ECO_VT_OFFSET),rm -f $(REPORTS_DIR)/filled_port_clocks_func_ss.txt; \
	  PORT_CLOCKS_DB=filled CHECK_MODE=func CHECK_CORNER=SS $(PNR) flow/check_port_clocks.tcl \
	  > $(LOG_DIR)/eco_port_clocks.log 2>&1; grep -q '^clk  *port register' $(REPORTS_DIR)/filled_port_clocks_func_ss.txt \
	  || (tail -30 $(LOG_DIR)/eco_port_clocks.log; false))
	$(PNR) flow/eco.tcl > $(LOG_DIR)/eco.log 2>&1 || (tail -30 $(LOG_DIR)/eco.log; false)

$(RESULTS_DIR)/final.odb $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.spef: $(RESULTS_DIR)/final.def ;

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/gds.inputs
	klayout -zz -r flow/gds.py -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd def_file=$< -rd out=$@ \
	  -rd lefs='$(GDS_LEFS)' -rd cell_gds='$(GDS_CELLS)' -rd top=$(DESIGN_NAME) > $(LOG_DIR)/gds.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/gds.log; false)

# EQUIVALENCE
# Kept apart from the tool settings, so that a change to the check does not count as a change to the
# synthesis inputs.
include tools/equivalence.mk

# CLOCK-TREE TRIALS
# The clock-tree stage on the placed layout, in a folder of its own under build/trials, with the settings
# given on make's command line (such as CTS_TOOL_ARGS or CTS_CLOCK_GATE_CELL), and the tree of its result on
# estimated wires. The flow's own results are not touched.
TRIAL ?= trial
TRIAL_DIR = $(OUT)/trials/$(RUN_NAME)_$(TRIAL)
.PHONY: trial-cts

trial-cts: $(RESULTS_DIR)/placed.def
	rm -rf $(TRIAL_DIR)
	mkdir -p $(TRIAL_DIR)/reports/hold $(TRIAL_DIR)/logs
	ln -s $(abspath $(RESULTS_DIR)/placed.odb) $(TRIAL_DIR)/placed.odb
	RESULTS_DIR=$(TRIAL_DIR) REPORTS_DIR=$(TRIAL_DIR)/reports LOG_DIR=$(TRIAL_DIR)/logs $(PNR) flow/cts.tcl \
	  > $(TRIAL_DIR)/logs/cts.log 2>&1 || (tail -30 $(TRIAL_DIR)/logs/cts.log; false)
	MEASURE_DB=$(TRIAL_DIR)/cts.odb MEASURE_DIR=$(TRIAL_DIR)/reports/hold CHECK_MODE=func CHECK_CORNER=SS \
	  $(PNR) flow/hold_measure.tcl > $(TRIAL_DIR)/logs/hold_measure.log 2>&1 || (tail -30 $(TRIAL_DIR)/logs/hold_measure.log; false)
	$(PYTHON) flow/hold_report.py $(TRIAL_DIR)/reports/hold --tree-only --name "$(RUN_NAME) trial $(TRIAL)" \
	  > $(TRIAL_DIR)/reports/hold_report.txt
	cat $(TRIAL_DIR)/reports/cts_slack.txt $(TRIAL_DIR)/reports/cts_area.txt $(TRIAL_DIR)/reports/hold_report.txt
