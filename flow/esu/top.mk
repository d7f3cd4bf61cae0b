# ==========================================================================
# top.mk  esu top level from RTL to placed timing
# ==========================================================================

ESU_DIR       ?= build/esu
ESU_FLOW      := flow/esu
ESU_THREADS   := 4

# The lane choice stays a module of its own through synthesis, because the
# late change is patched in at its pins.
ESU_KEPT_MODULES := esu_lane_choice
ESU_FUNC_SDC  := constraints/esu.func.sdc
ESU_SHIFT_SDC := constraints/esu.shift.sdc
ESU_SYNTH_SDC := constraints/esu.synth.sdc
ESU_IMAGE     := doc/images/esu_placed.png

# The lane is a black box here, and the SRAM models stay out because the
# macros come from their Liberty views.
ESU_RTL := $(shell grep -v '^models/' rtl/esu_files.f)

ESU_COMMON := tools/tools.mk tools/layout_options.tcl flow/common/platform.tcl flow/common/stage.tcl $(ESU_FLOW)/settings.tcl
ESU_LAYOUT  = ESU_BUILD_DIR=$(ESU_DIR) ESU_REVISION=esu $(call run_layout,$(1))

# The lane's own views are used once its back end has written them. Until
# then an abstract stands in, built from the lane's power stage (outline,
# pins and supply straps) or, with that set empty, from the planned
# 97 x 146 um with pins spread over the south and north edges.
ESU_LANE_VIEW_DIR ?= build/esu_lane/views
ESU_LANE_LAYOUT   ?= build/esu_lane/2_3_power.odb
ESU_LANE_REAL     := $(wildcard $(ESU_LANE_VIEW_DIR)/esu_lane.lef)

# ------------------------------------------------------------------------
# Lane views
# ------------------------------------------------------------------------

ifneq ($(ESU_LANE_REAL),)

# The lane's files are checksummed here but are no prerequisites, so that
# the top never starts the lane's own flow.
ESU_LANE_FILES := $(addprefix $(ESU_LANE_VIEW_DIR)/,esu_lane.lef esu_lane_slow.lib esu_lane_typical.lib esu_lane_fast.lib) \
                  $(basename $(ESU_LANE_LAYOUT)).def

$(ESU_DIR)/lane/views.sum: $(ESU_FLOW)/lane_supply.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(ESU_FLOW)/lane_supply.tcl $(ESU_LANE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ESU_DIR)/lane/esu_lane.lef: $(ESU_DIR)/lane/views.sum
	tclsh $(ESU_FLOW)/lane_supply.tcl $(ESU_LANE_VIEW_DIR)/esu_lane.lef $(basename $(ESU_LANE_LAYOUT)).def $@
	cp $(ESU_LANE_VIEW_DIR)/esu_lane_slow.lib $(ESU_DIR)/lane/esu_lane_slow.lib
	cp $(ESU_LANE_VIEW_DIR)/esu_lane_typical.lib $(ESU_DIR)/lane/esu_lane_typical.lib
	cp $(ESU_LANE_VIEW_DIR)/esu_lane_fast.lib $(ESU_DIR)/lane/esu_lane_fast.lib

else

$(ESU_DIR)/lane/views.sum: scripts/esu_top_lane_abstract.py rtl/esu_lane.sv $(ESU_FUNC_SDC) FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(wildcard $(basename $(ESU_LANE_LAYOUT)).def) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The lane's inputs go straight into its port registers, so they are due
# 211 ps before the next clock edge. Its outputs leave registers 150 ps
# after the clock. One view serves both corners. The period is the one that
# the top's SDC sets.
ESU_PERIOD := $(shell awk '$$1 == "set" && $$2 == "core_period" { print $$3 }' $(ESU_FUNC_SDC))

$(ESU_DIR)/lane/esu_lane.lef: $(ESU_DIR)/lane/views.sum
	python3 scripts/esu_top_lane_abstract.py --rtl rtl/esu_lane.sv \
	  $(if $(ESU_LANE_LAYOUT),--pins $(basename $(ESU_LANE_LAYOUT)).def) \
	  --period $(ESU_PERIOD) --input-budget $$(( $(ESU_PERIOD) - 211 )) --output-budget $$(( $(ESU_PERIOD) - 150 )) \
	  --lef $@ --lib $(ESU_DIR)/lane/esu_lane_slow.lib
	cp $(ESU_DIR)/lane/esu_lane_slow.lib $(ESU_DIR)/lane/esu_lane_typical.lib
	cp $(ESU_DIR)/lane/esu_lane_slow.lib $(ESU_DIR)/lane/esu_lane_fast.lib

