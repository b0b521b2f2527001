# ============================================================================
# eco_split.mk                     Split-rate ECO of release 1.1
# ============================================================================
# The patches of eco/split_rate/ are applied to a copy of the released RTL,
# bench, model and cases in the build folder. The copy is synthesized for
# the equivalence reference, and the difference of the two netlists is
# patched into the released routed database by flow/eco_split.tcl. The
# views, own checks and hand-off of the ECO come from the same rules as the
# release's, made again with BUILD set to the ECO's folder.

SPLIT         := $(BUILD)/split_rate
SPLIT_COPY    := $(SPLIT)/src
SPLIT_SYNTH   := $(SPLIT)/synth
SPLIT_PATCH   := $(SPLIT)/patch
SPLIT_PATCHES := eco/split_rate/rtl.patch eco/split_rate/test.patch
SPLIT_SOURCES := $(RTL_FILES) $(RTL_MODELS) tb/trf_tb.sv model/trf_model.py tests/gen_cases.py design.json \
                 $(sort $(shell find tests/cases -path '*/cases/*/*' -type f))
SPLIT_MAKE     = $(MAKE) --no-print-directory BUILD=$(SPLIT) LAYOUT_FROZEN=1 HANDOFF_RELEASE=1.1

.PHONY: split-copy split-synth split-patch split-patch-faults split-eco split-final split-final-checks
.PHONY: split-equiv split-handoff split-handoff-check split-check split-function split-frozen check-split-frozen split-signoff

split-copy: $(SPLIT_COPY)/design.json
split-synth: $(SPLIT_SYNTH)/trf.v
split-patch: $(SPLIT_PATCH)/patch.tcl
split-eco: $(SPLIT)/final/trf.def

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
$(SPLIT_COPY)/inputs.sha256: FORCE
	$(call stamp,$(SPLIT_SOURCES) $(SPLIT_PATCHES) scripts/patched_design.py,patch -p1)

