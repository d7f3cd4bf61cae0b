# ==========================================================================
# backend.mk  esu top level from placement to sign-off
# ==========================================================================

ESU_ROUTED_IMAGE := doc/images/esu_routed.png
ESU_HANDOFF      := build/handoff/esu
ESU_SIGNOFF_JOBS := 4
ESU_LANE_GDS     ?= build/esu_lane/6_final.gds

# Inputs of every stage after placement
ESU_BACKEND := $(ESU_COMMON) $(ESU_LANE_VIEWS) $(ESU_FUNC_SDC) $(ESU_SHIFT_SDC)

# ------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------

$(eval $(call esu_stage,4_1_cts,cts,$(ESU_DIR)/3_place.odb $(ESU_BACKEND)))
$(eval $(call esu_stage,4_2_shift_hold,shift_hold,$(ESU_DIR)/4_1_cts.odb $(ESU_BACKEND)))

# ------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------

$(eval $(call esu_stage,5_2_route,route,$(ESU_DIR)/4_2_shift_hold.odb $(ESU_BACKEND)))

# Repair on extracted wires, the shift paths first, so that the functional
# repair, which sees setup, comes last
# $(call esu_eco,stage,mode,input stage)
define esu_eco
$(ESU_DIR)/$(1).sum: $(ESU_DIR)/$(3).odb $(ESU_FLOW)/eco.tcl $(ESU_BACKEND) FORCE
	$$(content_stamp)

$(ESU_DIR)/$(1).odb: $(ESU_DIR)/$(1).sum
	$$(call timed_step,$(ESU_DIR),$(1),ECO_MODE=$(2) ECO_INPUT=$(ESU_DIR)/$(3).odb ECO_OUTPUT=$$@ \
	  $$(call ESU_LAYOUT,$(ESU_FLOW)/eco.tcl))
endef

$(eval $(call esu_eco,5_3_eco_shift,shift,5_2_route))
$(eval $(call esu_eco,5_4_eco_func,func,5_3_eco_shift))

# ------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------

$(eval $(call esu_stage,6_final,finish,$(ESU_DIR)/5_4_eco_func.odb $(ESU_BACKEND)))

$(ESU_DIR)/6_final.v $(ESU_DIR)/6_final.def: $(ESU_DIR)/6_final.odb

$(ESU_DIR)/6_final.%.sum: $(ESU_DIR)/6_final.odb $(ESU_FLOW)/final_timing.tcl $(ESU_BACKEND) FORCE
	$(content_stamp)

$(ESU_DIR)/6_final.%.figures: $(ESU_DIR)/6_final.%.sum
	$(call timed_step,$(ESU_DIR),final_timing_$*,TIMING_MODE=$* $(call ESU_LAYOUT,$(ESU_FLOW)/final_timing.tcl))
	@grep '^final' $(ESU_DIR)/logs/final_timing_$*.log

# The GDS is streamed by KLayout from the final DEF, with the kit's cell
# layouts and the lane's own GDS merged in. The fakeram macros have no
# layout and stay empty.
ESU_GDS_LEFS = $(shell printf 'source flow/common/platform.tcl\nputs [concat $$tech_lef $$cell_lefs $$macro_lefs]\n' | tclsh) \
               $(ESU_DIR)/lane/esu_lane.lef
ESU_PLATFORM  = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ESU_GDS_CELLS = $(addprefix $(ESU_PLATFORM)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)

