# ============================================================================
# mode_power.mk                    Derivative's power and IR drop by mode
# ============================================================================

MODE_POWER        := $(DUAL)/power_modes
MODE_POWER_JOBS   ?= 4
# Build folder whose final layout is judged, and the make that writes it
MODE_POWER_LAYOUT ?= $(BUILD)
MODE_POWER_AFTER  ?= dual-signoff

.PHONY: dual-power-modes dual-power-designs dual-power-reuse dual-power-shift dual-power-shift-own
.PHONY: dual-reuse-window dual-reuse-window-faults dual-shift-toggle-fault dual-power-shift-own-faults

dual-power-modes: dual-power-reuse dual-power-shift dual-power-shift-own

# ----------------------------------------------------------------------------
# Design files of the mode benches
# ----------------------------------------------------------------------------
REUSE_DESIGN := $(MODE_POWER)/reuse/design.json
SHIFT_DESIGN := $(MODE_POWER)/shift/design.json

dual-power-designs: $(REUSE_DESIGN) $(SHIFT_DESIGN)

$(REUSE_DESIGN): $(DUAL_COPY)/design.json tests/reuse_window_monitor.sv scripts/mode_design.py
	python3 scripts/mode_design.py --design $< --output $@ --add tests/reuse_window_monitor.sv --plusargs +test=reuse

$(SHIFT_DESIGN): $(DUAL_COPY)/design.json tests/shift_power_tb.sv scripts/mode_design.py
	python3 scripts/mode_design.py --design $< --output $@ --top trf_shift_tb --files tests/shift_power_tb.sv \
	    --plusargs +test=flush +test=random

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# Power and ir of one configuration: CONFIG FOLDER. The log must show both
# checks passed. These runs take about 4 GB and a quarter of an hour each,
# so they do not take the lock of the whole sign-off runs and go beside the
# other levels' runs.
define mode_signoff
	$(SIGNOFF) run $(1) -D build=$(MODE_POWER_LAYOUT) -D generated=$(BUILD) \
	    --only power,ir -j $(MODE_POWER_JOBS) --out $(2) 2>&1 | tee $(2).log
	grep -q '^PASS  power' $(2).log && grep -q '^PASS  ir' $(2).log \
	    || { echo "$(1): power or ir did not pass"; exit 1; }
endef

# The reuse window is checked again inside sign-off's own netlist run, and
# the window that sign-off counted must be the one the monitor passed.
dual-power-reuse: $(MODE_POWER_AFTER) dual-reuse-window dual-reuse-window-faults $(REUSE_DESIGN)
	$(call mode_signoff,signoff/trf_dual_reuse.toml,$(BUILD)/signoff-dual-reuse)
	grep -E '^(REUSE WINDOW|FIGURE reuse)' $(BUILD)/signoff-dual-reuse/activity/run.log
	grep -q '^REUSE WINDOW PASS' $(BUILD)/signoff-dual-reuse/activity/run.log
	from=$$(sed -n 's/^FIGURE reuse_from_ns \([0-9]*\)$$/\1/p' $(BUILD)/signoff-dual-reuse/activity/run.log); \
	to=$$(sed -n 's/^FIGURE reuse_to_ns \([0-9]*\)$$/\1/p' $(BUILD)/signoff-dual-reuse/activity/run.log); \
	grep -q "activity is counted from $$from to $$to ns" $(BUILD)/signoff-dual-reuse.log \
	    || { echo "sign-off counted another window than the monitor's $$from to $$to ns"; exit 1; }

# Flush and random fill. Every scan output must toggle at every sample of
# the flush in sign-off's own netlist run, and at about half of them with
# random fill, or the flops did not shift.
dual-power-shift: $(MODE_POWER_AFTER) dual-shift-toggle-fault $(SHIFT_DESIGN)
	$(call mode_signoff,signoff/trf_dual_shift.toml,$(BUILD)/signoff-dual-shift)
	$(call shift_toggles,$(BUILD)/signoff-dual-shift/activity/run.log,100,100)
	$(call mode_signoff,signoff/trf_dual_shift_random.toml,$(BUILD)/signoff-dual-shift-random)
	$(call shift_toggles,$(BUILD)/signoff-dual-shift-random/activity/run.log,40,60)

