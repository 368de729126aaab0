# HAND-OFF VIEWS
# Written from the routed database of the last stage, for the functional mode.
export VIEWS_DIR = $(RESULTS_DIR)/views
VIEW_CORNERS = ss tt ff
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_COPIES = $(foreach type,gds v def spef,$(VIEWS_DIR)/$(DESIGN_NAME).$(type))
VIEW_SDC = $(foreach mode,$(MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
VIEWS_INPUTS = flow/views.tcl flow/libraries.tcl constraints/func.sdc tools/tools.mk flow/config.mk

.PHONY: views

views: $(VIEW_COPIES) $(VIEW_SDC) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_LIBERTY)
	@mkdir -p $(REPORTS_DIR)
	@$(PYTHON) flow/check_views.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --def $(VIEWS_DIR)/$(DESIGN_NAME).def --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --sdc constraints/func.sdc \
	  --idle 'scan_in[*]' --idle 'scan_out[*]' --unread-from $(SIGNOFF_CONFIG) $(VIEW_LIBERTY) \
	  > $(REPORTS_DIR)/check_views.txt 2>&1; status=$$?; cat $(REPORTS_DIR)/check_views.txt; exit $$status

$(VIEWS_DIR)/$(DESIGN_NAME).%: $(RESULTS_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# write_timing_model counts the clock port's driving cell into every arc, so the models are written from
# the functional constraints without it.
$(RESULTS_DIR)/model_func.sdc: $(RESULTS_DIR)/views.inputs
	sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/views.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=lef $(PNR) flow/views.tcl > $(LOG_DIR)/views_lef.log 2>&1 || (tail -30 $(LOG_DIR)/views_lef.log; false)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/model_func.sdc $(RESULTS_DIR)/views.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=$* VIEW_SDC=$(RESULTS_DIR)/model_func.sdc $(PNR) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/views_$*.log; false)
