# ============================================================================
# atpg.mk                          Stuck-at test generation and its checks
# ============================================================================

ATPG          := $(BUILD)/atpg
ATPG_NETLIST  ?= $(BUILD)/final/trf.v
ATPG_REPORT   ?= $(BUILD)/layout/reports/scan_chains.txt
ATPG_SEED     ?= 1
ATPG_THREADS  ?= 4
ATPG_BUDGET   ?= 10000
# Every so many patterns, and this many detected faults, are worked out
# again from the cell models
ATPG_CROSSCHECK_STEP   ?= 32
ATPG_CROSSCHECK_FAULTS ?= 200
ATPG_ENGINE   := $(ATPG)/bin/libfaultsim.so
ATPG_SOURCES  := $(sort $(wildcard dft/*.py))
ATPG_CASES    := $(sort $(wildcard tests/cases/atpg/*/*))
ATPG_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -shared -fPIC -pthread
ATPG_OPTIONS   = --seed $(ATPG_SEED) --threads $(ATPG_THREADS) --conflicts $(ATPG_BUDGET)

.PHONY: atpg atpg-engine atpg-known atpg-known-faults

atpg: $(ATPG)/report.txt
atpg-engine: $(ATPG_ENGINE)
atpg-known: $(ATPG)/known/passed
atpg-known-faults: $(ATPG)/known-faults/expect/passed $(ATPG)/known-faults/engine/passed

# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

$(ATPG_ENGINE): dft/faultsim.cpp
	@mkdir -p $(@D)
	g++ $(ATPG_CXXFLAGS) -o $@.new $< && mv $@.new $@

# ----------------------------------------------------------------------------
# Patterns of the netlist
# ----------------------------------------------------------------------------

$(ATPG)/inputs.sha256: $(ATPG_NETLIST) FORCE
	$(call stamp,$(ATPG_NETLIST) $(ATPG_REPORT) dft/faultsim.cpp $(ATPG_SOURCES) $(RTL_MODELS),$(ATPG_OPTIONS))

# The outputs are written beside and moved in once the cell models agree.
$(ATPG)/report.txt: $(ATPG)/inputs.sha256 $(ATPG_ENGINE)
	rm -rf $@ $(ATPG).new
	python3 dft/atpg.py --netlist $(ATPG_NETLIST) --report $(ATPG_REPORT) --out $(ATPG).new \
	    --library $(ATPG_ENGINE) $(ATPG_OPTIONS) 2>&1 | tee $(ATPG)/run.log
	python3 dft/crosscheck.py --netlist $(ATPG_NETLIST) --out $(ATPG).new --patterns 0:1000000:$(ATPG_CROSSCHECK_STEP) \
	    --faults $(ATPG_CROSSCHECK_FAULTS) \
	    2>&1 | tee $(ATPG)/crosscheck.log
	grep -q '^CROSSCHECK PASS' $(ATPG)/crosscheck.log
	for file in chains patterns faults summary model; do mv $(ATPG).new/$$file.txt $(ATPG)/; done
	mv $(ATPG).new/report.txt $@
	rmdir $(ATPG).new

# ----------------------------------------------------------------------------
# Known answers
# ----------------------------------------------------------------------------

$(ATPG)/known/passed: $(ATPG_ENGINE) $(ATPG_SOURCES) tests/atpg_known.py $(ATPG_CASES)
	rm -f $@
	@mkdir -p $(@D)
	python3 tests/atpg_known.py --library $(ATPG_ENGINE) --work $(@D) 2>&1 | tee $(@D)/run.log
	grep -q '^ATPG KNOWN PASS' $(@D)/run.log
	touch $@

