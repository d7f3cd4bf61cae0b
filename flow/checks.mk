# ==========================================================================
# checks.mk  scan shift, flat timing, clocks, layout measures, pins
# ==========================================================================

CHECKS_DIR     := build/checks
CHECKS_TIMEOUT := 1800

# Flat timing and the clock report read the routed levels from CHECK_BUILD,
# which may name a copy of a build elsewhere. They only read it.
CHECK_BUILD    ?= build
SIGNOFF_DIR    := $(CHECK_BUILD)/signoff

# The top under flat timing and the clock report: the base (esu), or the
# late revision (esu_late), whose results go to folders and logs of their
# own. The late revision is read only once sign-off has extracted it.
CHECK_TOP      ?= esu
CHECK_SUFFIX   := $(if $(filter esu,$(CHECK_TOP)),,_$(patsubst esu_%,%,$(CHECK_TOP)))

# ------------------------------------------------------------------------
# Layouts under check
# ------------------------------------------------------------------------

# Routed layouts are checked once they exist, placed ones until then. A
# placed top was built on the lane abstract, a routed one on the lane views.
LANE_CHECK_DEF      := $(firstword $(wildcard build/esu_lane/6_final.def) build/esu_lane/3_place.def)
ESU_CHECK_DEF       := $(firstword $(wildcard build/esu/6_final.def) build/esu/3_place.def)
ESU_CHECK_LANE_LEF  := $(if $(wildcard build/esu/6_final.def),build/esu_lane/views/esu_lane.lef,build/esu/lane/esu_lane.lef)

EXPORT_SCRIPT := scripts/export_level.tcl
EXPORT_INPUTS := $(EXPORT_SCRIPT) flow/common/stage.tcl flow/common/platform.tcl

$(CHECKS_DIR)/lane/esu_lane.v $(CHECKS_DIR)/lane/esu_lane.chains $(CHECKS_DIR)/lane/esu_lane.estimated.spef &: \
    $(LANE_CHECK_DEF) $(EXPORT_INPUTS)
	$(call timed_step,$(CHECKS_DIR),export_lane,EXPORT_DEF=$(LANE_CHECK_DEF) EXPORT_DIR=$(CHECKS_DIR)/lane \
	  timeout $(CHECKS_TIMEOUT) $(call run_layout,$(EXPORT_SCRIPT)))

$(CHECKS_DIR)/esu/esu.v $(CHECKS_DIR)/esu/esu.chains $(CHECKS_DIR)/esu/esu.estimated.spef &: \
    $(ESU_CHECK_DEF) $(ESU_CHECK_LANE_LEF) $(EXPORT_INPUTS)
	$(call timed_step,$(CHECKS_DIR),export_esu,EXPORT_DEF=$(ESU_CHECK_DEF) EXPORT_DIR=$(CHECKS_DIR)/esu EXPORT_LANE_LEF=$(ESU_CHECK_LANE_LEF) \
	  timeout $(CHECKS_TIMEOUT) $(call run_layout,$(EXPORT_SCRIPT)))

LANE_EXPORT := $(CHECKS_DIR)/lane/esu_lane.v
ESU_EXPORT  := $(CHECKS_DIR)/esu/esu.v

# ------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------

SCAN_BENCH := tests/scan/esu_scan_driver.sv tests/scan/esu_lane_scan_tb.sv tests/scan/esu_scan_tb.sv \
              tests/scan/esu_scan_capture_check.sv

scan-check-lane: $(LANE_EXPORT) $(SCAN_BENCH)
	scripts/scan_shift_check.sh --level lane --build $(CHECKS_DIR)/scan_lane \
	  --netlist $(LANE_EXPORT) --chains $(CHECKS_DIR)/lane/esu_lane.chains \
	  --figures build/esu_lane/3_2_scan_stitch.figures

# The top's run also checks each settings capture flop against its scan-in
# source, and then must fail two netlists with one capture flop broken.
scan-check-esu: $(LANE_EXPORT) $(ESU_EXPORT) $(SCAN_BENCH) scripts/scan_capture_map.py
	scripts/scan_shift_check.sh --level esu --build $(CHECKS_DIR)/scan_esu \
	  --netlist $(ESU_EXPORT) --chains $(CHECKS_DIR)/esu/esu.chains \
	  --lane-netlist $(LANE_EXPORT) --lane-chains $(CHECKS_DIR)/lane/esu_lane.chains \
	  --figures build/esu/3_2_scan_stitch.figures
	tests/cases/scan_capture_negative.sh $(ESU_EXPORT) $(CHECKS_DIR)/esu/esu.chains \
	  $(LANE_EXPORT) $(CHECKS_DIR)/lane/esu_lane.chains

scan-check-bad: $(LANE_EXPORT) $(SCAN_BENCH)
	tests/cases/scan_shift_negative.sh $(LANE_EXPORT) $(CHECKS_DIR)/lane/esu_lane.chains

# ------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------

FLAT_TIMING := ESU_REVISION=$(CHECK_TOP) timeout $(CHECKS_TIMEOUT) $(call run_layout,scripts/flat_timing.tcl)

