# HAND-OFF VIEWS
# Written from the routed database of the last stage. Constraints for each mode and corner, timing models of
# the functional mode for each corner, each in a session of its own.
export VIEWS_DIR = $(RESULTS_DIR)/views
VIEW_CORNERS = ss tt ff
VIEW_LIBERTY = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEW_COPIES = $(foreach type,gds v def spef,$(VIEWS_DIR)/$(DESIGN_NAME).$(type))
VIEW_SCENES = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_SDC = $(foreach scene,$(VIEW_SCENES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(scene).sdc)
VIEW_PICTURE = $(VIEWS_DIR)/$(DESIGN_NAME)_layout.png
VIEWS_INPUTS = flow/views.tcl flow/standalone_sdc.tcl flow/model_timing.tcl flow/port_slack.tcl flow/routed_session.tcl \
  flow/libraries.tcl \
  $(MODE_SDC) tools/tools.mk flow/config.mk
VIEW_CHECKS = flow/check_views.py flow/check_models.py flow/check_sdc.py flow/liberty.py flow/verdicts.py

# The standalone constraints are read where nothing of the sign-off command is in reach.
STANDALONE_PATH := $(shell echo "$$PATH" | tr : '\n' | grep -v '^/opt/signoff' | paste -sd: -)

.PHONY: views views-picture integration
.PRECIOUS: $(RESULTS_DIR)/model_func_%.sdc $(RESULTS_DIR)/model_%.lib

views: $(VIEW_COPIES) $(VIEW_SDC) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEW_LIBERTY) $(VIEW_PICTURE) \
  $(foreach corner,$(VIEW_CORNERS),$(REPORTS_DIR)/model_timing_$(corner).tsv) \
  $(foreach scene,$(VIEW_SCENES),$(REPORTS_DIR)/port_slack_$(scene)_original.tsv $(REPORTS_DIR)/port_slack_$(scene)_standalone.tsv) \
  $(VIEW_CHECKS)
	@mkdir -p $(REPORTS_DIR)
	@status=0; \
	$(PYTHON) flow/check_views.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --def $(VIEWS_DIR)/$(DESIGN_NAME).def --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --sdc constraints/func.sdc \
	  --idle 'scan_in[*]' --idle 'scan_out[*]' --unread-from $(SIGNOFF_CONFIG) $(VIEW_LIBERTY) \
	  > $(REPORTS_DIR)/check_views.txt 2>&1 || status=1; \
	$(PYTHON) flow/check_models.py --top $(DESIGN_NAME) --netlist $(VIEWS_DIR)/$(DESIGN_NAME).v \
	  --clock clk --clock pclk --idle 'scan_in[*]' --idle 'scan_out[*]' --idle scan_en --idle test_mode \
	  --unread-from $(SIGNOFF_CONFIG) \
	  $(foreach corner,$(VIEW_CORNERS),--corner $(shell echo $(corner) | tr a-z A-Z) $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib $(REPORTS_DIR)/model_timing_$(corner).tsv) \
	  > $(REPORTS_DIR)/check_models.txt 2>&1 || status=1; \
	$(PYTHON) flow/check_sdc.py $(foreach scene,$(VIEW_SCENES),--scene $(VIEWS_DIR)/$(DESIGN_NAME)_$(scene).sdc \
	  $(LOG_DIR)/port_slack_$(scene)_standalone.log $(REPORTS_DIR)/port_slack_$(scene)_standalone.tsv \
	  $(REPORTS_DIR)/port_slack_$(scene)_original.tsv $(scene)) \
	  > $(REPORTS_DIR)/check_sdc.txt 2>&1 || status=1; \
	cat $(REPORTS_DIR)/check_views.txt $(REPORTS_DIR)/check_models.txt $(REPORTS_DIR)/check_sdc.txt; exit $$status

