# The last database of the flow against the RTL, guided by the stages that synthesis wrote. Scan is held
# off (scan_en and test_mode at 0). The scan outputs are taken off both sides, because the RTL ties them
# low and the netlist drives them from the chains. eqcheck refuses paths through links and inputs in its
# own folder, so it runs in the real results folder with its inputs one level below. Only its exit 0 is
# a proof.
EQUIV_DATABASE = $(RESULTS_DIR)/final.odb
EQUIV_NETLIST = $(basename $(notdir $(EQUIV_DATABASE))).v
EQUIV_REMOVED_PORTS = scan_out
EQUIV_BUDGET_S = 300
EQUIV_LIBS = $(foreach vt,$(ASAP7_USE_VT),$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))) \
  $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

.PHONY: equivalence
equivalence: $(EQUIV_DATABASE)
	mkdir -p $(RESULTS_DIR)/equiv/in
	$(SYNTH_EXE) ref --top $(DESIGN_NAME) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) -o $(RESULTS_DIR)/equiv/in/ref.v \
	  $(RTL_FILES) > $(LOG_DIR)/equiv_ref.log 2>&1 || (tail -20 $(LOG_DIR)/equiv_ref.log; false)
	EQUIV_DATABASE=$(EQUIV_DATABASE) EQUIV_REMOVED_PORTS='$(EQUIV_REMOVED_PORTS)' $(PNR) tools/write_netlist.tcl \
	  > $(LOG_DIR)/equiv_netlist.log 2>&1 || (tail -20 $(LOG_DIR)/equiv_netlist.log; false)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(EQUIV_NETLIST)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'pclk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(NUM_CORES)" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" > $(RESULTS_DIR)/equiv/job.yaml
	cd $(realpath $(RESULTS_DIR))/equiv && $(EQUIV_EXE) --config job.yaml > $(realpath $(LOG_DIR))/equiv.log 2>&1 \
	  || (tail -30 $(realpath $(LOG_DIR))/equiv.log; false)
	tail -5 $(LOG_DIR)/equiv.log

comma := ,
