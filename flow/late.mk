# ==========================================================================
# late.mk  patched copy and checks of the late revision
# ==========================================================================

LATE_DIR     := build/late
LATE_SRC     := $(LATE_DIR)/src
LATE_PATCHES := eco/late_rtl.patch eco/late_model.patch eco/late_bench.patch
LATE_COPIED  := rtl models model tb tests/model_check.sh tests/cases/model_vectors.py \
                tests/cases/worked_formats.txt tests/cases/worked_nodes.txt
LATE_INPUTS  := $(LATE_PATCHES) $(shell find $(LATE_COPIED) -type f -not -name '*.pyc')

LATE_CASES := late_whole late_exact_half late_ties late_toggle late_after_split late_resets \
              late_workload,keep_whole=1 late_workload,keep_whole=0 \
              late_latency,keep_whole=1 late_latency,keep_whole=0

CI_STEPS += ci-late

.PHONY: late-src late-bench late-bench-bad late-model-check late-trace late-trace-bad \
        late-checks late-patches

# ------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------

# The frozen files are copied and patched afresh whenever a patch or a
# frozen file changes. A hunk that does not apply exactly, offsets aside,
# stops the build.
$(LATE_SRC)/patched: $(LATE_INPUTS)
	rm -rf $(LATE_SRC)
	mkdir -p $(LATE_SRC)
	cp -r --parents $(LATE_COPIED) $(LATE_SRC)/
	for patch in $(LATE_PATCHES); do \
	  patch -d $(LATE_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch \
	    || { echo "late-src: $$patch does not apply"; exit 1; }; \
	done
	touch $@

late-src: $(LATE_SRC)/patched

# Writes the patches anew from an edited tree (TREE=folder)
late-patches:
	@test -n "$(TREE)" || { echo "late-patches: give TREE=folder"; exit 1; }
	bash scripts/late_patches.sh $(TREE)

# ------------------------------------------------------------------------
# Bench, model and trace
# ------------------------------------------------------------------------

late-bench: late-src
	bash scripts/late_bench.sh $(LATE_CASES)

late-bench-bad: late-src
	bash tests/cases/late_bench_negative.sh

# Both models under the rule, then the base model on the rule's worked
# examples, which it must get wrong
late-model-check: late-src
	cd $(LATE_SRC) && BUILD_DIR=$(CURDIR)/$(LATE_DIR)/model_check bash tests/model_check.sh
	if python3 model/esu_model.py --self-test --cases $(LATE_SRC)/tests/cases; then \
	  echo "late-model-check: the base model passed the rule's worked examples"; exit 1; \
	fi
	@echo "late-model-check: PASS, the base model fails the rule's worked examples"

late-trace: late-src
	bash scripts/trace_compare.sh --reference . --candidate $(LATE_SRC) --build $(LATE_DIR)/trace

late-trace-bad: late-src
	bash tests/cases/late_trace_negative.sh

# Every check runs, so that one run shows every miss.
LATE_CHECKS := late-model-check late-bench late-bench-bad late-trace late-trace-bad

late-checks:
	@failed=""; \
	for check in $(LATE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "late-checks: FAIL:$$failed"; exit 1; fi; \
	echo "late-checks: PASS"