# A known-answer run must fail with a failure line of every case.
define atpg_fault_run
	rm -f $@
	@mkdir -p $(@D)
	status=0; python3 tests/atpg_known.py --library $(ATPG_ENGINE) --work $(@D) $(1) > $(@D)/run.log 2>&1 || status=$$?; \
	cat $(@D)/run.log; \
	for case in logic faultsim; do \
	    grep -q "^ATPG KNOWN FAIL $$case: .*expected" $(@D)/run.log || { echo "no failure line of case $$case"; exit 1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "the check passed a wrong answer"; exit 1; fi
	touch $@
endef

# Expected files with one fault claimed detected that cannot be
$(ATPG)/known-faults/expect/passed: $(ATPG_ENGINE) $(ATPG_SOURCES) tests/atpg_known.py $(ATPG_CASES)
	$(call atpg_fault_run,--expect expect.wrong)

# The engine reads memory outputs as 0 instead of unknown
$(ATPG)/known-faults/engine/passed: $(ATPG_ENGINE) $(ATPG_SOURCES) tests/atpg_known.py $(ATPG_CASES)
	$(call atpg_fault_run,--fault-injection memory-known)

clean::
	rm -rf $(ATPG)

# ----------------------------------------------------------------------------
# Patterns of the level and every check of them
# ----------------------------------------------------------------------------
.PHONY: test-patterns

ifeq ($(ATPG_OUT),$(ATPG))
$(PATTERNS)/inputs.sha256: $(ATPG)/report.txt
endif

test-patterns: atpg patterns-stil patterns-sim patterns-serial patterns-inject patterns-faults \
               patterns-random patterns-random-faults test-tables-fault

# Tables of the test report for the documents, and a report without its
# summary, which must stop the table writer
.PHONY: test-tables test-tables-fault

test-tables: $(ATPG)/report.txt scripts/test_tables.py
	python3 scripts/test_tables.py --report $< --output $(DATASHEET_TABLES) --label "$(RUN_LABEL)"

test-tables-fault: $(ATPG)/tables-fault/passed

$(ATPG)/tables-fault/passed: $(ATPG)/report.txt scripts/test_tables.py
	rm -f $@
	@mkdir -p $(@D)
	sed '/^5\. Summary/,$$d' $< > $(@D)/report.txt
	$(call script_fault_run,python3 scripts/test_tables.py --report $(@D)/report.txt --output $(@D) --label fault,^TABLES FAIL)
	touch $@

# ----------------------------------------------------------------------------
# Test views
# ----------------------------------------------------------------------------
# A level with patterns hands them off with their report and a bench for
# the netlist, and its manifest is written again to list them.
TEST_HANDOFF   := $(HANDOFF)/test
HANDOFF_LAYOUT ?= $(HANDOFF_RELEASE)
TEST_VIEWS     := test/trf.stil test/test_report.txt test/bench/pattern_tb.sv test/bench/patterns.dat \
                  test/bench/flops.txt test/bench/outputs.txt

.PHONY: test-handoff

$(TEST_HANDOFF)/trf.stil: patterns-stil
	@mkdir -p $(@D)
	cp $(PATTERNS)/stil/trf.stil $@

$(TEST_HANDOFF)/test_report.txt: $(ATPG)/report.txt
	@mkdir -p $(@D)
	cp $< $@

$(TEST_HANDOFF)/bench/pattern_tb.sv: patterns-sim
	rm -rf $(@D)
	python3 dft/pattern_bench.py --chains $(ATPG_OUT)/chains.txt --patterns $(ATPG_OUT)/patterns.txt \
	    --netlist $(PATTERN_NETLIST) --cells $(CELL_MODELS) --output $(@D) --shards 1

$(addprefix $(TEST_HANDOFF)/bench/,patterns.dat flops.txt outputs.txt): $(TEST_HANDOFF)/bench/pattern_tb.sv
	test -s $@

test-handoff: $(addprefix $(HANDOFF)/,$(TEST_VIEWS)) $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(LAYOUT)/eco.odb "$(HANDOFF_COMMIT)" "$(MODES)" \
	    "$(HANDOFF_CORNERS)" "$(HANDOFF_RELEASE)" "$(HANDOFF_LAYOUT)" \
	    "test/trf.stil=stuck-at patterns, STIL" "test/test_report.txt=test report" \
	    "test/bench/pattern_tb.sv=pattern bench, parallel load" "test/bench/patterns.dat=pattern bench data" \
	    "test/bench/flops.txt=pattern bench flop names" "test/bench/outputs.txt=pattern bench output names"
