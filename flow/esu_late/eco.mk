# ==========================================================================
# eco.mk  late revision of the top from the base's routed database
# ==========================================================================

ESU_LATE_DIR   := build/esu_late
ESU_LATE_FLOW  := flow/esu_late
ESU_LATE_RTL   := $(patsubst rtl/%,$(LATE_SRC)/rtl/%,$(ESU_RTL))
ESU_LATE_LIBS   = $(shell printf 'source flow/common/platform.tcl\nputs [concat $$layout_libs $$macro_libs]\n' | tclsh) \
                  $(realpath $(ESU_DIR)/lane/esu_lane_slow.lib)
ESU_LATE_LAYOUT = ESU_BUILD_DIR=$(ESU_LATE_DIR) ESU_REVISION=esu_late $(call run_layout,$(1))

# ------------------------------------------------------------------------
# Late netlist
# ------------------------------------------------------------------------

# The late RTL is synthesized as the base is, so that the routed patch can
# be proved against it register by register.
$(ESU_LATE_DIR)/1_synth.sum: $(LATE_SRC)/patched $(SYNTH_SCRIPT) $(ESU_SYNTH_SDC) $(ESU_FUNC_SDC) flow/common/platform.tcl tools/tools.mk FORCE
	$(content_stamp)

$(ESU_LATE_DIR)/1_synth.f: $(ESU_LATE_DIR)/1_synth.sum
	printf '%s\n' $(ESU_LATE_RTL) > $@

$(ESU_LATE_DIR)/1_synth.v: $(ESU_LATE_DIR)/1_synth.f
	$(call timed_step,$(ESU_LATE_DIR),1_synth,$(call synthesize,esu,$<,$(ESU_SYNTH_SDC),$@,esu_lane,$(ESU_THREADS),,$(ESU_KEPT_MODULES)))

# ------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------

$(ESU_LATE_DIR)/patch.v: $(ESU_LATE_FLOW)/late_patch.sv tools/patch_synth.tcl flow/common/platform.tcl
	$(call timed_step,$(ESU_LATE_DIR),patch,$(call synthesize_patch,late_patch,$<,$@))

$(ESU_LATE_DIR)/patch.tcl: $(ESU_LATE_DIR)/patch.v scripts/patch_netlist.py
	python3 scripts/patch_netlist.py --netlist $< --top late_patch --out $@

$(ESU_LATE_DIR)/lane:
	mkdir -p $(ESU_LATE_DIR)
	ln -sfn $(realpath $(ESU_DIR))/lane $@

# The base's routed database is the start. Lanes, outline, pins, tree and
# grid are left as they are, and the stage counts what it adds and moves.
$(ESU_LATE_DIR)/6_final.sum: $(ESU_DIR)/6_final.odb $(ESU_LATE_DIR)/patch.tcl $(ESU_LATE_FLOW)/eco.tcl \
                             $(ESU_LATE_FLOW)/change.tcl $(ESU_BACKEND) FORCE
	$(content_stamp)

$(ESU_LATE_DIR)/6_final.odb: $(ESU_LATE_DIR)/6_final.sum | $(ESU_LATE_DIR)/lane
	$(call timed_step,$(ESU_LATE_DIR),eco,ECO_BASE=$(ESU_DIR)/6_final.odb ECO_PATCH=$(ESU_LATE_DIR)/patch.tcl \
	  ECO_DIR=$(ESU_LATE_DIR) $(call ESU_LATE_LAYOUT,$(ESU_LATE_FLOW)/eco.tcl))
	@grep '^eco: cells' $(ESU_LATE_DIR)/logs/eco.log

$(ESU_LATE_DIR)/6_final.v $(ESU_LATE_DIR)/6_final.def: $(ESU_LATE_DIR)/6_final.odb

$(ESU_LATE_DIR)/6_final.%.figures: $(ESU_LATE_DIR)/6_final.odb $(ESU_FLOW)/final_timing.tcl
	$(call timed_step,$(ESU_LATE_DIR),final_timing_$*,TIMING_MODE=$* $(call ESU_LATE_LAYOUT,$(ESU_FLOW)/final_timing.tcl))
	@grep '^final' $(ESU_LATE_DIR)/logs/final_timing_$*.log

$(ESU_LATE_DIR)/6_final.gds: $(ESU_LATE_DIR)/6_final.def flow/common/merge_gds.py
	$(call timed_step,$(ESU_LATE_DIR),6_final_gds,klayout -zz -r flow/common/merge_gds.py \
	  -rd def_file=$(ESU_LATE_DIR)/6_final.def -rd out=$@ -rd top=esu \
	  -rd lyt=$(ESU_PLATFORM)/KLayout/asap7.lyt \
	  -rd lefs="$(ESU_GDS_LEFS)" -rd gds="$(ESU_GDS_CELLS) $(ESU_LANE_GDS)" -rd empty="fakeram.*")