$(SPLIT_COPY)/design.json: $(SPLIT_COPY)/inputs.sha256
	rm -rf $(SPLIT_COPY)/rtl $(SPLIT_COPY)/tb $(SPLIT_COPY)/model $(SPLIT_COPY)/tests
	mkdir -p $(SPLIT_COPY)
	cp -r rtl tb model tests design.json $(SPLIT_COPY)/
	for patch in $(SPLIT_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(SPLIT_COPY) < $$patch; done
	python3 scripts/patched_design.py $(SPLIT_COPY)

# ----------------------------------------------------------------------------
# Release 1.0's bench on the patched RTL
# ----------------------------------------------------------------------------
# Release 1.0's bench and cases, unchanged, run on the patched RTL, where
# they leave split_bits at 0. Its context and reuse runs write ones into
# CONTEXT bits 9:8 and expect them to read back 0, as release 1.0 specifies,
# so the context run must fail here, on the first read-back of those bits.
RELEASE_RUNS  := workload backpressure clamp_eval clamp_record clamp_drain reset reg_reset range malformed \
                 backpressure/seed=2
RELEASE_BENCH := $(SPLIT)/release-bench

.PHONY: split-release-bench split-release-bench-faults
split-release-bench: $(RELEASE_BENCH)/passed
split-release-bench-faults: $(RELEASE_BENCH)/fault.passed

$(RELEASE_BENCH)/files.f: $(SPLIT_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS) tb/trf_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(SPLIT_RTL) $(RTL_MODELS) $(CELL_MODELS) tb/trf_tb.sv > $@

$(RELEASE_BENCH)/passed: $(RELEASE_BENCH)/files.f $(SPLIT_COPY)/design.json tests/cases/common/coef.hex
	rm -f $@
	for run in $(RELEASE_RUNS); do \
	    log=$(@D)/$$(echo $$run | tr / _).log; \
	    $(SIM_RUN) $(call SIM_ARGS,$<,trf_tb) $(SIM_GATES) $(SIM_TIMESCALE) +test=$$(echo $$run | sed 's|/| +|g') \
	        +period_ns=1.111 > $$log 2>&1 || { tail -5 $$log; echo "release 1.0's run $$run failed"; exit 1; }; \
	    grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || { tail -5 $$log; echo "release 1.0's run $$run gave no BENCH PASS"; exit 1; }; \
	    echo "pass release 1.0 run $$run"; \
	done
	touch $@

$(RELEASE_BENCH)/fault.passed: $(RELEASE_BENCH)/files.f $(SPLIT_COPY)/design.json
	rm -f $@
	status=0; $(SIM_RUN) $(call SIM_ARGS,$<,trf_tb) $(SIM_GATES) $(SIM_TIMESCALE) +test=context +period_ns=1.111 \
	    > $(@D)/context.log 2>&1 || status=$$?; \
	grep -m 1 'BENCH FAIL.*register 00000010' $(@D)/context.log || { echo "the context run gave no read-back failure"; exit 1; }; \
	if grep -q '^BENCH PASS' $(@D)/context.log; then echo "the context run passed"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Mutants of the split-rate logic
# ----------------------------------------------------------------------------
# Each mutant of tests/cases/split_mutants.py is the patched RTL with one
# edit, run through every run that sign-off's bench item gives release 1.1:
# the patched bench's own runs and release 1.0's runs of the extra bench. A
# mutant is caught when one of its runs fails. The count must not fall below
# the recorded one. A run keeps about one and a half cores busy even with
# one thread, so two copies run side by side unless MUTANT_JOBS says more.
SPLIT_MUTANTS        := $(SPLIT)/mutants
SPLIT_MUTANTS_CAUGHT := 19
MUTANT_SCRIPT        := tests/cases/split_mutants.py
MUTANT_JOBS          ?= 2
MUTANT_TIMEOUT       := 120
MUTANT_NAMES          = $(shell python3 $(MUTANT_SCRIPT) names)
MUTANT_FOLDERS        = $(addprefix $(SPLIT_MUTANTS)/,$(MUTANT_NAMES))

MUTANT_BENCH_RUNS = $(shell python3 -c 'import json,sys; \
                    print(" ".join(run.replace("+test=", "").replace(" +", "/") \
                    for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SPLIT_COPY)/design.json)
MUTANT_DEFINES    = $(shell python3 -c 'import json,sys; \
                    print(" ".join("%s=%s" % item for item in json.load(open(sys.argv[1]))["bench"]["defines"].items()))' \
                    $(SPLIT_COPY)/design.json)

# Bench run: FILE_LIST DEFINES RUN LOG, its exit code appended to runs.new
mutant_run = status=0; \
             timeout $(MUTANT_TIMEOUT) $(SIM_RUN) $(call SIM_ARGS,$(1),trf_tb) \
                 $(foreach define,$(2),$(call SIM_DEFINE,'$(define)')) $(SIM_GATES) $(SIM_TIMESCALE) \
                 $(call SIM_THREADS,1) +test=$$(echo $(3) | sed 's|/| +|g') +period_ns=1.111 > $(4) 2>&1 \
                 || status=$$?; \
             echo "$(4) $$status" >> $(@D)/runs.new

.PHONY: split-mutants split-mutants-faults

split-mutants: $(SPLIT_MUTANTS)/inputs.sha256
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(SPLIT_MUTANTS)/unmutated/runs.txt $(addsuffix /runs.txt,$(MUTANT_FOLDERS))
	python3 $(MUTANT_SCRIPT) count --reference $(SPLIT_MUTANTS)/unmutated --recorded $(SPLIT_MUTANTS_CAUGHT) \
	    $(MUTANT_FOLDERS) | tee $(SPLIT_MUTANTS)/count.txt

$(SPLIT_MUTANTS)/inputs.sha256: $(SPLIT_COPY)/design.json FORCE
	$(call stamp,$(SPLIT_COPY)/inputs.sha256 $(MUTANT_SCRIPT) $(RTL_MODELS),$(SIM_RUN) $(MUTANT_TIMEOUT))

# Mutant copy and its runs
$(SPLIT_MUTANTS)/%/runs.txt: $(SPLIT_MUTANTS)/inputs.sha256 $(CELL_MODELS)
	rm -rf $(@D)
	python3 $(MUTANT_SCRIPT) make $* $(SPLIT_COPY)/rtl $(@D)/rtl
	printf '%s\n' $(patsubst $(SPLIT_COPY)/rtl/%,$(@D)/rtl/%,$(SPLIT_RTL)) $(RTL_MODELS) $(CELL_MODELS) \
	    $(SPLIT_COPY)/tb/trf_tb.sv > $(@D)/bench.f
	printf '%s\n' $(patsubst $(SPLIT_COPY)/rtl/%,$(@D)/rtl/%,$(SPLIT_RTL)) $(RTL_MODELS) $(CELL_MODELS) \
	    tb/trf_tb.sv > $(@D)/release.f
	for run in $(MUTANT_BENCH_RUNS); do \
	    $(call mutant_run,$(@D)/bench.f,$(MUTANT_DEFINES),$$run,$(@D)/$$(echo $$run | tr / _).log); \
	done
	for run in $(RELEASE_RUNS); do \
	    $(call mutant_run,$(@D)/release.f,,$$run,$(@D)/release_$$(echo $$run | tr / _).log); \
	done
	mv $(@D)/runs.new $@

# Faults of the counter: the twenty held to one more than recorded, a null
# mutant recorded as caught, a copy that fails taken as the unmutated one, a
# mutant that does not build, and edits that match no text or four times.
# Each comes after the twenty, whose unmutated copy the makes of the faults
# would otherwise build side by side under make -j.
MUTANT_FAULTS := $(addprefix $(SPLIT_MUTANTS)/faults/,raised null reference broken absent twice)

split-mutants-faults: $(addsuffix .passed,$(MUTANT_FAULTS))

$(SPLIT_MUTANTS)/faults/raised.passed: split-mutants
	@mkdir -p $(@D)
	rm -f $@
	status=0; python3 $(MUTANT_SCRIPT) count --reference $(SPLIT_MUTANTS)/unmutated \
	    --recorded $$(( $(SPLIT_MUTANTS_CAUGHT) + 1 )) $(MUTANT_FOLDERS) > $(basename $@).log || status=$$?; \
	grep -m 3 '^SPLIT MUTANTS FAIL .* below the recorded' $(basename $@).log \
	    || { tail -3 $(basename $@).log; echo "the counter gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the counter passed a raised count"; exit 1; fi
	touch $@

$(SPLIT_MUTANTS)/faults/null.passed: $(SPLIT_MUTANTS)/inputs.sha256 | split-mutants
	@mkdir -p $(@D)
	rm -f $@
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(SPLIT_MUTANTS)/unmutated/runs.txt $(SPLIT_MUTANTS)/null/runs.txt
	status=0; python3 $(MUTANT_SCRIPT) count --reference $(SPLIT_MUTANTS)/unmutated --recorded 1 \
	    $(SPLIT_MUTANTS)/null > $(basename $@).log || status=$$?; \
	grep '^survived  null ' $(basename $@).log || { echo "the null mutant was not run as a survivor"; exit 1; }; \
	grep -m 3 '^SPLIT MUTANTS FAIL .* below the recorded 1' $(basename $@).log \
	    || { tail -3 $(basename $@).log; echo "the counter gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the counter took the null mutant as caught"; exit 1; fi
	touch $@

# A mutant that does not build is an error of the count and never a catch.
$(SPLIT_MUTANTS)/faults/broken.passed: $(SPLIT_MUTANTS)/inputs.sha256 | split-mutants
	@mkdir -p $(@D)
	rm -f $@
	$(MAKE) --no-print-directory -j $(MUTANT_JOBS) $(SPLIT_MUTANTS)/unmutated/runs.txt $(SPLIT_MUTANTS)/broken/runs.txt
	status=0; python3 $(MUTANT_SCRIPT) count --reference $(SPLIT_MUTANTS)/unmutated --recorded 0 \
	    $(SPLIT_MUTANTS)/broken > $(basename $@).log || status=$$?; \
	grep -m 3 '^SPLIT MUTANTS FAIL mutant broken, .* the bench did not start' $(basename $@).log \
	    || { tail -3 $(basename $@).log; echo "the counter gave no failure line"; exit 1; }; \
	if grep -q '^caught    broken ' $(basename $@).log; then echo "the counter took a broken build as caught"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "the counter passed a mutant that does not build"; exit 1; fi
	touch $@

$(SPLIT_MUTANTS)/faults/reference.passed: split-mutants
	@mkdir -p $(@D)
	rm -f $@
	status=0; python3 $(MUTANT_SCRIPT) count --reference $(SPLIT_MUTANTS)/readback_missing \
	    --recorded $(SPLIT_MUTANTS_CAUGHT) $(MUTANT_FOLDERS) > $(basename $@).log || status=$$?; \
	grep -m 3 '^SPLIT MUTANTS FAIL the unmutated copy fails' $(basename $@).log \
	    || { tail -3 $(basename $@).log; echo "the counter gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the counter passed a failing unmutated copy"; exit 1; fi
	touch $@

$(SPLIT_MUTANTS)/faults/absent.passed $(SPLIT_MUTANTS)/faults/twice.passed: $(SPLIT_MUTANTS)/inputs.sha256 | split-mutants
	@mkdir -p $(@D)
	rm -f $@
	status=0; $(MAKE) --no-print-directory $(SPLIT_MUTANTS)/$(notdir $(basename $@))/runs.txt \
	    > $(basename $@).log 2>&1 || status=$$?; \
	grep -m 3 '^mutant .* matches [0-9]* times' $(basename $@).log \
	    || { tail -3 $(basename $@).log; echo "the edit gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "an edit that does not match once was applied"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the copy
# ----------------------------------------------------------------------------
SPLIT_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SPLIT_COPY)/design.json)

$(SPLIT_SYNTH)/inputs.sha256: $(SPLIT_COPY)/design.json FORCE
	$(call stamp,$(SPLIT_RTL) $(SDC_FILES) tools/synth.tcl,$(SYNTH_RUN))

$(SPLIT_SYNTH)/trf.v: $(SPLIT_SYNTH)/inputs.sha256
	printf '%s\n' $(SPLIT_RTL) > $(SPLIT_SYNTH)/files.f
	$(SYNTH_RUN) files $(SPLIT_SYNTH)/files.f sdc constraints/trf_refine.sdc out $(SPLIT_SYNTH) \
	    threads $(THREADS) 2>&1 | tee $(SPLIT_SYNTH)/synth.log

# ----------------------------------------------------------------------------
# Patch of the netlist, proved on the released synthesis
# ----------------------------------------------------------------------------
$(SPLIT_PATCH)/inputs.sha256: $(SPLIT_SYNTH)/trf.v $(SYNTH)/trf.v FORCE
	$(call stamp,$(SYNTH)/trf.v $(SPLIT_SYNTH)/trf.v scripts/eco_patch.py $(ECO_PROOF_INPUTS),$(ECO_PROOF_RUN))

$(SPLIT_PATCH)/patch.tcl: $(SPLIT_PATCH)/inputs.sha256
	$(ECO_PROOF_RUN) $(SPLIT_PATCH) $(SYNTH)/trf.v $(SPLIT_SYNTH)/trf.v $(SYNTH)/libraries.txt 2>&1 | tee $(SPLIT_PATCH)/proof.log
	test -s $@

# A patched netlist with one copied inverter made a buffer must fail the
# proof.
split-patch-faults: $(SPLIT_PATCH)/fault.passed

$(SPLIT_PATCH)/fault.passed: $(SPLIT_PATCH)/patch.tcl tests/cases/eco_patch_fault.py tools/eco_proof_fault.sh
	rm -f $@
	python3 tests/cases/eco_patch_fault.py $(SPLIT_PATCH)/in/patched.v $(SPLIT_PATCH)/faulty.v
	$(ECO_FAULT_RUN) $(SPLIT_PATCH) $(SPLIT_PATCH)/faulty.v $(SYNTH)/libraries.txt 2>&1 | tee $(SPLIT_PATCH)/fault.log
	grep -q '^pass ECO patch fault' $(SPLIT_PATCH)/fault.log
	touch $@

# ----------------------------------------------------------------------------
# ECO on the released routed database
# ----------------------------------------------------------------------------
SPLIT_ENV := $(LAYOUT_ENV) ECO_PATCH=$(SPLIT_PATCH)/patch.tcl ECO_BUILD=$(SPLIT)

$(SPLIT)/layout/eco.sha256: $(LAYOUT)/eco.odb $(SPEF_FILES) $(SPLIT_PATCH)/patch.tcl FORCE
	$(call stamp,$(LATE_TCL) $(EXTRACT_TCL) flow/eco_split.tcl $(CONSTRAINTS) $(LAYOUT)/eco.odb $(SPEF_FILES) \
	    $(SPLIT_PATCH)/patch.tcl $(LAYOUT)/reports/scan_chains.txt,$(PNR_RUN))

$(SPLIT)/layout/eco.odb: $(SPLIT)/layout/eco.sha256
	$(SPLIT_ENV) $(PNR_RUN) flow/eco_split.tcl 2>&1 | tee $(SPLIT)/layout/eco.log

$(SPLIT)/final/trf.def: $(SPLIT)/layout/eco.odb
	test -s $@

# ----------------------------------------------------------------------------
# Views, own checks and hand-off of the ECO
# ----------------------------------------------------------------------------
split-final: $(SPLIT)/final/trf.def
	$(SPLIT_MAKE) final

split-final-checks: split-final
	$(SPLIT_MAKE) final-checks

split-handoff: split-final
	$(SPLIT_MAKE) handoff

split-handoff-check: split-handoff
	$(SPLIT_MAKE) handoff-check handoff-check-faults

# The ECO's final netlist proved equal to the patched RTL, with scan held
# off, ahead of the sign-off's own proofs.
split-equiv: $(SPLIT)/equiv/passed

$(SPLIT)/equiv/passed: $(SPLIT)/final/trf.def | split-final
	$(SPLIT_MAKE) netlist
	@mkdir -p $(@D)
	rm -f $@
	$(EQ_RUN) $(SPLIT)/equiv $(SPLIT_SYNTH)/files.f $(SPLIT_SYNTH) "" $(SPLIT)/final/trf.v 2>&1 | tee $(SPLIT)/equiv/run.log
	touch $@

# The removed cells are the only exceptions of the frozen placement. Their
# list is generated by the ECO and committed, and must equal the built one.
SPLIT_FROZEN := signoff/trf_split.frozen.toml

split-frozen: $(SPLIT)/final/trf.def scripts/frozen_except.py
	python3 scripts/frozen_except.py $(SPLIT)/layout/reports/eco_removed.txt $(SPLIT_FROZEN)

check-split-frozen: $(SPLIT)/final/trf.def scripts/frozen_except.py
	python3 scripts/frozen_except.py $(SPLIT)/layout/reports/eco_removed.txt $(SPLIT)/trf_split.frozen.toml
	diff -u $(SPLIT_FROZEN) $(SPLIT)/trf_split.frozen.toml || \
	    { echo "$(SPLIT_FROZEN) differs from the cells that the ECO removed: run make split-frozen"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
SPLIT_SIGNOFF := $(SIGNOFF) run signoff/trf_split.toml -D build=$(BUILD)

# The ECO's lock, design and bench run in every landing's checks, its
# coverage and mutants with the whole sign-off.
split-check: split-copy split-release-bench split-release-bench-faults
	$(SPLIT_SIGNOFF) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-split-check

split-function: split-copy
	$(SPLIT_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff-split-function

split-signoff: split-equiv split-final-checks split-handoff-check check-split-frozen split-mutants split-mutants-faults
	$(SIGNOFF_WHOLE) $(SPLIT_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-split 2>&1 | tee $(BUILD)/signoff-split.log

clean::
	rm -rf $(SPLIT)

# Release 2.4's one-lane block is laid out anew, so the ECO is left out of
# make handoff, handoff-check and signoff. Its targets stay, and its copy is
# the one-lane block's and the derivative's source. Under make -j
# split-signoff the ECO's makes, which share its folder, run one after
# another.
ifneq ($(filter split-signoff,$(MAKECMDGOALS)),)
split-final-checks: | split-equiv
split-handoff: | split-final-checks
endif