# Sign-off's netlists and extracted parasitics are used once both levels
# have them at the corner. Until then the placed levels are timed with
# parasitics estimated from placement and ideal clocks. A build kept without
# sign-off's netlist gives the flow's final netlist of the same layout.
flat_netlist   = $(firstword $(wildcard $(SIGNOFF_DIR)/$(1)/layout/final.v) $(CHECK_BUILD)/$(1)/6_final.v)
flat_spef      = $(SIGNOFF_DIR)/$(2)/parasitics/$(if $(filter slow,$(1)),SS,FF).spef
flat_extracted = $(and $(wildcard $(call flat_spef,$(1),$(CHECK_TOP))),$(wildcard $(call flat_spef,$(1),esu_lane)))
flat_exports   = $(if $(and $(call flat_extracted,slow),$(call flat_extracted,fast)),,$(LANE_EXPORT) $(ESU_EXPORT))

flat_arguments = $(strip -corner $(1) -func_sdc $(ESU_FUNC_SDC) -shift_sdc $(ESU_SHIFT_SDC) \
  $(if $(call flat_extracted,$(1)), \
    -parasitics extracted -clocks propagated \
    -top_netlist $(call flat_netlist,$(CHECK_TOP)) -lane_netlist $(call flat_netlist,esu_lane) \
    -top_spef $(call flat_spef,$(1),$(CHECK_TOP)) -lane_spef $(call flat_spef,$(1),esu_lane), \
    -parasitics estimated -clocks ideal \
    -top_netlist $(ESU_EXPORT) -lane_netlist $(LANE_EXPORT) \
    -top_spef $(CHECKS_DIR)/esu/esu.estimated.spef -lane_spef $(CHECKS_DIR)/lane/esu_lane.estimated.spef))

# Both corners run, each in a session of its own, before the result.
flat-timing: $(flat_exports)
	@mkdir -p $(CHECKS_DIR)/logs
	@status=0; \
	for corner in slow fast; do \
	  start=$$(date +%s); \
	  if [ $$corner = slow ]; then arguments="$(call flat_arguments,slow)"; else arguments="$(call flat_arguments,fast)"; fi; \
	  log=$(CHECKS_DIR)/logs/flat_timing$(CHECK_SUFFIX)_$$corner.log; \
	  FLAT_TIMING_ARGS="$$arguments" $(FLAT_TIMING) > $$log 2>&1 || status=1; \
	  grep '^flat_timing' $$log || tail -n 20 $$log; \
	  echo "flat_timing$(CHECK_SUFFIX) $$corner $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_DIR)/logs/runtimes.txt; \
	done; \
	exit $$status

# The bad inputs are timed at the fast corner, where the good ones pass.
flat-timing-bad: $(flat_exports)
	tests/cases/flat_timing_negative.sh "$(FLAT_TIMING)" "$(call flat_arguments,fast)"

# ------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------

# The rule of integration notes section 3, on sign-off's netlist and
# extracted parasitics of the revision: 'references' writes its registers
# into both SDCs, and 'reference-check' fails where an SDC names another.
REFERENCES = ESU_REVISION=$(CHECK_TOP) timeout $(CHECKS_TIMEOUT) $(call run_layout,scripts/reference_registers.tcl)
reference_arguments = -revision $(CHECK_TOP) -netlist $(SIGNOFF_DIR)/$(CHECK_TOP)/layout/final.v \
  -lane_view_dir $(CHECK_BUILD)/esu/lane -spef_dir $(SIGNOFF_DIR)/$(CHECK_TOP)/parasitics
# $(call reference_run,action,func SDC,shift SDC,log)
reference_run = REFERENCE_ARGS="$(reference_arguments) -action $(1) -func_sdc $(2) -shift_sdc $(3)" $(REFERENCES) > $(4) 2>&1; \
  status=$$?; grep '^reference_registers' $(4) || tail -n 20 $(4); exit $$status

references reference-check:
	@mkdir -p $(CHECKS_DIR)/logs
	@$(call reference_run,$(if $(filter references,$@),write,check),$(ESU_FUNC_SDC),$(ESU_SHIFT_SDC),$(CHECKS_DIR)/logs/$@$(CHECK_SUFFIX).log)

# The check must fail where the functional SDC names another register of
# the top than the rule picks, and where it holds no register block.
reference-check-bad:
	tests/cases/reference_check_negative.sh "$(REFERENCES)" "$(reference_arguments)"

# ------------------------------------------------------------------------
# Clock insertion delay and skew
# ------------------------------------------------------------------------

CLOCK_REPORT     := ESU_REVISION=$(CHECK_TOP) timeout $(CHECKS_TIMEOUT) $(call run_layout,scripts/clock_report.tcl)
CLOCK_REPORT_DIR := $(CHECKS_DIR)/clock_report$(CHECK_SUFFIX)

