# ==========================================================================
# ci.mk  continuous integration steps
# ==========================================================================

SIGNOFF   := signoff
CI_JOBS   ?= 8
CI_OUT    := build/signoff

.PHONY: ci-function ci-lane-function early-lane early-esu ci-own ci-late

# ------------------------------------------------------------------------
# Function: bench, coverage and mutants
# ------------------------------------------------------------------------

# The top's bench tests the lanes where they stand, so mutants and coverage
# of every unit come from the top's run.
ci-function:
	$(SIGNOFF) run signoff/esu.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_JOBS) --out $(CI_OUT)/ci_function

ci-lane-function:
	$(SIGNOFF) run signoff/esu_lane.toml --only lock,design,bench \
	  -j 4 --out $(CI_OUT)/ci_lane_function

# ------------------------------------------------------------------------
# Constraints and taps before routing
# ------------------------------------------------------------------------

early-lane: ci-lane
	$(SIGNOFF) run signoff/esu_lane.toml --early $(LANE_DIR)/3_place.def \
	  -j 4 --out $(CI_OUT)/ci_lane_early

early-esu: synth-esu
	$(SIGNOFF) run signoff/esu.toml --early $(ESU_DIR)/1_synth.v \
	  -j 4 --out $(CI_OUT)/ci_esu_early

# ------------------------------------------------------------------------
# Own checks on the RTL
# ------------------------------------------------------------------------

# The lanes' own ports are compared with release 1.0's, whose lanes saw the
# same top, while the first-written RTL's top differs inside the lanes.
ci-own: docs-check
	bash scripts/trace_compare.sh
	bash scripts/trace_compare.sh --lanes --commit 9ac2711 --build build/trace/release_1_0
	bash tests/cases/trace_negative.sh
	bash tests/cases/trace_lane_negative.sh
	bash tests/cases/power_breakdown_negative.sh
	bash scripts/reset_x_check.sh
	bash tests/cases/reset_x_negative.sh
	bash tests/cases/assertions_negative.sh
	bash tests/cases/pin_list_negative.sh
	bash tests/model_check.sh

# ------------------------------------------------------------------------
# Documents
# ------------------------------------------------------------------------

# Every committed reStructuredText document parses without a warning, and
# the failing case is seen to fail.
RST_DOCS = $(filter-out tests/cases/rst_bad/%,$(shell git ls-files '*.rst'))

.PHONY: docs-check
docs-check:
	python3 scripts/check_rst.py $(RST_DOCS)
	@mkdir -p build; if python3 scripts/check_rst.py tests/cases/rst_bad/*.rst > build/check_rst_negative.log 2>&1; then \
	  echo "docs-check: FAIL, the failing case passed"; exit 1; \
	else echo "docs-check: failing case fails as it should"; fi

# ------------------------------------------------------------------------
# Late revision
# ------------------------------------------------------------------------

# The bench of the patched copy, as sign-off runs it
ci-late: late-src
	$(SIGNOFF) run signoff/esu_late.toml --only lock,design,bench \
	  -j 4 --out $(CI_OUT)/ci_late_function

# ------------------------------------------------------------------------
# Whole sign-off, outside CI
# ------------------------------------------------------------------------

# The lane and both revisions of the top from a clean checkout to GDS, the
# command at each (the lane first, because the top rests on its run) and
# the own checks. The top is built by a make of its own, which finds the
# lane's views; in the same make it would be built on the stand-in views
# and built again later. Every part runs, and the target fails if any of them
# does. A plain run writes its figures to runs/signoff.csv; RELEASE=--release
# applies the release bars instead and compares the figures with that
# record, since the command takes the two flags only apart.
SIGNOFF_RUN_FLAGS = $(if $(RELEASE),$(RELEASE),--record)

.PHONY: signoff
signoff:
	$(MAKE) final-lane views-lane
	$(MAKE) final-esu final-late
	status=0; \
	$(MAKE) signoff-lane SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)" || status=1; \
	$(MAKE) signoff-esu SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)" || status=1; \
	$(MAKE) signoff-late SIGNOFF_FLAGS="$(SIGNOFF_RUN_FLAGS)" || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