# Fewest toggles of a scan output as a share of the window's samples: LOG
# LEAST MOST
define shift_toggles
	grep -E '^(SHIFT|FIGURE shift)' $(1); \
	share=$$(sed -n 's/^FIGURE shift_toggle_pct \([0-9]*\)$$/\1/p' $(1)); \
	[ -n "$$share" ] || { echo "$(1) gives no toggle share"; exit 1; }; \
	[ $$share -ge $(2) ] && [ $$share -le $(3) ] \
	    || { echo "scan outputs toggled at $$share% of the samples, outside $(2) to $(3)%"; exit 1; }
endef

# ----------------------------------------------------------------------------
# Reuse window in the simulator
# ----------------------------------------------------------------------------
REUSE_WINDOW := $(MODE_POWER)/reuse_window

dual-reuse-window: $(REUSE_WINDOW)/passed
dual-reuse-window-faults: $(REUSE_WINDOW)/early/passed $(REUSE_WINDOW)/workload/passed

$(REUSE_WINDOW)/passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS) tests/reuse_window_monitor.sv
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(DUAL_RTL) $(RTL_MODELS) $(CELL_MODELS) $(DUAL_BENCH) tests/reuse_window_monitor.sv > $(@D)/files.f
	$(call dual_bench_run,$(@D)/files.f,$(DUAL_DEFINES),+test=reuse,$(@D)/run.log) || { tail -5 $(@D)/run.log; exit 1; }
	grep -E '^(REUSE WINDOW|FIGURE reuse)' $(@D)/run.log
	grep -q '^BENCH PASS' $(@D)/run.log && grep -q '^REUSE WINDOW PASS' $(@D)/run.log
	touch $@

# The window started 48 records early, in the CTUs filled at 70%, and the
# workload judged as if it were the reuse run
$(REUSE_WINDOW)/early/passed: PLUSARGS := +test=reuse +reuse_window_shift=-48
$(REUSE_WINDOW)/workload/passed: PLUSARGS := +test=workload +reuse_window_test=workload

$(REUSE_WINDOW)/%/passed: $(REUSE_WINDOW)/passed
	rm -f $@
	mkdir -p $(@D)
	status=0; $(call dual_bench_run,$(<D)/files.f,$(DUAL_DEFINES),$(PLUSARGS),$(@D)/run.log) || status=$$?; \
	grep -m 5 -E '^REUSE WINDOW' $(@D)/run.log || { tail -5 $(@D)/run.log; echo "the check printed nothing"; exit 1; }; \
	grep -q '^REUSE WINDOW FAIL' $(@D)/run.log || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a faulty window"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Shift bench in the simulator
# ----------------------------------------------------------------------------
SHIFT_OWN     := $(MODE_POWER)/shift_own
SHIFT_NETLIST  = $(MODE_POWER_LAYOUT)/dual/final/trf.v

# Shift bench run on the final netlist: FOLDER PLUSARGS
define shift_run
	test -s $(SHIFT_NETLIST) || { echo "no final netlist $(SHIFT_NETLIST)"; exit 1; }
	printf '%s\n' $(SHIFT_NETLIST) $(RTL_MODELS) $(CELL_MODELS) tests/shift_power_tb.sv tests/shift_activity_dump.sv \
	    > $(1)/files.f
	$(SIM_RUN) $(call SIM_ARGS,$(1)/files.f,trf_shift_tb) $(SIM_GATES) $(SIM_TIMESCALE) $(call SIM_THREADS,1) $(2) \
	    > $(1)/run.log 2>&1 || { tail -5 $(1)/run.log; exit 1; }
	grep -q '^BENCH PASS' $(1)/run.log
endef

# scan_en held at 0, as a netlist run that holds the inserted ports would
# give it, so the toggle check must fail
dual-shift-toggle-fault: $(SHIFT_OWN)/held/passed

$(SHIFT_OWN)/held/passed: $(MODE_POWER_AFTER) $(CELL_MODELS) tests/shift_power_tb.sv tests/shift_activity_dump.sv
	rm -f $@
	mkdir -p $(@D)
	$(call shift_run,$(@D),+test=flush +scan_en_held +activity_vcd=$(@D)/activity.vcd)
	rm -f $(@D)/activity.vcd
	if ( $(call shift_toggles,$(@D)/run.log,100,100) ); then echo "the toggle check passed flops that did not shift"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Own power and static IR of the shift runs
