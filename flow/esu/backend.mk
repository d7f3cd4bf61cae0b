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

$(ESU_HANDOFF)/esu.gds: $(ESU_DIR)/6_final.gds $(ESU_DIR)/6_final.shift.figures $(ESU_VIEWS)
	mkdir -p $(ESU_HANDOFF)
	cp $(ESU_VIEWS) $(ESU_HANDOFF)/
	cp $(ESU_DIR)/6_final.v $(ESU_HANDOFF)/esu.v
	cp $(ESU_DIR)/6_final.def $(ESU_HANDOFF)/esu.def
	cp $(ESU_DIR)/6_final.func.spef $(ESU_HANDOFF)/esu.func.spef
	cp $(ESU_DIR)/6_final.shift.spef $(ESU_HANDOFF)/esu.shift.spef
	cp $(ESU_FUNC_SDC) $(ESU_SHIFT_SDC) $(ESU_HANDOFF)/
	cp $(ESU_DIR)/6_final.gds $@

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

handoff-files: $(ESU_HANDOFF)/esu.gds
