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
                 SIGNOFF_DEFINES="-D build=$(BUILD)" HANDOFF_RELEASE=2.4 HANDOFF_LAYOUT=2.4 PLACEMENT_STAND_IN= \
                 DATASHEET_TABLES=doc/tables/dual DATASHEET_PICTURES=doc/pictures/dual HANDOFF_FLAT_UPF=1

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

# Every landing's checks of the derivative. Its placed design is made by
# dual-place-check in the derivative's own make, which must stay the only
# make of build/dual in make check, because two makes there collide on the
# stages' stamps.
dual-check: dual-function dual-place-check dual-decision-fault dual-cost-latency dual-cost-latency-faults \
            dual-power-window dual-power-window-faults dual-reuse-window dual-reuse-window-faults dual-mend-checks

dual-function: dual-copy
	$(DUAL_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(DUAL_FUNCTION_JOBS) --out $(BUILD)/signoff-dual-function

dual-handoff: dual-copy
	$(DUAL_MAKE) handoff

dual-handoff-check: dual-handoff
	$(DUAL_MAKE) handoff-check handoff-check-faults

dual-signoff: dual-handoff-check
	$(DUAL_MAKE) final final-checks handoff handoff-check handoff-check-faults
	$(SIGNOFF_WHOLE) $(DUAL_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-dual 2>&1 | tee $(BUILD)/signoff-dual.log

# Stuck-at patterns of the final netlist, every check of them, and the test
# views in the hand-off. They follow the derivative's sign-off, since its
# make alone may write build/dual.
.PHONY: dual-test
dual-test: dual-signoff
	$(DUAL_MAKE) test-patterns
	$(DUAL_MAKE) test-handoff

# ----------------------------------------------------------------------------
# Own checks of the derivative's bench
# ----------------------------------------------------------------------------
# The monitors bind into the bench and probe the design inside it, so they
# stay outside the bench that sign-off runs. Each runs the workload and ends
# on its own pass line.
.PHONY: dual-decision-fault dual-cost-latency dual-cost-latency-faults
.PHONY: dual-power-window dual-power-window-faults

DUAL_DEFINES = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); \
               print(" ".join("%s=%s" % item for item in {**d["defines"], **d["bench"]["defines"]}.items()))' \
               $(DUAL_COPY)/design.json)
DUAL_BENCH   = $(DUAL_COPY)/tb/trf_tb.sv
DUAL_PERIOD  := 1.111

# Bench run: FILE_LIST DEFINES PLUSARGS LOG
dual_bench_run = $(SIM_RUN) $(call SIM_ARGS,$(1),trf_tb) $(foreach define,$(2),$(call SIM_DEFINE,'$(define)')) \
                 $(SIM_GATES) $(SIM_TIMESCALE) $(3) +period_ns=$(DUAL_PERIOD) > $(4) 2>&1

# Decision latency on a one-lane build, which the bench must refuse
DECISION_FAULT := $(DUAL)/decision_fault

dual-decision-fault: $(DECISION_FAULT)/passed

$(DECISION_FAULT)/passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(DUAL_RTL) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) > $(@D)/files.f
	status=0; $(call dual_bench_run,$(@D)/files.f,$(filter-out TRF_LANES=%,$(DUAL_DEFINES)) TRF_LANES=1,+test=workload,$(@D)/run.log) \
	    || status=$$?; \
	grep -m 3 'BENCH FAIL.*first record 25724 cycles after its close.*expected 12925' $(@D)/run.log \
	    || { tail -5 $(@D)/run.log; echo "the one-lane build gave no decision latency failure"; exit 1; }; \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $(@D)/run.log; then echo "the one-lane build passed"; exit 1; fi
	touch $@

# Candidate-to-cost latency of both lanes
COST_LATENCY := $(DUAL)/cost_latency

dual-cost-latency: $(COST_LATENCY)/passed
dual-cost-latency-faults: $(COST_LATENCY)/late_lane1/passed $(COST_LATENCY)/lane1_add/passed \
                          $(COST_LATENCY)/both_sides/passed $(COST_LATENCY)/expected/passed \
                          $(COST_LATENCY)/unchecked/passed

# The bench holds lane 1's latency to the add at its ports, through the
# decision latency of each CTU evaluated alone, so the check runs wherever
# the bench runs, netlists included. The monitor probes the lane outputs
# and the accumulator, which sign-off does not let the bench reach, and is
# the only check of each lane's two-cycle hold on the domain boundary.
BENCH_LATENCY_FAIL := ^BENCH FAIL at .* first record [0-9]* cycles after its close.*lane 1's last cost added

