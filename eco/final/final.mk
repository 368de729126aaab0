# FINAL REVISION SOURCES
# A copy of rtl/, tb/, model/ and tests/cases/ with the patches of this folder applied, and the bench's
# vectors made for the final revision, which include the base's cases from tests/cases/. The copy is made
# afresh whenever a patch or a base file changes; synthesis and the bench then redo only what the content
# of their inputs asks for.
FINAL_SOURCE := $(OUT)/dtfe_final/src
FINAL_PATCHES := $(sort $(wildcard eco/final/*.patch))
FINAL_ADDED_RTL := rtl/dtfe_walker_subarray.sv
BASE_SOURCE_FILES := $(shell find rtl tb model tests/cases -type f -not -path '*/__pycache__/*')

$(FINAL_SOURCE)/applied: $(FINAL_PATCHES) $(BASE_SOURCE_FILES) eco/final/final.mk
	rm -rf $(FINAL_SOURCE)
	mkdir -p $(FINAL_SOURCE)
	cp -r rtl tb model $(FINAL_SOURCE)/
	mkdir -p $(FINAL_SOURCE)/tests
	cp -r tests/cases $(FINAL_SOURCE)/tests/
	for patch in $(FINAL_PATCHES); do patch -d $(FINAL_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(FINAL_SOURCE) && $(PYTHON) tb/gen_vectors.py --revision final --out tb/vectors
	touch $@

BENCH_CHECKS = lock,design,bench,coverage,mutants
BENCH_SOURCES =

ifeq ($(REVISION),final)
RTL_FILES := $(addprefix $(FINAL_SOURCE)/,rtl/dtfe_pkg.sv \
  $(filter-out rtl/dtfe_pkg.sv,$(sort $(wildcard rtl/*.sv) $(FINAL_ADDED_RTL))))
BENCH_SOURCES = $(FINAL_SOURCE)/applied
$(RESULTS_DIR)/synth.inputs: $(FINAL_SOURCE)/applied
endif