$(VIEWS_DIR)/$(DESIGN_NAME).%: $(RESULTS_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/views.inputs
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=lef $(PNR) flow/views.tcl > $(LOG_DIR)/views_lef.log 2>&1 || (tail -30 $(LOG_DIR)/views_lef.log; false)

# STANDALONE CONSTRAINTS
# Each mode's constraints with the port budgets written as numbers for one corner, from the registers' mean
# clock arrival in the routed database.
define STANDALONE_SDC
$(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_%.sdc: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/views.inputs
	@mkdir -p $$(@D) $(LOG_DIR)
	VIEW_MODE=$(1) VIEW=$$* $(PNR) flow/standalone_sdc.tcl > $(LOG_DIR)/standalone_$(1)_$$*.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/standalone_$(1)_$$*.log; false)

$(REPORTS_DIR)/port_slack_$(1)_%_original.tsv: $(RESULTS_DIR)/final.def $(RESULTS_DIR)/views.inputs
	@mkdir -p $$(@D) $(LOG_DIR)
	PORT_SLACK_SDC=original VIEW=$$* VIEW_SDC=constraints/$(1).sdc PORT_SLACK_OUT=$$@ $(PNR) flow/port_slack.tcl \
	  > $(LOG_DIR)/port_slack_$(1)_$$*_original.log 2>&1 || (tail -30 $(LOG_DIR)/port_slack_$(1)_$$*_original.log; false)

$(REPORTS_DIR)/port_slack_$(1)_%_standalone.tsv: $(VIEWS_DIR)/$(DESIGN_NAME)_$(1)_%.sdc
	@mkdir -p $$(@D) $(LOG_DIR)
	env PATH='$(STANDALONE_PATH)' PORT_SLACK_SDC=standalone VIEW=$$* VIEW_SDC=$$< PORT_SLACK_OUT=$$@ \
	  $(PNR) flow/port_slack.tcl > $(LOG_DIR)/port_slack_$(1)_$$*_standalone.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/port_slack_$(1)_$$*_standalone.log; false)
endef
$(foreach mode,$(MODES),$(eval $(call STANDALONE_SDC,$(mode))))

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc, so the models are written from
# the functional constraints without it. The block's own timing of every port arc then finishes each model.
$(RESULTS_DIR)/model_func_%.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_func_%.sdc
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	! grep -n set_driving_cell $@.new
	mv $@.new $@

$(RESULTS_DIR)/model_%.lib: $(RESULTS_DIR)/model_func_%.sdc
	@mkdir -p $(LOG_DIR)
	VIEW=$* VIEW_SDC=$< $(PNR) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || (tail -30 $(LOG_DIR)/views_$*.log; false)

$(REPORTS_DIR)/model_timing_%.tsv: $(RESULTS_DIR)/model_func_%.sdc
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=$* VIEW_SDC=$< MODEL_TIMING_OUT=$@ $(PNR) flow/model_timing.tcl > $(LOG_DIR)/model_timing_$*.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/model_timing_$*.log; false)

$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(RESULTS_DIR)/model_%.lib $(REPORTS_DIR)/model_timing_%.tsv flow/finish_model.py \
  flow/liberty.py
	$(PYTHON) flow/finish_model.py --top $(DESIGN_NAME) --sdc $(RESULTS_DIR)/model_func_$*.sdc \
	  --timing $(REPORTS_DIR)/model_timing_$*.tsv --out $@ $< > $(REPORTS_DIR)/finish_model_$*.txt
	@head -1 $(REPORTS_DIR)/finish_model_$*.txt

# LAYOUT PICTURE
PYTHON_EXE ?= /opt/eda/bin/python
# Cells colored by unit, macros outlined, without wires or supply straps.
views-picture: $(VIEW_PICTURE)

$(VIEW_PICTURE): $(RESULTS_DIR)/final.def flow/picture_units.py
	@mkdir -p $(@D) $(LOG_DIR)
	$(PYTHON_EXE) flow/picture_units.py --def $< --platform $(PLATFORM_DIR) --out $@ > $(LOG_DIR)/picture_units.log 2>&1 \
	  || (tail -30 $(LOG_DIR)/picture_units.log; false)

# INTEGRATION
# A small top with registers around the block, timed at SS and FF from the views alone and flat from the
# routed netlist and parasitics.
INTEGRATION_SCENES = $(foreach corner,ss ff,model_$(corner) flat_$(corner))

integration: $(foreach scene,$(INTEGRATION_SCENES),$(REPORTS_DIR)/integration_$(scene).txt)
	@cat $^

$(REPORTS_DIR)/integration_%.txt: $(VIEW_LIBERTY) $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).spef \
  flow/integration.tcl flow/integration_top.v
	@mkdir -p $(@D) $(LOG_DIR)
	INTEGRATION_VIEW=$(word 1,$(subst _, ,$*)) VIEW=$(word 2,$(subst _, ,$*)) INTEGRATION_OUT=$@ \
	  $(PNR) flow/integration.tcl > $(LOG_DIR)/integration_$*.log 2>&1 || (tail -30 $(LOG_DIR)/integration_$*.log; false)