# The lane's GDS is checksummed but is no prerequisite, for the same reason
# as its views.
$(ESU_DIR)/6_final.gds.sum: $(ESU_DIR)/6_final.def flow/common/merge_gds.py FORCE
	@sha256sum $(ESU_DIR)/6_final.def flow/common/merge_gds.py $(ESU_LANE_GDS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ESU_DIR)/6_final.gds: $(ESU_DIR)/6_final.gds.sum
	$(call timed_step,$(ESU_DIR),6_final_gds,klayout -zz -r flow/common/merge_gds.py \
	  -rd def_file=$(ESU_DIR)/6_final.def -rd out=$@ -rd top=esu \
	  -rd lyt=$(ESU_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(ESU_GDS_LEFS)" -rd gds="$(ESU_GDS_CELLS) $(ESU_LANE_GDS)" -rd empty="fakeram.*")

# ------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------

$(ESU_ROUTED_IMAGE): $(ESU_DIR)/6_final.odb $(ESU_FLOW)/picture.tcl
	mkdir -p $(dir $@) $(ESU_DIR)/images
	QT_QPA_PLATFORM=offscreen ESU_BUILD_DIR=$(ESU_DIR) PICTURE_DEF=$(ESU_DIR)/6_final.def \
	  IMAGE=$(ESU_DIR)/images/6_final.png \
	  openroad -exit -no_splash -no_init $(ESU_FLOW)/picture.tcl < /dev/null > $(ESU_DIR)/logs/picture_routed.log 2>&1
	magick $(ESU_DIR)/images/6_final.png -filter Box -resize 800x -colors 32 -strip $@

# ------------------------------------------------------------------------
# Feed points
# ------------------------------------------------------------------------

# The chip's M8 straps cross the block every 21.6 um from y = 22.68 um. The
# feed points in signoff/esu.toml are written from the grid's M7 straps by
# feed-points-esu, and feed-check-esu fails when they no longer match it.
ESU_FEED_FIRST := 22.68
ESU_FEED_PITCH := 21.6
ESU_FEED = python3 scripts/feed_points.py --def $(ESU_DIR)/2_4_power.def --toml signoff/esu.toml \
  --first $(ESU_FEED_FIRST) --pitch $(ESU_FEED_PITCH)

# The late revision keeps the base's grid, so its configuration holds the
# same feed points.
feed-points-esu: $(ESU_DIR)/2_4_power.odb
	$(ESU_FEED)
	$(ESU_FEED) --toml signoff/esu_late.toml

feed-check-esu: $(ESU_DIR)/2_4_power.odb
	$(ESU_FEED) --check
	$(ESU_FEED) --toml signoff/esu_late.toml --check

# ------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------

$(ESU_DIR)/views/esu_%.lib: $(ESU_DIR)/6_final.func.figures $(ESU_FLOW)/views.tcl
	$(call timed_step,$(ESU_DIR),views_$*,VIEW_CORNER=$* $(call ESU_LAYOUT,$(ESU_FLOW)/views.tcl))

$(ESU_DIR)/views/esu.lef: $(ESU_DIR)/views/esu_slow.lib

ESU_VIEWS := $(ESU_DIR)/views/esu.lef $(addprefix $(ESU_DIR)/views/esu_,slow.lib typical.lib fast.lib)

# Every file of the hand-off is listed as "hand-off path=source". The
# manifest script checks each source for its kind before anything is copied,
# then writes the folder anew with MANIFEST.tsv.
HANDOFF_DIR     := build/handoff
HANDOFF_LIST    := build/handoff.list
HANDOFF_RUN     ?= unrecorded
HANDOFF_SIGNOFF := build/signoff
HANDOFF_TRACE   := build/trace/handoff
HANDOFF_REPORTS := setup hold min_period min_pulse_width max_skew max_slew max_capacitance max_fanout

ESU_FINAL_REPORTS := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach check,setup hold,6_final.$(mode).$(corner).$(check).rpt))) \
                     6_final.skew.rpt 6_final.limits.rpt

# $(call handoff_router,build folder,hand-off folder,report names)
handoff_router = $(foreach report,$(3),$(2)/reports/$(report)=$(1)/reports/$(report))

# $(call handoff_signoff,level,hand-off folder)
handoff_signoff = $(foreach mode,func shift,$(foreach corner,SS TT FF,$(foreach report,$(HANDOFF_REPORTS), \
  $(2)/signoff/timing/$(mode)/$(corner)/$(report).rpt=$(HANDOFF_SIGNOFF)/$(1)/timing/$(mode)/$(corner)/$(report).rpt)))

# $(call handoff_traces,comparison,hand-off folder,trace files)
handoff_traces = $(2)/compare.log=$(HANDOFF_TRACE)/$(1)/compare.log \
  $(foreach side,reference candidate,$(foreach file,build.log run.log $(3),$(2)/$(side)/$(file)=$(HANDOFF_TRACE)/$(1)/$(side)/$(file)))

