# ==========================================================================
# backend.mk  esu_lane flow from placement to sign-off
# ==========================================================================

LANE_CORNERS     := slow typical fast
LANE_VIEW_DIR    := $(LANE_DIR)/views
LANE_ROUTED_PNG  := doc/images/esu_lane_routed.png
LANE_SIGNOFF     := signoff/esu_lane.toml

LANE_PLATFORM    = $(shell printf 'source flow/common/platform.tcl\nputs $$platform_dir\n' | tclsh)
LANE_LEFS        = $(shell printf 'source flow/common/platform.tcl\nputs [concat $$tech_lef $$cell_lefs $$macro_lefs]\n' | tclsh)
LANE_CELL_GDS    = $(foreach flavour,R L SL,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

# ------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------

$(eval $(call lane_stage,4_cts,cts,$(LANE_DIR)/3_place.odb $(LANE_FUNC_SDC) flow/common/scan.tcl))
$(eval $(call lane_stage,5_route,route,$(LANE_DIR)/4_cts.odb $(LANE_FUNC_SDC)))
$(eval $(call lane_stage,6_final,finish,$(LANE_DIR)/5_route.odb $(LANE_FUNC_SDC)))

# ------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------

# The fakeram macros have no layout and stay empty cells.
$(LANE_DIR)/6_final.gds: $(LANE_DIR)/6_final.odb flow/common/merge_gds.py
	$(call timed_step,$(LANE_DIR),6_gds,klayout -zz -r flow/common/merge_gds.py \
	  -rd def_file=$(LANE_DIR)/6_final.def -rd out=$@ -rd top=esu_lane \
	  -rd lyt=$(LANE_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LANE_LEFS)" \
	  -rd gds="$(LANE_CELL_GDS)" -rd empty="fakeram.*")

# ------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------

# Each corner's view is written in a session of its own.
$(LANE_VIEW_DIR)/esu_lane_%.lib: $(LANE_DIR)/6_final.odb $(LANE_FLOW)/views.tcl $(LANE_FUNC_SDC)
	$(call timed_step,$(LANE_DIR),views_$*,VIEW_CORNER=$* VIEW_STAGE=6_final $(call run_layout,$(LANE_FLOW)/views.tcl))

$(LANE_VIEW_DIR)/esu_lane.lef: $(LANE_VIEW_DIR)/esu_lane_slow.lib

# First views from the clock tree, so that the top can start before the
# lane is routed. They are replaced by views-lane.
views-early-lane: $(LANE_DIR)/4_cts.odb
	for corner in $(LANE_CORNERS); do \
	  VIEW_CORNER=$$corner VIEW_STAGE=4_cts $(call run_layout,$(LANE_FLOW)/views.tcl) \
	    > $(LANE_DIR)/logs/views_$$corner.log 2>&1 || { tail -n 25 $(LANE_DIR)/logs/views_$$corner.log; exit 1; }; \
	done

# ------------------------------------------------------------------------
# Picture and sign-off
# ------------------------------------------------------------------------

$(LANE_ROUTED_PNG): $(LANE_DIR)/6_final.odb $(LANE_FLOW)/image.tcl
	mkdir -p $(dir $@) $(LANE_DIR)/logs
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LANE_DIR)/6_final.def IMAGE_FILE=$(LANE_DIR)/6_final.png \
	  openroad -gui -no_splash $(LANE_FLOW)/image.tcl < /dev/null > $(LANE_DIR)/logs/image_routed.log 2>&1
	magick $(LANE_DIR)/6_final.png -filter Box -resize 480x -colors 16 -strip $@

# One whole run at a time: it takes about 20 minutes and most of the memory.
signoff-lane: $(LANE_DIR)/6_final.gds $(addprefix $(LANE_VIEW_DIR)/,esu_lane.lef $(foreach corner,$(LANE_CORNERS),esu_lane_$(corner).lib))
	$(call timed_step,$(LANE_DIR),signoff,signoff run $(LANE_SIGNOFF) -j 4 $(SIGNOFF_FLAGS))
	grep -E '^SIGNOFF' $(LANE_DIR)/logs/signoff.log

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

.PHONY: cts-lane route-lane final-lane views-lane views-early-lane routed-image-lane signoff-lane

cts-lane:          $(LANE_DIR)/4_cts.odb
route-lane:        $(LANE_DIR)/5_route.odb
final-lane:        $(LANE_DIR)/6_final.odb $(LANE_DIR)/6_final.gds
views-lane:        $(LANE_VIEW_DIR)/esu_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEW_DIR)/esu_lane_$(corner).lib)
routed-image-lane: $(LANE_ROUTED_PNG)
