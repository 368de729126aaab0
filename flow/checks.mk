# ROUTED LAYOUT CHECKS
# Each check writes its report first and then shows it, so that its exit status is kept.
CHECK_CORNERS = SS FF
PORT_CLOCK_SCENES = $(foreach mode,$(MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))

# The revision's utilization bound in percent, none by default (the figure is then only reported).
MAX_UTILIZATION ?=

.PHONY: check-cells check-macros check-port-clocks $(addprefix check-port-clocks-,$(PORT_CLOCK_SCENES))

check-cells: $(RESULTS_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON) flow/check_cells.py $< $(if $(MAX_UTILIZATION),--max-util $(MAX_UTILIZATION)) \
	  > $(REPORTS_DIR)/check_cells.txt 2>&1; status=$$?; cat $(REPORTS_DIR)/check_cells.txt; exit $$status

check-macros: $(RESULTS_DIR)/final.def
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON) flow/check_floorplan.py $< > $(REPORTS_DIR)/check_macros.txt 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/check_macros.txt; exit $$status

# One session for each mode and corner, since corners loaded together mix their views.
check-port-clocks: $(addprefix check-port-clocks-,$(PORT_CLOCK_SCENES))

$(addprefix check-port-clocks-,$(PORT_CLOCK_SCENES)): check-port-clocks-%: $(RESULTS_DIR)/final.def
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) $(PNR) flow/check_port_clocks.tcl \
	  > $(LOG_DIR)/check_port_clocks_$*.log 2>&1; status=$$?; \
	  sed -n '/^port clocks/,/^wrote/p' $(LOG_DIR)/check_port_clocks_$*.log | grep -v '^wrote'; \
	  if [ $$status -ne 0 ]; then tail -5 $(LOG_DIR)/check_port_clocks_$*.log; fi; exit $$status

# HOLD AND CLOCK TREE FIGURES
# Hold-repair cells by the pins they pad, the scan hops by what their flops share of the tree (FF, shift
# mode), and the tree of clk (SS, functional mode), each in a session of its own.
HOLD_MEASURE_DIR = $(REPORTS_DIR)/hold
.PHONY: hold-report hold-measure-shift-FF hold-measure-func-SS

hold-report: hold-measure-shift-FF hold-measure-func-SS
	@$(PYTHON) flow/hold_report.py $(HOLD_MEASURE_DIR) --name "$(RUN_NAME)" > $(REPORTS_DIR)/hold_report.txt; \
	  status=$$?; cat $(REPORTS_DIR)/hold_report.txt; exit $$status

hold-measure-shift-FF hold-measure-func-SS: hold-measure-%: $(RESULTS_DIR)/final.def
	@mkdir -p $(HOLD_MEASURE_DIR) $(LOG_DIR)
	@CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) MEASURE_DIR=$(HOLD_MEASURE_DIR) \
	  $(PNR) flow/hold_measure.tcl > $(LOG_DIR)/hold_measure_$*.log 2>&1 || (tail -20 $(LOG_DIR)/hold_measure_$*.log; false)

# POWER SPLIT
# The sign-off power of the revision's last whole sign-off run, split into its parts (flow/power_split.py).
.PHONY: power-split
power-split:
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON) flow/power_split.py $(SIGNOFF_OUT) --name "$(RUN_NAME)" > $(REPORTS_DIR)/power_split.txt 2>&1; \
	  status=$$?; cat $(REPORTS_DIR)/power_split.txt; exit $$status