# ------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------

# The routed late netlist against the late RTL's synthesized netlist, with
# the scan outputs left out. A copy with one patch gate inverted must fail.
$(ESU_LATE_DIR)/equiv/report.json: $(ESU_LATE_DIR)/1_synth.v $(ESU_LATE_DIR)/6_final.v scripts/drop_outputs.py $(EQUIV_NETLISTS_JOB)
	rm -rf $(ESU_LATE_DIR)/equiv && mkdir -p $(ESU_LATE_DIR)/equiv/in
	python3 scripts/drop_outputs.py $(ESU_LATE_DIR)/1_synth.v $(ESU_LATE_DIR)/equiv/in/golden.v --top esu --ports scan_out
	python3 scripts/drop_outputs.py $(ESU_LATE_DIR)/6_final.v $(ESU_LATE_DIR)/equiv/in/candidate.v --top esu --ports scan_out
	$(call timed_step,$(ESU_LATE_DIR),equiv,$(call check_netlists,$(ESU_LATE_DIR)/equiv,esu,$(ESU_LATE_LIBS),$(ESU_THREADS)))

equiv-late-bad: $(ESU_LATE_DIR)/equiv/report.json
	rm -rf $(ESU_LATE_DIR)/equiv_bad && mkdir -p $(ESU_LATE_DIR)/equiv_bad/in
	cp $(ESU_LATE_DIR)/equiv/in/golden.v $(ESU_LATE_DIR)/equiv_bad/in/golden.v
	sed -E '0,/^( *)XNOR2x2_ASAP7_75t_R( eco_)/s//\1XOR2x2_ASAP7_75t_R\2/' $(ESU_LATE_DIR)/equiv/in/candidate.v \
	  > $(ESU_LATE_DIR)/equiv_bad/in/candidate.v
	! cmp -s $(ESU_LATE_DIR)/equiv/in/candidate.v $(ESU_LATE_DIR)/equiv_bad/in/candidate.v
	status=0; ( $(call check_netlists,$(ESU_LATE_DIR)/equiv_bad,esu,$(ESU_LATE_LIBS),$(ESU_THREADS)) ) \
	  > $(ESU_LATE_DIR)/logs/equiv_bad.log 2>&1 || status=$$?; \
	  tail -n 1 $(ESU_LATE_DIR)/logs/equiv_bad.log; \
	  [ $$status -eq 1 ] || { echo "equiv-late-bad: FAIL, exit $$status where 1 (not equivalent) was due"; exit 1; }
	@echo "equiv-late-bad: a patch gate turned from XNOR to XOR was found"

# Grid and macro places against the base, and a failing case of each kind
frozen-late: $(ESU_LATE_DIR)/6_final.def
	python3 scripts/frozen_compare.py --base $(ESU_DIR)/6_final.def --late $(ESU_LATE_DIR)/6_final.def
	tests/cases/frozen_compare_negative.sh $(ESU_DIR)/6_final.def

# Scan shift through every chain of the late revision, the new flops
# included, with the settings and ingress capture flops held to their SI
$(CHECKS_DIR)/esu_late/esu.v $(CHECKS_DIR)/esu_late/esu.chains &: $(ESU_LATE_DIR)/6_final.def $(EXPORT_INPUTS)
	$(call timed_step,$(CHECKS_DIR),export_late,EXPORT_DEF=$(ESU_LATE_DIR)/6_final.def EXPORT_DIR=$(CHECKS_DIR)/esu_late \
	  EXPORT_LANE_LEF=build/esu_lane/views/esu_lane.lef timeout $(CHECKS_TIMEOUT) $(call run_layout,$(EXPORT_SCRIPT)))

scan-check-late: $(LANE_EXPORT) $(CHECKS_DIR)/esu_late/esu.v $(SCAN_BENCH) scripts/scan_capture_map.py
	scripts/scan_shift_check.sh --level esu --build $(CHECKS_DIR)/scan_late \
	  --netlist $(CHECKS_DIR)/esu_late/esu.v --chains $(CHECKS_DIR)/esu_late/esu.chains \
	  --lane-netlist $(LANE_EXPORT) --lane-chains $(CHECKS_DIR)/lane/esu_lane.chains

# The reference register check, flat timing and the clock report of the
# late revision read sign-off's netlist and extracted parasitics of
# esu_late, so they run after its sign-off and fail without it.
LATE_EXTRACTED = $(foreach corner,SS TT FF,$(SIGNOFF_DIR)/esu_late/parasitics/$(corner).spef) \
                 $(SIGNOFF_DIR)/esu_late/layout/final.v

