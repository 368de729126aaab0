# Datatype flattening engine: model, bench, flow and sign-off targets.

PYTHON ?= /usr/bin/python3
SIGNOFF_CONFIG := signoff/dtfe.toml
OUT := build

.PHONY: ci model vectors vectors-check bench early check-slack clean

ci: model vectors-check bench place early check-floorplan check-slack equivalence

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(OUT)/signoff/bench

# FLOW
include tools/tools.mk
include flow/flow.mk

early: $(OUT)/dtfe/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/dtfe/placed.def --out $(OUT)/signoff/early

# Negative placed slack passes only when signoff/pending lists it.
check-slack: $(OUT)/dtfe/placed.def
	$(PYTHON) flow/check_slack.py $(OUT)/dtfe/reports/place_slack.txt signoff/pending

clean:
	rm -rf $(OUT)/dtfe $(OUT)/signoff $(OUT)/vectors
