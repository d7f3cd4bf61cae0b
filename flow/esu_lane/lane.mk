# ==========================================================================
# lane.mk  esu_lane flow from RTL to placed timing
# ==========================================================================

LANE_DIR       := build/esu_lane
LANE_FLOW      := flow/esu_lane
LANE_THREADS   := 6
LANE_FUNC_SDC  := constraints/esu_lane.func.sdc
LANE_SHIFT_SDC := constraints/esu_lane.shift.sdc
LANE_IMAGE     := doc/images/esu_lane_placed.png

# esu_lane_choice belongs to the top, not to the lane. The clock gate and
# synchronizer wrappers are listed so that the lane may use them.
LANE_RTL := $(sort $(filter-out rtl/esu_lane_choice.sv,$(wildcard rtl/esu_lane*.sv))) \
            rtl/esu_sram_256x128.sv rtl/esu_sram_256x64.sv rtl/esu_exp2_rom.sv \
            rtl/esu_clock_gate.sv rtl/esu_sync.sv

LANE_COMMON    := tools/tools.mk tools/layout_options.tcl flow/common/platform.tcl flow/common/stage.tcl $(LANE_FLOW)/settings.tcl
LANE_LIBS       = $(shell printf 'source flow/common/platform.tcl\nputs [concat $$synthesis_libs $$macro_libs]\n' | tclsh)

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

$(LANE_DIR)/1_synth.sum: $(LANE_RTL) $(SYNTH_SCRIPT) $(LANE_FUNC_SDC) flow/common/platform.tcl tools/tools.mk FORCE
	$(content_stamp)

$(LANE_DIR)/1_synth.f: $(LANE_DIR)/1_synth.sum
	printf '%s\n' $(LANE_RTL) > $@

$(LANE_DIR)/1_synth.v: $(LANE_DIR)/1_synth.f
	rm -rf $(LANE_DIR)/equiv/in/stages
	mkdir -p $(LANE_DIR)/equiv/in
	$(call timed_step,$(LANE_DIR),1_synth,$(call synthesize,esu_lane,$<,$(LANE_FUNC_SDC),$@,,$(LANE_THREADS),$(LANE_DIR)/equiv/in/stages))

# ------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------

# $(call lane_stage,stage,script,inputs)
define lane_stage
$(LANE_DIR)/$(1).sum: $(3) $(LANE_FLOW)/$(2).tcl $(LANE_COMMON) FORCE
	$$(content_stamp)

$(LANE_DIR)/$(1).odb: $(LANE_DIR)/$(1).sum
	$$(call timed_step,$(LANE_DIR),$(1),$$(call run_layout,$(LANE_FLOW)/$(2).tcl))
endef

$(eval $(call lane_stage,2_1_floorplan,floorplan,$(LANE_DIR)/1_synth.v $(LANE_FUNC_SDC)))
$(eval $(call lane_stage,2_2_pins,pins,$(LANE_DIR)/2_1_floorplan.odb))
$(eval $(call lane_stage,2_3_power,power,$(LANE_DIR)/2_2_pins.odb))
$(eval $(call lane_stage,2_4_scan_swap,scan_swap,$(LANE_DIR)/2_3_power.odb flow/common/scan.tcl))
$(eval $(call lane_stage,3_1_global_place,global_place,$(LANE_DIR)/2_4_scan_swap.odb))
$(eval $(call lane_stage,3_2_scan_stitch,scan_stitch,$(LANE_DIR)/3_1_global_place.odb flow/common/scan.tcl))
$(eval $(call lane_stage,3_place,place,$(LANE_DIR)/3_2_scan_stitch.odb $(LANE_FUNC_SDC)))

# ------------------------------------------------------------------------
# Reports on the placed lane
# ------------------------------------------------------------------------

$(LANE_DIR)/3_place.%.sum: $(LANE_DIR)/3_place.odb $(LANE_FLOW)/timing.tcl $(LANE_FUNC_SDC) $(LANE_SHIFT_SDC) $(LANE_COMMON) FORCE
	$(content_stamp)

$(LANE_DIR)/3_place.%.figures: $(LANE_DIR)/3_place.%.sum
	$(call timed_step,$(LANE_DIR),timing_$*,TIMING_MODE=$* $(call run_layout,$(LANE_FLOW)/timing.tcl))

$(LANE_DIR)/3_checks.sum: $(LANE_DIR)/3_place.odb $(LANE_FLOW)/checks.tcl $(LANE_COMMON) FORCE
	$(content_stamp)

$(LANE_DIR)/3_checks.figures: $(LANE_DIR)/3_checks.sum
	$(call timed_step,$(LANE_DIR),checks,$(call run_layout,$(LANE_FLOW)/checks.tcl))

$(LANE_DIR)/3_route.sum: $(LANE_DIR)/3_place.odb $(LANE_FLOW)/congestion.tcl $(LANE_COMMON) FORCE
	$(content_stamp)