reference-check-late flat-timing-late clock-report-late:
	@for file in $(LATE_EXTRACTED); do \
	  [ -f $$file ] || { echo "$@: FAIL, $$file is missing (run sign-off of esu_late first)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(patsubst %-late,%,$@) CHECK_TOP=esu_late

OWN_CHECKS += equiv-late equiv-late-bad frozen-late scan-check-late reference-check-late flat-timing-late clock-report-late
.PHONY: reference-check-late flat-timing-late clock-report-late

# ------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------

# Each level goes to a folder of its own under build/handoff, its routed
# database included. The late revision is handed off as the base is.
$(ESU_LATE_DIR)/views/esu_%.lib: $(ESU_LATE_DIR)/6_final.func.figures $(ESU_FLOW)/views.tcl
	$(call timed_step,$(ESU_LATE_DIR),views_$*,VIEW_CORNER=$* $(call ESU_LATE_LAYOUT,$(ESU_FLOW)/views.tcl))

$(ESU_LATE_DIR)/views/esu.lef: $(ESU_LATE_DIR)/views/esu_slow.lib

ESU_LATE_VIEWS   := $(ESU_LATE_DIR)/views/esu.lef $(addprefix $(ESU_LATE_DIR)/views/esu_,slow.lib typical.lib fast.lib)
ESU_LATE_HANDOFF := $(HANDOFF_DIR)/esu_late
LANE_HANDOFF     := $(HANDOFF_DIR)/esu_lane
LANE_REPORTS     := $(foreach corner,slow fast,$(foreach check,setup hold,6_final.func.$(corner).$(check).rpt)) \
                    6_final.skew.rpt 6_final.limits.rpt

# The lane's layout is extracted once, for both modes.
LANE_HANDOFF_FILES := $(LANE_HANDOFF)/esu_lane.odb=$(LANE_DIR)/6_final.odb $(LANE_HANDOFF)/esu_lane.gds=$(LANE_DIR)/6_final.gds \
  $(LANE_HANDOFF)/esu_lane.lef=$(LANE_VIEW_DIR)/esu_lane.lef \
  $(foreach corner,$(LANE_CORNERS),$(LANE_HANDOFF)/esu_lane_$(corner).lib=$(LANE_VIEW_DIR)/esu_lane_$(corner).lib) \
  $(LANE_HANDOFF)/esu_lane.v=$(LANE_DIR)/6_final.v $(LANE_HANDOFF)/esu_lane.def=$(LANE_DIR)/6_final.def \
  $(LANE_HANDOFF)/esu_lane.spef=$(LANE_DIR)/6_final.spef \
  $(LANE_HANDOFF)/esu_lane.func.sdc=$(LANE_FUNC_SDC) $(LANE_HANDOFF)/esu_lane.shift.sdc=$(LANE_SHIFT_SDC) \
  $(call handoff_router,$(LANE_DIR),$(LANE_HANDOFF),$(LANE_REPORTS)) $(call handoff_signoff,esu_lane,$(LANE_HANDOFF))

$(eval $(call handoff_trace,late,--reference . --candidate $(LATE_SRC),$(LATE_SRC)/patched))

HANDOFF_FILES += $(LANE_HANDOFF_FILES) $(call handoff_top,$(ESU_LATE_DIR),$(ESU_LATE_HANDOFF),esu_late) \
                 $(call handoff_traces,late,$(ESU_LATE_HANDOFF)/trace/base_rtl,trace.txt)

handoff-files: $(LANE_DIR)/6_final.gds $(LANE_VIEW_DIR)/esu_lane.lef $(foreach corner,$(LANE_CORNERS),$(LANE_VIEW_DIR)/esu_lane_$(corner).lib) \
               $(ESU_LATE_DIR)/6_final.gds $(ESU_LATE_DIR)/6_final.shift.figures $(ESU_LATE_VIEWS) \
               $(HANDOFF_TRACE)/late/compare.log

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

.PHONY: synth-late eco-late timing-late final-late equiv-late equiv-late-bad frozen-late scan-check-late signoff-late

synth-late:  $(ESU_LATE_DIR)/1_synth.v
eco-late:    $(ESU_LATE_DIR)/6_final.odb
equiv-late:  $(ESU_LATE_DIR)/equiv/report.json
final-late:  $(ESU_LATE_DIR)/6_final.odb $(ESU_LATE_DIR)/6_final.gds $(ESU_LATE_DIR)/1_synth.v

timing-late: $(ESU_LATE_DIR)/6_final.func.figures $(ESU_LATE_DIR)/6_final.shift.figures
	cat $^

signoff-late: final-late timing-late
	signoff run signoff/esu_late.toml -j $(ESU_SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
