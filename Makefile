# Datatype flattening engine: model, bench, flow and sign-off targets, for the base and the final revision.

PYTHON ?= /usr/bin/python3
OUT := build

# The installed flow scripts, unless the shell names another copy
export FLOW_HOME ?= /opt/orfs/flow

# REVISION
# The base is built from rtl/ and tb/ as they stand. The final revision is built from a copy of them
# under build/ with the patches of eco/final applied (eco/final/final.mk).
REVISION ?= base
ifeq ($(REVISION),final)
RUN_NAME := dtfe_final
else ifeq ($(REVISION),base)
RUN_NAME := dtfe
else
$(error REVISION is base or final, not $(REVISION))
endif
SIGNOFF_CONFIG := signoff/$(RUN_NAME).toml
SIGNOFF_OUT := $(OUT)/signoff/$(RUN_NAME)
SIGNOFF_FLAGS ?=
export RESULTS_DIR := $(OUT)/$(RUN_NAME)
# Set here and not taken from the environment, since a lane of the other revision exports its own.
export REPORTS_DIR := $(RESULTS_DIR)/reports
export LOG_DIR := $(RESULTS_DIR)/logs
BASE_RESULTS_DIR := $(OUT)/dtfe
include eco/final/final.mk

.PHONY: ci ci-lanes ci-base ci-final ci-benches ci-flow model vectors vectors-check bench early check-slack \
  routed own-checks signoff signoff-one release clean

# CONTINUOUS INTEGRATION
# The two revisions' flows run side by side, each at its own pinned thread count, with the benches of
# both beside them. Each lane prints the time of every stage.
ci: model vectors-check
	$(MAKE) --no-print-directory -j3 ci-lanes
	$(MAKE) --no-print-directory check-revisions

ci-lanes: ci-base ci-final ci-benches

ci-base:
	$(MAKE) --no-print-directory -j1 REVISION=base ci-flow

ci-final:
	$(MAKE) --no-print-directory -j1 REVISION=final ci-flow

ci-benches:
	$(MAKE) --no-print-directory -j1 REVISION=base bench
	$(MAKE) --no-print-directory -j1 REVISION=final bench

CI_FLOW_STEPS = synth floorplan place early check-floorplan check-slack cts route eco routed equivalence \
  check-cells check-macros

ci-flow:
	@for step in $(CI_FLOW_STEPS); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$step > $(OUT)/ci_$(RUN_NAME)_$$step.log 2>&1; status=$$?; \
	  cat $(OUT)/ci_$(RUN_NAME)_$$step.log; \
	  echo "STAGE $(RUN_NAME) $$step $$(( $$(date +%s) - start )) s, exit $$status"; \
	  [ $$status -eq 0 ] || exit $$status; \
	done

# MODEL AND BENCH
model:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) tb/gen_vectors.py --out tb/vectors

vectors-check:
	rm -rf $(OUT)/vectors
	$(PYTHON) tb/gen_vectors.py --out $(OUT)/vectors
	diff -r tb/vectors $(OUT)/vectors

bench: $(BENCH_SOURCES)
	@start=$$(date +%s); \
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(SIGNOFF_OUT)-bench; status=$$?; \
	echo "STAGE $(RUN_NAME) bench $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status

# FLOW
include tools/tools.mk
include flow/flow.mk
include eco/final/settings.mk
include flow/checks.mk
include flow/views.mk
include tools/netsim.mk

early: $(RESULTS_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/placed.def --out $(SIGNOFF_OUT)-early

# Negative placed slack passes only when signoff/pending lists it.
check-slack: $(RESULTS_DIR)/placed.def
	$(PYTHON) flow/check_slack.py $(RESULTS_DIR)/reports/place_slack.txt signoff/pending

# ROUTED LAYOUT
# The sign-off command's own checks of the routed layout: no illegal macro or unconnected supply, no
# unrouted net, and no router violation or negative slack that signoff/pending does not list. Unconstrained
# endpoints and constraints that match nothing are judged by the early check on the placed layout, which
# reads the same constraints.
ROUTED_CHECKS = placement,macros,grid,routing,slack

routed: $(RESULTS_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) --out $(SIGNOFF_OUT)-routed

# OWN CHECKS
# What the sign-off command does not judge: cell mix and utilization, macro placement, the clocks of the
# port registers, the scan chains and the outputs after reset.
own-checks: check-cells check-macros check-port-clocks scan-sim reset-sim

# The two revisions' macros and pins, from their routed layouts.
check-revisions: $(BASE_RESULTS_DIR)/final.def $(OUT)/dtfe_final/final.def
	@mkdir -p $(OUT)/reports
	@$(PYTHON) flow/check_revisions.py $^ > $(OUT)/reports/check_revisions.txt 2>&1; \
	  status=$$?; cat $(OUT)/reports/check_revisions.txt; exit $$status

# WHOLE SIGN-OFF
# Both revisions to GDS, one after the other, each with every check of the command, the project's own
# checks and the hand-off views. The first failure does not stop the rest; the exit status tells.
signoff:
	status=0; \
	$(MAKE) --no-print-directory REVISION=base signoff-one || status=1; \
	$(MAKE) --no-print-directory REVISION=final signoff-one || status=1; \
	$(MAKE) --no-print-directory check-revisions || status=1; \
	exit $$status

signoff-one: $(RESULTS_DIR)/final.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) -k own-checks views && exit $$status

# RELEASE
# The whole sign-off with the command's release bars, under which nothing may stand open.
release:
	$(MAKE) --no-print-directory SIGNOFF_FLAGS=--release signoff

clean:
	rm -rf $(OUT)/dtfe $(OUT)/dtfe_final $(OUT)/signoff $(OUT)/vectors $(OUT)/reports $(OUT)/ci_*.log