$(LANE_DIR)/3_route.figures: $(LANE_DIR)/3_route.sum
	$(call timed_step,$(LANE_DIR),congestion,$(call run_layout,$(LANE_FLOW)/congestion.tcl))
	printf 'overflow %s\n' "$$($(call route_overflow,$(LANE_DIR)/logs/congestion.log))" > $@

$(LANE_DIR)/check_floorplan.txt: $(LANE_DIR)/3_place.odb $(LANE_DIR)/2_1_floorplan.odb scripts/check_floorplan.py $(LANE_FLOW)/settings.tcl
	python3 scripts/check_floorplan.py --def $(LANE_DIR)/3_place.def \
	  --figures $(LANE_DIR)/2_1_floorplan.figures --settings $(LANE_FLOW)/settings.tcl | tee $@.new
	mv $@.new $@

# The picture is drawn by OpenROAD's viewer, which needs a window system
# even offscreen, and is then cut to a few colours to stay small.
$(LANE_IMAGE): $(LANE_DIR)/3_place.odb $(LANE_FLOW)/image.tcl
	mkdir -p $(dir $@) $(LANE_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_DIR)/3_place.def IMAGE_FILE=$(LANE_DIR)/3_place.png \
	  openroad -gui -no_splash $(LANE_FLOW)/image.tcl < /dev/null > $(LANE_DIR)/logs/image.log 2>&1
	magick $(LANE_DIR)/3_place.png -filter Box -resize 480x -colors 16 -strip $@

# ------------------------------------------------------------------------
# Equivalence of the synthesized netlist
# ------------------------------------------------------------------------

$(LANE_DIR)/equiv/in/ref.v: $(LANE_DIR)/1_synth.f
	$(call timed_step,$(LANE_DIR),reference,$(call write_reference,esu_lane,$(shell cat $<),$@,$(LANE_LIBS)))

$(LANE_DIR)/equiv/report.json: $(LANE_DIR)/1_synth.v $(LANE_DIR)/equiv/in/ref.v $(EQUIV_JOB)
	cp $(LANE_DIR)/1_synth.v $(LANE_DIR)/equiv/in/net.v
	rm -f $@
	$(call timed_step,$(LANE_DIR),equiv,$(call check_equivalence,$(LANE_DIR)/equiv,esu_lane,$(LANE_LIBS),$(LANE_THREADS)))

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

.PRECIOUS: $(LANE_DIR)/3_place.%.sum

.PHONY: synth-lane floorplan-lane pins-lane power-lane scan-swap-lane global-place-lane \
        scan-stitch-lane place-lane timing-lane congestion-lane image-lane check-floorplan-lane \
        check-floorplan-bad check-constraints-bad outline-lane equiv-lane ci-lane clean-lane

synth-lane:        $(LANE_DIR)/1_synth.v
floorplan-lane:    $(LANE_DIR)/2_1_floorplan.odb
pins-lane:         $(LANE_DIR)/2_2_pins.odb
power-lane:        $(LANE_DIR)/2_3_power.odb
scan-swap-lane:    $(LANE_DIR)/2_4_scan_swap.odb
global-place-lane: $(LANE_DIR)/3_1_global_place.odb
scan-stitch-lane:  $(LANE_DIR)/3_2_scan_stitch.odb
place-lane:        $(LANE_DIR)/3_place.odb
image-lane:        $(LANE_IMAGE)
equiv-lane:      $(LANE_DIR)/equiv/report.json

timing-lane: $(LANE_DIR)/3_place.func.figures $(LANE_DIR)/3_place.shift.figures
	cat $^

congestion-lane: $(LANE_DIR)/3_route.figures
	cat $<

check-floorplan-lane: $(LANE_DIR)/check_floorplan.txt

# The timing step must reject constraints that name a missing port or
# leave endpoints unconstrained.
check-constraints-bad: $(LANE_DIR)/3_place.odb
	! TIMING_MODE=func TIMING_SDC=tests/cases/lane_constraints_bad/esu_lane.func.sdc \
	  $(call run_layout,$(LANE_FLOW)/timing.tcl) > $(LANE_DIR)/logs/timing_bad.log 2>&1
	grep -e '^constraint matches nothing' -e '^timing func' $(LANE_DIR)/logs/timing_bad.log

# The floorplan check must reject a layout that breaks its rules.
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/check_floorplan_bad/lane.def \
	  --figures tests/cases/check_floorplan_bad/floorplan.figures --settings $(LANE_FLOW)/settings.tcl

# The die is exactly 3:2 on the site and row grid, and a die one row too
# tall must fail.
outline-lane: $(LANE_DIR)/2_1_floorplan.odb
	python3 scripts/check_outline.py --def $(LANE_DIR)/2_1_floorplan.def --ratio 2:3
	! python3 scripts/check_outline.py --def tests/cases/outline_bad/esu_lane.def --ratio 2:3

ci-lane: timing-lane $(LANE_DIR)/3_checks.figures check-floorplan-lane check-floorplan-bad check-constraints-bad outline-lane
	@echo "ci-lane: placed lane in $(LANE_DIR)/3_place.def"

clean-lane:
	rm -rf $(LANE_DIR)