endif

$(addprefix $(ESU_DIR)/lane/esu_lane_,slow.lib typical.lib fast.lib): $(ESU_DIR)/lane/esu_lane.lef

ESU_LANE_VIEWS := $(addprefix $(ESU_DIR)/lane/,esu_lane.lef esu_lane_slow.lib esu_lane_typical.lib esu_lane_fast.lib)

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

$(ESU_DIR)/1_synth.sum: $(ESU_RTL) rtl/esu_files.f $(SYNTH_SCRIPT) $(ESU_FUNC_SDC) $(ESU_SYNTH_SDC) flow/common/platform.tcl tools/tools.mk FORCE
	$(content_stamp)

$(ESU_DIR)/1_synth.f: $(ESU_DIR)/1_synth.sum
	printf '%s\n' $(ESU_RTL) > $@

$(ESU_DIR)/1_synth.v: $(ESU_DIR)/1_synth.f
	$(call timed_step,$(ESU_DIR),1_synth,$(call synthesize,esu,$<,$(ESU_SYNTH_SDC),$@,esu_lane,$(ESU_THREADS),,$(ESU_KEPT_MODULES)))

# ------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------

# $(call esu_stage,stage,script,inputs)
define esu_stage
$(ESU_DIR)/$(1).sum: $(3) $(ESU_FLOW)/$(2).tcl $(ESU_COMMON) $(ESU_LANE_VIEWS) FORCE
	$$(content_stamp)

$(ESU_DIR)/$(1).odb: $(ESU_DIR)/$(1).sum
	$$(call timed_step,$(ESU_DIR),$(1),$$(call ESU_LAYOUT,$(ESU_FLOW)/$(2).tcl))
endef

$(eval $(call esu_stage,2_1_floorplan,floorplan,$(ESU_DIR)/1_synth.v))
$(eval $(call esu_stage,2_2_macros,macros,$(ESU_DIR)/2_1_floorplan.odb))
$(eval $(call esu_stage,2_3_pins,pins,$(ESU_DIR)/2_2_macros.odb flow/esu/pins_release_1_1.txt))
$(eval $(call esu_stage,2_4_power,power,$(ESU_DIR)/2_3_pins.odb))
$(eval $(call esu_stage,2_5_scan_swap,scan_swap,$(ESU_DIR)/2_4_power.odb flow/common/scan.tcl))
$(eval $(call esu_stage,3_1_global_place,global_place,$(ESU_DIR)/2_5_scan_swap.odb))
$(eval $(call esu_stage,3_2_scan_stitch,scan_stitch,$(ESU_DIR)/3_1_global_place.odb flow/common/scan.tcl))
$(eval $(call esu_stage,3_place,place,$(ESU_DIR)/3_2_scan_stitch.odb $(ESU_FUNC_SDC)))

# ------------------------------------------------------------------------
# Reports and checks on the placed top
# ------------------------------------------------------------------------

$(ESU_DIR)/3_place.%.sum: $(ESU_DIR)/3_place.odb $(ESU_FLOW)/timing.tcl $(ESU_FUNC_SDC) $(ESU_SHIFT_SDC) $(ESU_COMMON) FORCE
	$(content_stamp)

$(ESU_DIR)/3_place.%.figures: $(ESU_DIR)/3_place.%.sum
	$(call timed_step,$(ESU_DIR),timing_$*,TIMING_MODE=$* $(call ESU_LAYOUT,$(ESU_FLOW)/timing.tcl))
	@grep '^timing' $(ESU_DIR)/logs/timing_$*.log

$(ESU_DIR)/3_check.%.sum: $(ESU_DIR)/3_place.odb $(ESU_FLOW)/check.tcl $(ESU_FUNC_SDC) $(ESU_SHIFT_SDC) $(ESU_COMMON) FORCE
	$(content_stamp)

$(ESU_DIR)/3_check.%.txt: $(ESU_DIR)/3_check.%.sum
	$(call timed_step,$(ESU_DIR),check_$*,CHECK_MODE=$* $(call ESU_LAYOUT,$(ESU_FLOW)/check.tcl))
	grep '^check' $(ESU_DIR)/logs/check_$*.log > $@
	@cat $@

