# ============================================================================
# Makefile                         Build and checks of the trf block
# ============================================================================

BUILD ?= build
LANES ?=

# Sign-off configuration and layout settings of the level being built. A
# derivative sets its own, and the release leaves these.
SIGNOFF_CONFIG  ?= signoff/trf.toml
LIMITS_FILE     ?= signoff/trf.limits.toml
LAYOUT_SETTINGS ?=
export LAYOUT_SETTINGS
# Variables given to the sign-off configuration, such as the build folder
# that a derivative's configuration names its files from
SIGNOFF_DEFINES ?=

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

include tools/tools.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

RTL_PACKAGES := $(wildcard rtl/*_pkg.sv)
RTL_FILES    := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))
RTL_MODELS   := $(sort $(wildcard rtl/models/*.sv))
SDC_FILES    := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))
KIT_VERILOG  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# A stage's stamp holds the hashes of its inputs and settings. It is written
# again only when they change, so a stage reruns on new content, not on new
# dates. The build folder is named BUILD in it, so that the same folder
# reached by another path keeps its stamps.
# Makes of other levels may judge the same stamp at once, so each writes a
# file of its own and renames it into place.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$$$$$; { sha256sum $(1); echo '$(2)'; } | sed 's#$(BUILD)/#BUILD/#g' > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: synth equiv-synth lint clean FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH := $(BUILD)/synth

synth: $(SYNTH)/trf.v

$(SYNTH)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_RUN) lanes=$(LANES))

$(SYNTH)/trf.v: $(SYNTH)/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $(SYNTH)/files.f
	$(SYNTH_RUN) files $(SYNTH)/files.f sdc constraints/trf_refine.sdc out $(SYNTH) \
	    $(if $(LANES),lanes $(LANES)) threads $(THREADS) 2>&1 | tee $(SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Equivalence of RTL and synthesized netlist
# ----------------------------------------------------------------------------

EQUIVALENCE := $(BUILD)/equiv-synth

equiv-synth: $(EQUIVALENCE)/passed

$(EQUIVALENCE)/inputs.sha256: $(SYNTH)/trf.v FORCE
	$(call stamp,$(SYNTH)/trf.v $(RTL_FILES) $(EQ_INPUTS),$(EQ_RUN) lanes=$(LANES))

$(EQUIVALENCE)/passed: $(EQUIVALENCE)/inputs.sha256
	rm -f $@
	$(EQ_RUN) $(EQUIVALENCE) $(SYNTH)/files.f $(SYNTH) $(LANES) 2>&1 | tee $(EQUIVALENCE)/run.log
	touch $@

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

LINT := $(BUILD)/lint

lint: $(LINT)/passed

$(LINT)/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_MODELS),verilator -Wall $(KIT_WARNINGS))

# Any warning in the RTL stops the lint. The kit's cell models are read for
# the cells that the wrappers place, and their own warnings are waived.
KIT_WARNINGS := SPECIFYIGN BLKSEQ UNDRIVEN UNUSEDSIGNAL

$(LINT)/passed: $(LINT)/inputs.sha256
	rm -f $@
	{ echo '`verilator_config'; echo 'lint_off -file "$(KIT_VERILOG)/*"'; \
	  for rule in $(KIT_WARNINGS); do echo "lint_off -rule $$rule -file \"$(KIT_VERILOG)/*\""; done; } > $(LINT)/kit.vlt
	verilator --lint-only -Wall --timescale 1ns/1ps --top-module trf $(LINT)/kit.vlt \
	    $(RTL_FILES) $(RTL_MODELS) \
	    -v $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	    -v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v 2>&1 | tee $(LINT)/lint.log
	touch $@

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean::
	rm -rf $(SYNTH) $(EQUIVALENCE) $(LINT)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

-include flow/flow.mk
include flow/checks.mk
include flow/patterns.mk
include flow/power.mk
include flow/final_checks.mk
include flow/datasheet.mk
include flow/handoff.mk
include flow/unset_sessions.mk
include flow/atpg.mk
ifndef DERIVATIVE
include flow/eco_split.mk
include flow/dual.mk
include flow/one.mk
include flow/mend_checks.mk
include flow/mode_power.mk
include flow/unit_cells.mk
endif

# ----------------------------------------------------------------------------
# Equivalence of RTL and placed netlist
# ----------------------------------------------------------------------------

EQUIVALENCE_PLACE := $(BUILD)/equiv-place

.PHONY: equiv-place function place-check check

equiv-place: $(EQUIVALENCE_PLACE)/passed

$(EQUIVALENCE_PLACE)/inputs.sha256: $(LAYOUT)/place.def FORCE
	$(call stamp,$(LAYOUT)/place.v $(RTL_FILES) $(EQ_INPUTS),$(EQ_RUN) lanes=$(LANES))

$(EQUIVALENCE_PLACE)/passed: $(EQUIVALENCE_PLACE)/inputs.sha256
	rm -f $@
	$(EQ_RUN) $(EQUIVALENCE_PLACE) $(SYNTH)/files.f $(SYNTH) "$(LANES)" $(LAYOUT)/place.v 2>&1 | tee $(EQUIVALENCE_PLACE)/run.log
	touch $@

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

SIGNOFF_JOBS       ?= 6
SIGNOFF_FLAGS      ?=
DUAL_FUNCTION_JOBS ?= $(SIGNOFF_JOBS)

# Whole sign-off runs of the levels take one lock, so that make -j runs one
# at a time beside the other levels' layouts and checks.
SIGNOFF_LOCK  ?= $(abspath $(BUILD))/signoff.lock
SIGNOFF_WHOLE  = flock $(SIGNOFF_LOCK)

# Sign-off's function checks on the sources: lock, design, bench, coverage, mutants
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-function

# Placed design of one level: floorplan rules, proof, early sign-off, bumps
place-check: place check-floorplan check-floorplan-faults check-channel-clear equiv-place early check-power-sources

# The four levels work in folders of their own, so make -j runs them side
# by side. The derivative's function checks are the longest and come first.
check: dual-check function one-check split-check place-check \
       xreset-rtl xreset-synth xreset-faults xclamp-synth xclamp-faults scan-shift scan-shift-faults \
       atpg-known atpg-known-faults patterns-known patterns-known-faults handoff-upf-case