# $(call clock_arguments,corner,corner name)
clock_arguments = -corner $(1) -func_sdc $(ESU_FUNC_SDC) -shift_sdc $(ESU_SHIFT_SDC) \
  -top_netlist $(call flat_netlist,$(CHECK_TOP)) -lane_netlist $(call flat_netlist,esu_lane) \
  -top_spef $(SIGNOFF_DIR)/$(CHECK_TOP)/parasitics/$(2).spef -lane_spef $(SIGNOFF_DIR)/esu_lane/parasitics/$(2).spef \
  -figures $(CLOCK_REPORT_DIR)/$(2).figures

# Each corner runs in a session of its own. The figures are joined only
# when every corner holds a section for each mode.
clock-report:
	@mkdir -p $(CHECKS_DIR)/logs $(CLOCK_REPORT_DIR)
	@rm -f $(CLOCK_REPORT_DIR)/* $(CHECKS_DIR)/clock_report$(CHECK_SUFFIX).figures
	@status=0; \
	for corner in SS TT FF; do \
	  start=$$(date +%s); \
	  case $$corner in \
	    SS) arguments="$(call clock_arguments,slow,SS)" ;; \
	    TT) arguments="$(call clock_arguments,typical,TT)" ;; \
	    FF) arguments="$(call clock_arguments,fast,FF)" ;; \
	  esac; \
	  log=$(CHECKS_DIR)/logs/clock_report$(CHECK_SUFFIX)_$$corner.log; \
	  CLOCK_REPORT_ARGS="$$arguments" $(CLOCK_REPORT) > $$log 2>&1 || status=1; \
	  grep '^clock_report: ' $$log || tail -n 20 $$log; \
	  grep '^clock_report  ' $$log >> $(CLOCK_REPORT_DIR)/table.txt || true; \
	  echo "clock_report$(CHECK_SUFFIX) $$corner $$(( $$(date +%s) - start )) s" | tee -a $(CHECKS_DIR)/logs/runtimes.txt; \
	  for mode in func shift; do \
	    grep -q "^$${mode}_$${corner}_clocks " $(CLOCK_REPORT_DIR)/$$corner.figures 2>/dev/null || \
	      { echo "clock_report: FAIL: no $$mode section at $$corner"; status=1; }; \
	  done; \
	done; \
	printf 'clock_report  %-3s %-6s %-9s %-6s %6s  %7s  %7s  %7s  %7s\n' corner mode clock group sinks min mean max skew; \
	cat $(CLOCK_REPORT_DIR)/table.txt; \
	[ $$status -eq 0 ] || exit 1; \
	cat $(CLOCK_REPORT_DIR)/SS.figures $(CLOCK_REPORT_DIR)/TT.figures $(CLOCK_REPORT_DIR)/FF.figures > $(CHECKS_DIR)/clock_report$(CHECK_SUFFIX).figures; \
	echo "clock_report: PASS, figures in $(CHECKS_DIR)/clock_report$(CHECK_SUFFIX).figures"

clock-report-bad:
	tests/cases/clock_report_negative.sh "$(CLOCK_REPORT)" "$(call clock_arguments,fast,FF)"

# ------------------------------------------------------------------------
# Layout measures
# ------------------------------------------------------------------------

measures-lane:
	python3 scripts/layout_measures.py --level lane --def $(LANE_CHECK_DEF) \
	  --floorplan-def build/esu_lane/2_1_floorplan.def

measures-esu:
	python3 scripts/layout_measures.py --level esu --def $(ESU_CHECK_DEF) \
	  --floorplan-def build/esu/2_1_floorplan.def --lef $(ESU_CHECK_LANE_LEF)

measures-bad:
	tests/cases/layout_measures_negative.sh

feed-points-bad:
	tests/cases/feed_points_negative.sh

# ------------------------------------------------------------------------
# Pins and die against release 1.1
# ------------------------------------------------------------------------

# The 1.0 GHz top replaces release 1.1 in the same chip floorplan, so its
# die area and every pin's layer, side, order, place and shape must stay
# those of the list written from release 1.1's routed base top.
PIN_LIST  := flow/esu/pins_release_1_1.txt
PIN_CHECK := python3 scripts/pin_list.py --check $(PIN_LIST)

pin-check:
	@status=0; \
	for top in esu esu_late; do \
	  $(PIN_CHECK) --def build/$$top/6_final.def || status=1; \
	done; \
	exit $$status

# The pins take their last places in the first global placement, so CI
# holds the placed top to the same list.
pin-check-placed: $(ESU_DIR)/3_place.odb
	$(PIN_CHECK) --def $(ESU_DIR)/3_place.def

pin-check-bad:
	tests/cases/pin_list_negative.sh build/esu/6_final.def

# ------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------

OWN_CHECKS := scan-check-lane scan-check-esu reference-check flat-timing clock-report measures-lane measures-esu \
              feed-check-esu pin-check scan-check-bad reference-check-bad flat-timing-bad clock-report-bad measures-bad \
              feed-points-bad pin-check-bad

.PHONY: scan-check-lane scan-check-esu scan-check-bad flat-timing flat-timing-bad references reference-check reference-check-bad \
        clock-report clock-report-bad measures-lane measures-esu measures-bad feed-points-bad \
        pin-check pin-check-placed pin-check-bad own-checks

# Every check runs, so that one run shows every miss.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"