$(COST_LATENCY)/passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS) tests/cost_latency_monitor.sv
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(DUAL_RTL) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) tests/cost_latency_monitor.sv > $(@D)/files.f
	$(call dual_bench_run,$(@D)/files.f,$(DUAL_DEFINES),+test=workload,$(@D)/run.log) || { tail -5 $(@D)/run.log; exit 1; }
	grep -E '^(LATENCY|COST LATENCY)' $(@D)/run.log
	grep -q '^BENCH PASS' $(@D)/run.log && grep -q '^COST LATENCY PASS' $(@D)/run.log
	touch $@

# Bench alone, then bench and monitor: FOLDER PLUSARGS. The bench must
# fail with its own latency line unless BENCH_BLIND is set.
define cost_latency_fault
	status=0; $(call dual_bench_run,$(1)/bench.f,$(DUAL_DEFINES),$(2),$(1)/bench.log) || status=$$?; \
	if [ -n "$(BENCH_BLIND)" ]; then \
	    grep '^BENCH' $(1)/bench.log | tail -1; \
	else \
	    grep -m 3 "$(BENCH_LATENCY_FAIL)" $(1)/bench.log \
	        || { tail -5 $(1)/bench.log; echo "the bench gave no latency failure line"; exit 1; }; \
	    grep '^BENCH FAIL [0-9]* errors' $(1)/bench.log \
	        && ! grep -q '^BENCH PASS' $(1)/bench.log && [ $$status -ne 0 ] \
	        || { echo "the bench passed a faulty latency"; exit 1; }; \
	fi
	status=0; $(call dual_bench_run,$(1)/files.f,$(DUAL_DEFINES),$(2),$(1)/run.log) || status=$$?; \
	grep -m 3 '^COST LATENCY FAIL' $(1)/run.log || { tail -5 $(1)/run.log; echo "the monitor gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the monitor passed a faulty latency"; exit 1; fi
endef

# Lane 1's cost a cycle late on the boundary, lane 1 a cycle late to its
# add, and both lanes with the tags a cycle late, in copies of the RTL made
# by tests/cases/lane_stage.py. A late boundary that stays inside lane 1's
# hold changes no port, so only the monitor fails on late_lane1.
$(COST_LATENCY)/late_lane1/passed: BENCH_BLIND := yes

$(COST_LATENCY)/%/passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS) tests/cost_latency_monitor.sv \
                          tests/cases/lane_stage.py
	rm -f $@
	mkdir -p $(@D)
	python3 tests/cases/lane_stage.py $* $(DUAL_COPY)/rtl $(@D)/rtl
	printf '%s\n' $(patsubst $(DUAL_COPY)/rtl/%,$(@D)/rtl/%,$(DUAL_RTL)) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) \
	    > $(@D)/bench.f
	{ cat $(@D)/bench.f; echo tests/cost_latency_monitor.sv; } > $(@D)/files.f
	$(call cost_latency_fault,$(@D),+test=workload)
	touch $@

# The design as it is, held to a lane 1 latency of 13
$(COST_LATENCY)/expected/passed: $(COST_LATENCY)/passed
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(DUAL_RTL) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) > $(@D)/bench.f
	cp $(<D)/files.f $(@D)/files.f
	$(call cost_latency_fault,$(@D),+test=workload +lane1_latency=13)
	touch $@

# The reuse case run as the workload, which evaluates no CTU alone, so the
# bench must fail for having checked no latency
$(COST_LATENCY)/unchecked/passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)/cases
	cp -r $(DUAL_COPY)/tests/cases/common $(@D)/cases/
	cp -r $(DUAL_COPY)/tests/cases/reuse $(@D)/cases/workload
	printf '%s\n' $(DUAL_RTL) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) > $(@D)/bench.f
	status=0; $(call dual_bench_run,$(@D)/bench.f,$(filter-out TRF_CASES=%,$(DUAL_DEFINES)) TRF_CASES="$(@D)/cases/",+test=workload,$(@D)/bench.log) \
	    || status=$$?; \
	grep '^BENCH FAIL no CTU of the workload was evaluated alone' $(@D)/bench.log \
	    || { tail -5 $(@D)/bench.log; echo "the bench gave no failure line for an unchecked latency"; exit 1; }; \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $(@D)/bench.log; then echo "the bench passed an unchecked latency"; exit 1; fi; \
	if grep -q '^BENCH FAIL at' $(@D)/bench.log; then echo "the reuse case failed on its own"; exit 1; fi
	touch $@

# The bench on the derivative's synthesized netlist, then on a synthesized
# copy of the lane1_add case, on which it must fail with its latency line
.PHONY: dual-cost-latency-netlist dual-cost-latency-netlist-fault

COST_LATENCY_NETLIST := $(COST_LATENCY)/netlist

