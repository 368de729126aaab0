# Datatype flattening engine: model, bench, flow and sign-off targets.

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/dtfe.toml
OUT := build

# The installed flow scripts, unless the shell names another copy
export FLOW_HOME ?= /opt/orfs/flow

.PHONY: ci model vectors vectors-check bench early check-slack routed own-checks views signoff clean

ci: model vectors-check bench place early check-floorplan check-slack eco routed equivalence own-checks views

# MODEL AND BENCH
model:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) tb/gen_vectors.py --out tb/vectors

vectors-check:
	rm -rf $(OUT)/vectors
	$(PYTHON) tb/gen_vectors.py --out $(OUT)/vectors
	diff -r tb/vectors $(OUT)/vectors

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(OUT)/signoff/bench

# FLOW
include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include tools/netsim.mk

early: $(OUT)/dtfe/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/dtfe/placed.def --out $(OUT)/signoff/early

# Negative placed slack passes only when signoff/pending lists it.
check-slack: $(OUT)/dtfe/placed.def
	$(PYTHON) flow/check_slack.py $(OUT)/dtfe/reports/place_slack.txt signoff/pending

# ROUTED LAYOUT
# The sign-off command's own checks of the routed layout: no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro or unconnected supply, no unrouted net, and no router violation or
# negative slack that signoff/pending does not list.
ROUTED_CHECKS = placement,macros,grid,routing,constrained,sdc,exceptions,slack

routed: $(OUT)/dtfe/final.def
	signoff run $(SIGNOFF_CONFIG) --only $(ROUTED_CHECKS) --out $(OUT)/signoff/routed

# OWN CHECKS
# What the sign-off command does not judge: cell mix and utilization, macro placement, the clocks of the
# port registers, the scan chains and the outputs after reset.
own-checks: check-cells check-macros check-port-clocks scan-sim reset-sim

# WHOLE SIGN-OFF
# Every check of the command on the GDS, then the project's own checks and the hand-off views.
signoff: $(OUT)/dtfe/final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(OUT)/signoff/dtfe; status=$$?; $(MAKE) -k own-checks views && exit $$status

clean:
	rm -rf $(OUT)/dtfe $(OUT)/signoff $(OUT)/vectors
