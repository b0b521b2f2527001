# ============================================================================
# one.mk                           One-lane block of release 2.4
# ============================================================================
# The one-lane block is release 1.1's function with the mends of slot
# decision and register port. Its sources are release 1.1's patched copy
# with the mends and the patches of one/ on top, and it is laid out anew in
# a folder of its own, with the settings of flow/settings_one.tcl.

ONE          := $(BUILD)/one
ONE_COPY     := $(ONE)/src
ONE_MENDS    := dual/reg_reset.patch dual/reg_reset_next.patch dual/slot_decided.patch
ONE_PATCHES   = $(ONE_MENDS) $(sort $(wildcard one/*.patch))
ONE_SETTINGS := flow/settings_one.tcl
ONE_RTL       = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ONE_COPY)/design.json)
ONE_MAKE      = $(MAKE) --no-print-directory BUILD=$(ONE) DERIVATIVE=one LANES= RTL_FILES="$(ONE_RTL)" \
                LAYOUT_SETTINGS=$(ONE_SETTINGS) SIGNOFF_CONFIG=signoff/trf_one.toml \
                LIMITS_FILE=signoff/trf.limits.toml POWER_SOURCES=signoff/trf.power.toml \
                SIGNOFF_DEFINES="-D build=$(BUILD)" HANDOFF_RELEASE=2.4 HANDOFF_LAYOUT=2.4 PLACEMENT_STAND_IN= \
                DATASHEET_TABLES=doc/tables/one DATASHEET_PICTURES=doc/pictures/one HANDOFF_FLAT_UPF=1

.PHONY: one-copy one-synth one-place one-early one-check one-function one-signoff one-handoff one-handoff-check

one-copy: $(ONE_COPY)/design.json

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(ONE_COPY)/inputs.sha256: FORCE
	$(call stamp,$(SPLIT_SOURCES) $(SPLIT_PATCHES) $(ONE_PATCHES) scripts/patched_design.py,patch -p1)

$(ONE_COPY)/design.json: $(ONE_COPY)/inputs.sha256
	rm -rf $(ONE_COPY)/rtl $(ONE_COPY)/tb $(ONE_COPY)/model $(ONE_COPY)/tests
	mkdir -p $(ONE_COPY)
	cp -r rtl tb model tests design.json $(ONE_COPY)/
	for patch in $(SPLIT_PATCHES) $(ONE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ONE_COPY) < $$patch; done
	python3 scripts/patched_design.py $(ONE_COPY)

# ----------------------------------------------------------------------------
# Stages of the one-lane block
# ----------------------------------------------------------------------------
one-synth: one-copy
	$(ONE_MAKE) synth

one-place: one-copy
	$(ONE_MAKE) place check-floorplan

one-early: one-copy
	$(ONE_MAKE) early

one-%: one-copy
	$(ONE_MAKE) $*

# ----------------------------------------------------------------------------
# Sign-off of the one-lane block
# ----------------------------------------------------------------------------
ONE_SIGNOFF := $(SIGNOFF) run signoff/trf_one.toml -D build=$(BUILD)

# Every landing's checks of the one-lane block: lock, design and bench, the
# mend cases and the placed design, which one-place-check makes in the
# block's own make, the only make of build/one in make check. Coverage and
# mutants run with the whole sign-off and in one-function.
one-check: one-copy one-mend-checks one-place-check
	$(ONE_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-one-check

one-function: one-copy
	$(ONE_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-one-function

one-handoff: one-copy
	$(ONE_MAKE) handoff

one-handoff-check: one-handoff
	$(ONE_MAKE) handoff-check handoff-check-faults

one-signoff: one-handoff-check
	$(ONE_MAKE) final final-checks handoff handoff-check handoff-check-faults
	$(SIGNOFF_WHOLE) $(ONE_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-one 2>&1 | tee $(BUILD)/signoff-one.log

clean::
	rm -rf $(ONE)

ifndef LAYOUT_FROZEN
handoff: one-handoff
handoff-check: one-handoff-check
signoff: one-signoff
endif
