ifndef TOOLS_MK
TOOLS_MK := 1

# Synthesis runs gatesyn, placement and routing run laypnr; both take the flow's scripts as they stand.
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
EQUIV_EXE ?= eqcheck
SYNTH = $(SYNTH_EXE) tools/synth.tcl
PNR = $(PNR_EXE) -exit

# HOOKS
export POST_PLACE_TCL = tools/hooks/post_place.tcl

# EQUIVALENCE
# The synthesized netlist against the RTL, guided by the stages that synthesis wrote. eqcheck refuses paths
# through links and inputs in its own folder, so it runs in the real results folder with its inputs one
# level below.
EQUIV_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: synth
	mkdir -p $(RESULTS_DIR)/equiv/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(RESULTS_DIR)/equiv/in/ref.v \
	  $(RTL_FILES) > $(LOG_DIR)/equiv_ref.log 2>&1 || (tail -20 $(LOG_DIR)/equiv_ref.log; false)
	cp $(RESULTS_DIR)/synth.v $(RESULTS_DIR)/equiv/in/synth.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/synth.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: 3600" \
	  "report_json: report.json" > $(RESULTS_DIR)/equiv/job.yaml
	cd $(realpath $(RESULTS_DIR))/equiv && $(EQUIV_EXE) --config job.yaml > $(realpath $(LOG_DIR))/equiv.log 2>&1 \
	  || (tail -30 $(realpath $(LOG_DIR))/equiv.log; false)
	tail -5 $(LOG_DIR)/equiv.log

comma := ,
endif
