# ==========================================================================
# tools.mk  commands and options of the synthesis and layout tools
# ==========================================================================

SYNTH         := gatesyn
LAYOUT        := laypnr
EQUIV         := eqcheck

SYNTH_SCRIPT  := tools/synth.tcl
EQUIV_JOB     := tools/eqcheck/job.yaml.in
EQUIV_NETLISTS_JOB := tools/eqcheck/netlists.yaml.in

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# $(call synthesize,top,file list,sdc,netlist,black boxes,threads,stages folder,kept modules)
synthesize = $(SYNTH) $(SYNTH_SCRIPT) -top $(1) -files $(2) -sdc $(3) -out $(4) \
  -blackbox "$(5)" -threads $(6) -stages "$(7)" -keep "$(8)"

# $(call synthesize_patch,module,source,netlist)
synthesize_patch = $(SYNTH) tools/patch_synth.tcl $(1) $(2) $(3)

# $(call write_reference,top,sources,reference,libraries)
write_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(4)) -o $(3) \
  --findings $(3).findings $(2)

# ------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------

PNR := $(LAYOUT) -exit -no_splash -no_init

# $(call run_layout,script)
run_layout = $(PNR) $(1)

# Total global-route overflow from the final congestion table of a log
# $(call route_overflow,log)
route_overflow = awk '/Final congestion report/ { table = 1 } table && $$1 == "Total" { print $$NF; exit }' $(1)

# ------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real path with the inputs one folder below.
# $(call check_equivalence,folder,top,libraries,threads)
check_equivalence = cd $$(realpath $(1)) && \
  sed -e 's|@TOP@|$(2)|g' -e 's|@THREADS@|$(4)|g' \
      -e "s|@LIBRARIES@|$(foreach lib,$(3),'$(lib)',)|" -e "s|,]|]|" \
      $(CURDIR)/$(EQUIV_JOB) > job.yaml && \
  $(EQUIV) --config job.yaml

# $(call check_netlists,folder,top,libraries,threads)
check_netlists = cd $$(realpath $(1)) && \
  sed -e 's|@TOP@|$(2)|g' -e 's|@THREADS@|$(4)|g' \
      -e "s|@LIBRARIES@|$(foreach lib,$(3),'$(lib)',)|" -e "s|,]|]|" \
      $(CURDIR)/$(EQUIV_NETLISTS_JOB) > job.yaml && \
  $(EQUIV) --config job.yaml
