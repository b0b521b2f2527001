# ============================================================================
# dual.mk                          Two-lane derivative of release 1.1
# ============================================================================
# The derivative is release 1.1's function with two lanes. Its sources are
# release 1.1's patched copy with the patches of dual/ on top, and its layout
# runs the release's stages in a folder of its own, with the settings of
# flow/settings_dual.tcl.

DUAL          := $(BUILD)/dual
DUAL_COPY     := $(DUAL)/src
DUAL_PATCHES  := $(sort $(wildcard dual/*.patch))
DUAL_SETTINGS := flow/settings_dual.tcl
DUAL_RTL       = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DUAL_COPY)/design.json)
DUAL_MAKE      = $(MAKE) --no-print-directory BUILD=$(DUAL) DERIVATIVE=dual LANES=2 RTL_FILES="$(DUAL_RTL)" \
                 LAYOUT_SETTINGS=$(DUAL_SETTINGS) SIGNOFF_CONFIG=signoff/trf_dual.toml \
                 LIMITS_FILE=signoff/trf_dual.limits.toml POWER_SOURCES=signoff/trf_dual.power.toml \
                 HANDOFF_RELEASE=2.0

# The pattern rule below makes the other dual- targets. Make searches no
# pattern for a phony target, so those are left out of this list.
.PHONY: dual-copy dual-synth dual-place dual-early dual-check dual-function dual-signoff dual-handoff dual-handoff-check

dual-copy: $(DUAL_COPY)/design.json

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(DUAL_COPY)/inputs.sha256: FORCE
	$(call stamp,$(SPLIT_SOURCES) $(SPLIT_PATCHES) $(DUAL_PATCHES) scripts/patched_design.py,patch -p1)

$(DUAL_COPY)/design.json: $(DUAL_COPY)/inputs.sha256
	rm -rf $(DUAL_COPY)/rtl $(DUAL_COPY)/tb $(DUAL_COPY)/model $(DUAL_COPY)/tests
	mkdir -p $(DUAL_COPY)
	cp -r rtl tb model tests design.json $(DUAL_COPY)/
	for patch in $(SPLIT_PATCHES) $(DUAL_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(DUAL_COPY) < $$patch; done
	python3 scripts/patched_design.py $(DUAL_COPY)

# ----------------------------------------------------------------------------
# Stages of the derivative
# ----------------------------------------------------------------------------
# Each target of the release's flow, such as dual-place or dual-final, is
# made in the derivative's folder.
dual-synth: dual-copy
	$(DUAL_MAKE) synth

dual-place: dual-copy
	$(DUAL_MAKE) place check-floorplan

dual-early: dual-copy
	$(DUAL_MAKE) early

dual-%: dual-copy
	$(DUAL_MAKE) $*

# ----------------------------------------------------------------------------
# Sign-off of the derivative
# ----------------------------------------------------------------------------
DUAL_SIGNOFF := $(SIGNOFF) run signoff/trf_dual.toml -D build=$(BUILD)

# Lock, design and bench in every landing's checks, and the flow through
# placement with the floorplan rules, the early sign-off and the proof of
# the placed netlist
dual-check: dual-copy
	$(DUAL_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-dual-check
	$(DUAL_MAKE) place check-floorplan check-floorplan-faults equiv-place early check-power-sources

dual-function: dual-copy
	$(DUAL_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-dual-function

dual-handoff: dual-copy
	$(DUAL_MAKE) handoff

dual-handoff-check: dual-copy
	$(DUAL_MAKE) handoff-check handoff-check-faults

dual-signoff: dual-copy
	$(DUAL_MAKE) final final-checks handoff handoff-check handoff-check-faults
	$(DUAL_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-dual 2>&1 | tee $(BUILD)/signoff-dual.log

clean::
	rm -rf $(DUAL)

# make handoff, handoff-check and signoff serve the derivative too, after
# the releases.
ifndef LAYOUT_FROZEN
handoff: dual-handoff
handoff-check: dual-handoff-check
signoff: dual-signoff
endif