# $(call handoff_top,build folder,hand-off folder,level)
handoff_top = $(2)/esu.odb=$(1)/6_final.odb $(2)/esu.gds=$(1)/6_final.gds \
  $(2)/esu.lef=$(1)/views/esu.lef $(foreach corner,slow typical fast,$(2)/esu_$(corner).lib=$(1)/views/esu_$(corner).lib) \
  $(2)/esu.v=$(1)/6_final.v $(2)/esu.def=$(1)/6_final.def \
  $(2)/esu.func.spef=$(1)/6_final.func.spef $(2)/esu.shift.spef=$(1)/6_final.shift.spef \
  $(2)/esu.func.sdc=$(ESU_FUNC_SDC) $(2)/esu.shift.sdc=$(ESU_SHIFT_SDC) \
  $(call handoff_router,$(1),$(2),$(ESU_FINAL_REPORTS)) $(call handoff_signoff,$(3),$(2))

# Port-trace comparisons
# They are the comparisons of ci-own and late-trace, run again into folders
# of their own, because neither keeps its verdict on disk. A comparison that
# fails stops the hand-off.
# $(call handoff_trace,comparison,options,prerequisites)
define handoff_trace
$(HANDOFF_TRACE)/$(1)/compare.log: $(3) FORCE
	rm -rf $$(@D) && mkdir -p $$(@D)
	bash scripts/trace_compare.sh $(2) --build $$(@D) > $$@.part 2>&1 || { tail -n 20 $$@.part; exit 1; }
	mv $$@.part $$@
	grep -E ' match: |PASS' $$@
endef

$(eval $(call handoff_trace,baseline,,))
$(eval $(call handoff_trace,release_1_0,--lanes --commit 9ac2711,))

HANDOFF_FILES := $(call handoff_top,$(ESU_DIR),$(ESU_HANDOFF),esu) \
                 $(call handoff_traces,baseline,$(ESU_HANDOFF)/trace/baseline,trace.txt) \
                 $(call handoff_traces,release_1_0,$(ESU_HANDOFF)/trace/release_1_0,trace.txt lanes.txt)

handoff-files: $(ESU_DIR)/6_final.gds $(ESU_DIR)/6_final.shift.figures $(ESU_VIEWS) \
               $(HANDOFF_TRACE)/baseline/compare.log $(HANDOFF_TRACE)/release_1_0/compare.log
	@mkdir -p $(dir $(HANDOFF_LIST))
	@printf '%s\n' $(HANDOFF_FILES) | sed -e 's|^$(HANDOFF_DIR)/||' -e 's|=|\t|' > $(HANDOFF_LIST)
	python3 scripts/handoff_manifest.py --list $(HANDOFF_LIST) --out $(HANDOFF_DIR) --run "$(HANDOFF_RUN)"

handoff-bad:
	bash tests/cases/handoff_manifest_negative.sh

.PHONY: handoff-bad

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

.PRECIOUS: $(ESU_DIR)/6_final.%.sum

.PHONY: cts-esu route-esu final-esu timing-final-esu picture-routed-esu signoff-esu handoff handoff-files \
        feed-points-esu feed-check-esu

cts-esu:   $(ESU_DIR)/4_2_shift_hold.odb
route-esu: $(ESU_DIR)/5_4_eco_func.odb
final-esu: $(ESU_DIR)/6_final.odb $(ESU_DIR)/6_final.gds

timing-final-esu: $(ESU_DIR)/6_final.func.figures $(ESU_DIR)/6_final.shift.figures
	cat $^

picture-routed-esu: $(ESU_ROUTED_IMAGE)

# Sign-off reads the DEF and GDS named in signoff/esu.toml.
signoff-esu: final-esu timing-final-esu feed-check-esu
	signoff run signoff/esu.toml -j $(ESU_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The top is handed off once it rests on the lane's own views, which a make
# sees only if they exist when it starts: the lane comes first, by a make of
# its own.
handoff:
	$(MAKE) final-lane views-lane
	$(MAKE) handoff-files