$(ESU_DIR)/3_route.sum: $(ESU_DIR)/3_place.odb $(ESU_FLOW)/congestion.tcl $(ESU_COMMON) FORCE
	$(content_stamp)

$(ESU_DIR)/3_route.figures: $(ESU_DIR)/3_route.sum
	$(call timed_step,$(ESU_DIR),congestion,$(call ESU_LAYOUT,$(ESU_FLOW)/congestion.tcl))
	cat $(ESU_DIR)/3_place.congestion.figures > $@
	printf '%-28s %s\n' overflow "$$($(call route_overflow,$(ESU_DIR)/logs/congestion.log))" >> $@

# The check must reject a constraint that names nothing, and a layout with
# overlapping lanes, a turned SRAM and an open supply pin.
$(ESU_DIR)/bad/unmatched.sdc: $(ESU_FUNC_SDC)
	mkdir -p $(@D)
	cat $< > $@
	echo 'set_false_path -from [get_ports no_such_port]' >> $@

$(ESU_DIR)/bad/broken.odb: $(ESU_DIR)/3_place.odb $(ESU_FLOW)/break_layout.tcl
	mkdir -p $(@D)
	$(call ESU_LAYOUT,$(ESU_FLOW)/break_layout.tcl) > $(ESU_DIR)/bad/break_layout.log 2>&1

check-esu-bad: $(ESU_DIR)/bad/unmatched.sdc $(ESU_DIR)/bad/broken.odb
	! CHECK_MODE=func CHECK_SDC=$(ESU_DIR)/bad/unmatched.sdc $(call ESU_LAYOUT,$(ESU_FLOW)/check.tcl) \
	  > $(ESU_DIR)/bad/unmatched.log 2>&1
	grep '^check' $(ESU_DIR)/bad/unmatched.log
	! CHECK_MODE=func CHECK_DB=$(ESU_DIR)/bad/broken.odb $(call ESU_LAYOUT,$(ESU_FLOW)/check.tcl) \
	  > $(ESU_DIR)/bad/broken.log 2>&1
	grep '^check' $(ESU_DIR)/bad/broken.log

# The router draws no pictures, so OpenROAD renders the placed DEF.
$(ESU_IMAGE): $(ESU_DIR)/3_place.odb $(ESU_FLOW)/picture.tcl
	mkdir -p $(dir $@) $(ESU_DIR)/logs
	QT_QPA_PLATFORM=offscreen ESU_BUILD_DIR=$(ESU_DIR) IMAGE=$@ \
	  openroad -exit -no_splash -no_init $(ESU_FLOW)/picture.tcl < /dev/null > $(ESU_DIR)/logs/picture.log 2>&1

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

.PRECIOUS: $(ESU_DIR)/3_place.%.sum $(ESU_DIR)/3_check.%.sum

.PHONY: synth-esu floorplan-esu place-esu timing-esu congestion-esu picture-esu \
        check-esu check-esu-bad outline-esu ci-esu clean-esu

synth-esu: $(ESU_DIR)/1_synth.v
floorplan-esu: $(ESU_DIR)/2_5_scan_swap.odb
place-esu: $(ESU_DIR)/3_place.odb
timing-esu: $(ESU_DIR)/3_place.func.figures $(ESU_DIR)/3_place.shift.figures
	cat $^
congestion-esu: $(ESU_DIR)/3_route.figures
	cat $<
picture-esu: $(ESU_IMAGE)
check-esu: $(ESU_DIR)/3_check.func.txt $(ESU_DIR)/3_check.shift.txt

# The die is exactly 2:1 on the site and row grid, and a die one row too
# tall must fail.
outline-esu: $(ESU_DIR)/2_1_floorplan.odb
	python3 scripts/check_outline.py --def $(ESU_DIR)/2_1_floorplan.def --ratio 2:1
	! python3 scripts/check_outline.py --def tests/cases/outline_bad/esu.def --ratio 2:1

ci-esu: check-esu check-esu-bad outline-esu timing-esu congestion-esu feed-check-esu feed-points-bad pin-check-placed
	@echo "ci-esu: placed top in $(ESU_DIR)/3_place.def"

clean-esu:
	rm -rf $(ESU_DIR)
