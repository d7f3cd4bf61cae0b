# ==========================================================================
# Makefile  Perdita-ESU implementation flow
# ==========================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

.PHONY: all ci FORCE
all: ci
FORCE:

# ------------------------------------------------------------------------
# Shared recipes
# ------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only
# when they change, so a stage reruns when its inputs change in content,
# whatever their dates.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed_step,build folder,name,command)
define timed_step
@mkdir -p $(1)/logs
@echo "$(2)"
@start=$$(date +%s); \
  ( $(3) ) > $(1)/logs/$(2).log 2>&1 || { tail -n 25 $(1)/logs/$(2).log; echo "$(2) failed, see $(1)/logs/$(2).log"; exit 1; }; \
  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(1)/logs/runtimes.txt
endef

include tools/tools.mk
include flow/esu_lane/lane.mk
include flow/esu/top.mk
include flow/checks.mk
include flow/ci.mk
include flow/esu/backend.mk
include flow/esu_lane/backend.mk

# ------------------------------------------------------------------------
# Both levels
# ------------------------------------------------------------------------

# Every step runs even when one before it fails, and the runner ends with one
# line of counts. The top is placed and checked against the lane's own slow,
# typical and fast views, written from its clock tree stage.
CI_STEPS := ci-own ci-function ci-lane-function ci-lane equiv-lane early-lane views-early-lane ci-esu early-esu

ci:
	bash scripts/ci.sh $(CI_STEPS)
include flow/late.mk
include flow/esu_late/eco.mk