dual-cost-latency-netlist: dual-synth
	mkdir -p $(COST_LATENCY_NETLIST)
	printf '%s\n' $(DUAL)/synth/trf.v $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) > $(COST_LATENCY_NETLIST)/bench.f
	$(call dual_bench_run,$(COST_LATENCY_NETLIST)/bench.f,$(DUAL_DEFINES),+test=workload,$(COST_LATENCY_NETLIST)/bench.log) \
	    || { tail -5 $(COST_LATENCY_NETLIST)/bench.log; exit 1; }
	grep -E '^(LATENCY|BENCH)' $(COST_LATENCY_NETLIST)/bench.log
	grep -q '^BENCH PASS' $(COST_LATENCY_NETLIST)/bench.log

dual-cost-latency-netlist-fault: $(COST_LATENCY)/lane1_add_netlist/passed

$(COST_LATENCY)/lane1_add_netlist/passed: $(COST_LATENCY)/lane1_add/passed tools/synth.tcl $(SDC_FILES)
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(patsubst $(DUAL_COPY)/rtl/%,$(<D)/rtl/%,$(DUAL_RTL)) > $(@D)/files.f
	$(SYNTH_RUN) files $(@D)/files.f sdc constraints/trf_refine.sdc out $(@D) lanes 2 threads $(THREADS) \
	    > $(@D)/synth.log 2>&1 || { tail -5 $(@D)/synth.log; exit 1; }
	printf '%s\n' $(@D)/trf.v $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) > $(@D)/bench.f
	status=0; $(call dual_bench_run,$(@D)/bench.f,$(DUAL_DEFINES),+test=workload,$(@D)/bench.log) || status=$$?; \
	grep -m 3 "$(BENCH_LATENCY_FAIL)" $(@D)/bench.log \
	    || { tail -5 $(@D)/bench.log; echo "the bench gave no latency failure line"; exit 1; }; \
	grep '^BENCH FAIL [0-9]* errors' $(@D)/bench.log && [ $$status -ne 0 ] \
	    || { echo "the bench passed a faulty netlist"; exit 1; }
	touch $@

# Both lanes evaluating and a fill beat taken in every cycle of the power
# window that the workload prints
POWER_WINDOW := $(DUAL)/power_window

dual-power-window: $(POWER_WINDOW)/passed
dual-power-window-faults: $(POWER_WINDOW)/shifted/passed $(POWER_WINDOW)/missing/passed

$(POWER_WINDOW)/passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS) tests/power_window_monitor.sv
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(DUAL_RTL) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) tests/power_window_monitor.sv > $(@D)/files.f
	$(call dual_bench_run,$(@D)/files.f,$(DUAL_DEFINES),+test=workload,$(@D)/run.log) || { tail -5 $(@D)/run.log; exit 1; }
	grep -E '^(FIGURE power|POWER WINDOW)' $(@D)/run.log
	from=$$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$$/\1/p' $(@D)/run.log); \
	to=$$(sed -n 's/^FIGURE power_to_ns \([0-9]*\)$$/\1/p' $(@D)/run.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "the workload printed no power window"; exit 1; }; \
	grep -q "^POWER WINDOW printed from $$from to $$to ns" $(@D)/run.log \
	    || { echo "the monitor checked another window than the printed one"; exit 1; }
	grep -q '^BENCH PASS' $(@D)/run.log && grep -q '^POWER WINDOW PASS' $(@D)/run.log
	touch $@

# The window moved by 14.3 us, into the next reference load after the
# evaluation has ended, and a run that prints no window
$(POWER_WINDOW)/shifted/passed: PLUSARGS := +test=workload +power_window_shift_ns=14300
$(POWER_WINDOW)/missing/passed: PLUSARGS := +test=range

$(POWER_WINDOW)/%/passed: $(POWER_WINDOW)/passed
	rm -f $@
	mkdir -p $(@D)
	status=0; $(call dual_bench_run,$(<D)/files.f,$(DUAL_DEFINES),$(PLUSARGS),$(@D)/run.log) || status=$$?; \
	grep -m 5 -E '^POWER WINDOW (FAIL|[0-9]+ cycles)' $(@D)/run.log \
	    || { tail -5 $(@D)/run.log; echo "the check gave no failure line"; exit 1; }; \
	grep -q '^POWER WINDOW FAIL' $(@D)/run.log || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a faulty window"; exit 1; fi
	touch $@

clean::
	rm -rf $(DUAL)

# make handoff, handoff-check and signoff serve the derivative too, after
# the releases.
ifndef LAYOUT_FROZEN
handoff: dual-handoff
handoff-check: dual-handoff-check
signoff: dual-signoff dual-test
endif