# ----------------------------------------------------------------------------
# A cross-check of sign-off's shift figures with the router's power and grid
# analysis, and the figures of each rail: the final netlist simulated with
# the kit's cell models, its window dumped, and the dump read with the final
# DEF and parasitics at sign-off's feed points.
SHIFT_OWN_INPUTS = constraints/trf_shift.sdc signoff/trf_dual.power.toml signoff/trf_dual.limits.toml \
                   scripts/mode_power.tcl $(LAYOUT_TCL)

dual-power-shift-own: $(SHIFT_OWN)/flush/passed $(SHIFT_OWN)/random/passed dual-power-shift-own-faults
dual-power-shift-own-faults: $(SHIFT_OWN)/low_limit/passed $(SHIFT_OWN)/no_activity/passed

# Power and drop of a dump: FOLDER VCD LIMITS
define mode_power_run
	from=$$(sed -n 's/^FIGURE shift_from_ns \([0-9]*\)$$/\1/p' $(1)/run.log); \
	to=$$(sed -n 's/^FIGURE shift_to_ns \([0-9]*\)$$/\1/p' $(1)/run.log); \
	[ -n "$$from" ] && [ -n "$$to" ] || { echo "the bench printed no window"; exit 1; }; \
	$(LAYOUT_ENV) DEF=$(MODE_POWER_LAYOUT)/dual/final/trf.def SPEF=$(MODE_POWER_LAYOUT)/dual/final/trf_ss.spef \
	    SDC=constraints/trf_shift.sdc VCD=$(2) VCD_SCOPE=trf_shift_tb/dut FROM_NS=$$from TO_NS=$$to \
	    POWER_SOURCES=signoff/trf_dual.power.toml LIMITS_FILE=$(3) OUTPUT=$(1)/power RUN_NAME=$(notdir $(1)) \
	    $(PNR_RUN) scripts/mode_power.tcl > $(1)/power.log 2>&1
endef

$(SHIFT_OWN)/flush/passed $(SHIFT_OWN)/random/passed: $(SHIFT_OWN)/%/passed: $(MODE_POWER_AFTER) $(CELL_MODELS) \
                                                      $(SHIFT_OWN_INPUTS) tests/shift_power_tb.sv tests/shift_activity_dump.sv
	rm -f $@
	mkdir -p $(@D)
	$(call shift_run,$(@D),+test=$* +activity_vcd=$(@D)/activity.vcd)
	$(call mode_power_run,$(@D),$(@D)/activity.vcd,signoff/trf_dual.limits.toml) \
	    || { tail -20 $(@D)/power.log; exit 1; }
	rm -f $(@D)/activity.vcd
	cat $(@D)/power/report.txt
	grep -q '^MODE POWER PASS' $(@D)/power/report.txt
	touch $@

# The flush's dump against a drop limit of 0.3%, and a dump that was never
# written. Each run must stop on its own failure line.
$(SHIFT_OWN)/low_limit/passed: $(SHIFT_OWN)/flush/passed
	rm -f $@
	mkdir -p $(@D)
	cp $(<D)/run.log $(@D)/run.log
	sed 's/^ir_drop_pct = .*/ir_drop_pct = 0.3/' signoff/trf_dual.limits.toml > $(@D)/limits.toml
	$(call shift_run,$(@D),+test=flush +activity_vcd=$(@D)/activity.vcd)
	status=0; $(call mode_power_run,$(@D),$(@D)/activity.vcd,$(@D)/limits.toml) || status=$$?; \
	rm -f $(@D)/activity.vcd; \
	grep -m 3 '^MODE POWER FAIL.*above 0.30 %' $(@D)/power.log || { tail -5 $(@D)/power.log; echo "no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a drop above its limit"; exit 1; fi
	touch $@

$(SHIFT_OWN)/no_activity/passed: $(SHIFT_OWN)/flush/passed
	rm -f $@
	mkdir -p $(@D)
	cp $(<D)/run.log $(@D)/run.log
	rm -f $(@D)/missing.vcd
	status=0; $(call mode_power_run,$(@D),$(@D)/missing.vcd,signoff/trf_dual.limits.toml) || status=$$?; \
	grep -m 3 'cannot read the activity file' $(@D)/power.log || { tail -5 $(@D)/power.log; echo "no failure line"; exit 1; }; \
	if [ $$status -eq 0 ] || grep -q '^MODE POWER PASS' $(@D)/power.log; then echo "the check passed without activity"; exit 1; fi
	touch $@

clean::
	rm -rf $(MODE_POWER)

ifndef LAYOUT_FROZEN
signoff: dual-power-modes
endif
