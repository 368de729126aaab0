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

.PHONY: ci ci-lanes ci-base ci-final ci-benches print-run-name model vectors vectors-check bench early check-slack \
  routed own-checks signoff signoff-one release clean

# CONTINUOUS INTEGRATION
# The two revisions' flows run side by side, each at its own pinned thread count, with the benches of
# both beside them. In each flow lane (flow/ci_lane.sh) the placed design's checks run beside the clock
# tree and routing, and the routed layout's checks, one sign-off run each, beside the equivalence proof.
# Each lane prints the time of every stage.
ci: model vectors-check
	$(MAKE) --no-print-directory -j3 ci-lanes
	$(MAKE) --no-print-directory check-revisions

ci-lanes: ci-base ci-final ci-benches

CI_ROUTED_STAGES = $(addprefix routed-,$(ROUTED_CHECKS)) equivalence check-cells check-macros

ci-base ci-final: ci-%:
	MAKE='$(MAKE)' OUT=$(OUT) CI_ROUTED_STAGES='$(CI_ROUTED_STAGES)' sh flow/ci_lane.sh $*

ci-benches:
	$(MAKE) --no-print-directory -j1 REVISION=base bench
	$(MAKE) --no-print-directory -j1 REVISION=final bench

print-run-name:
	@echo $(RUN_NAME)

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

# In CI it runs beside the clock tree and routing, so it takes a share of the cores.
EARLY_CORES ?= 2
early: $(RESULTS_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_CORES) --early $(RESULTS_DIR)/placed.def --out $(SIGNOFF_OUT)-early

# Negative placed slack passes only when signoff/pending lists it.
check-slack: $(RESULTS_DIR)/placed.def
	$(PYTHON) flow/check_slack.py $(RESULTS_DIR)/reports/place_slack.txt signoff/pending

# ROUTED LAYOUT
# The sign-off command's own checks of the routed layout: no illegal macro or unconnected supply, no
# unrouted net, and no router violation or negative slack that signoff/pending does not list. Unconstrained
# endpoints and constraints that match nothing are judged by the early check on the placed layout, which
# reads the same constraints. Each check is a run of its own, with its own folder, so that they can go side
# by side. The routing check's tiles and the slack check's corners take the most time, so they get more of
# the cores than the others.
ROUTED_CHECKS = placement macros grid routing slack
ROUTED_CHECK_CORES ?= 1
ROUTED_CORES_routing = 6
ROUTED_CORES_slack = 4
.PHONY: $(addprefix routed-,$(ROUTED_CHECKS))

routed: $(addprefix routed-,$(ROUTED_CHECKS))

$(addprefix routed-,$(ROUTED_CHECKS)): routed-%: $(RESULTS_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) -j $(or $(ROUTED_CORES_$*),$(ROUTED_CHECK_CORES)) --only $* \
	  --out $(SIGNOFF_OUT)-routed-$*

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
	$(MAKE) -k own-checks views power-split && exit $$status

# RELEASE
# The whole sign-off with the command's release bars, under which nothing may stand open.
release:
	$(MAKE) --no-print-directory SIGNOFF_FLAGS=--release signoff

clean:
	rm -rf $(OUT)/dtfe $(OUT)/dtfe_final $(OUT)/signoff $(OUT)/vectors $(OUT)/reports $(OUT)/ci_*.log
