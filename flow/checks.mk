# ============================================================================
# checks.mk                        Four-state reset, clamp and scan simulations
# ============================================================================

CHECKS        := $(BUILD)/checks
CHECK_NETLIST ?= $(BUILD)/synth/trf.v
CHECK_DEF     ?=
CHECK_CELLS   := $(CHECKS)/cells
LANE_DEFINE    = $(if $(LANES),$(call SIM_DEFINE,TRF_LANES=$(LANES)))

.PHONY: xreset-rtl xreset-synth xreset-faults xclamp-synth xclamp-faults
.PHONY: scan-shift scan-shift-faults

xreset-rtl: $(CHECKS)/xreset-rtl/passed
xreset-synth: $(CHECKS)/xreset-synth/passed
xreset-faults: $(CHECKS)/xreset-faults/passed
xclamp-synth: $(CHECKS)/xclamp-synth/passed
xclamp-faults: $(CHECKS)/xclamp-faults/passed
scan-shift: $(CHECKS)/scan-shift/passed
scan-shift-faults: $(CHECKS)/scan-shift-faults/swap/passed $(CHECKS)/scan-shift-faults/clamp/passed

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit has simulation models of its RVT cells only. The LVT and SLVT
# models are copies with the cell names changed, since the three flavours
# differ only in timing.
CELL_MODELS := $(foreach flavour,R L SL,$(CHECK_CELLS)/$(flavour).v)

$(CELL_MODELS): $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)
	@test -n "$^" || { echo "no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(@D)
	cat $(sort $^) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(basename $(@F))/g' > $@

# Each run must end on its own pass line, so a simulation that stops early
# or runs nothing does not pass.
define check_run
	$(if $(SIM_ARGS),,$(error tools/tools.mk gives no SIM_ARGS))
	$(SIM_RUN) $(call SIM_ARGS,$(@D)/files.f,$(1)) $(2) 2>&1 | tee $(@D)/run.log
	grep -q '^$(3) PASS' $(@D)/run.log
endef

# A run on a faulty netlist must fail with one of its own failure lines.
define fault_run
	$(if $(SIM_ARGS),,$(error tools/tools.mk gives no SIM_ARGS))
	status=0; \
	$(SIM_RUN) $(call SIM_ARGS,$(@D)/files.f,$(1)) $(2) > $(@D)/run.log 2>&1 || status=$$?; \
	grep -m 5 '^$(3) FAIL' $(@D)/run.log || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a faulty netlist"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Reset from the unknown state
# ----------------------------------------------------------------------------
$(CHECKS)/xreset-rtl/inputs.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_MODELS) tests/xreset_tb.sv,$(SIM_RUN) lanes=$(LANES))

$(CHECKS)/xreset-rtl/passed: $(CHECKS)/xreset-rtl/inputs.sha256 $(CELL_MODELS)
	rm -f $@
	printf '%s\n' $(RTL_FILES) $(RTL_MODELS) $(CELL_MODELS) tests/xreset_tb.sv > $(@D)/files.f
	$(call check_run,xreset_tb,$(SIM_GATES) $(LANE_DEFINE),XRESET)
	touch $@

$(CHECKS)/xreset-synth/inputs.sha256: $(CHECK_NETLIST) FORCE
	$(call stamp,$(CHECK_NETLIST) $(RTL_MODELS) tests/xreset_tb.sv,$(SIM_RUN) $(CHECK_NETLIST))

$(CHECKS)/xreset-synth/passed: $(CHECKS)/xreset-synth/inputs.sha256 $(CELL_MODELS)
	rm -f $@
	printf '%s\n' $(CHECK_NETLIST) $(RTL_MODELS) $(CELL_MODELS) tests/xreset_tb.sv > $(@D)/files.f
	$(call check_run,xreset_tb,$(SIM_GATES),XRESET)
	touch $@

# The core reset synchronizer is cut off from rst_n, so the core never
# leaves the unknown state.
$(CHECKS)/xreset-faults/passed: $(CHECK_NETLIST) $(CELL_MODELS) tests/xreset_tb.sv tests/cases/xreset_cut.sh
	rm -f $@
	@mkdir -p $(@D)
	tests/cases/xreset_cut.sh $(CHECK_NETLIST) $(@D)/trf_cut.v
	printf '%s\n' $(@D)/trf_cut.v $(RTL_MODELS) $(CELL_MODELS) tests/xreset_tb.sv > $(@D)/files.f
	$(call fault_run,xreset_tb,$(SIM_GATES),XRESET)
	touch $@

# ----------------------------------------------------------------------------
# Domain outputs unknown behind the clamps, then a restart
# ----------------------------------------------------------------------------
XCLAMP_INPUTS := tests/xclamp_tb.sv tests/xclamp_state.py

$(CHECKS)/xclamp-synth/inputs.sha256: $(CHECK_NETLIST) FORCE
	$(call stamp,$(CHECK_NETLIST) $(CHECK_DEF) $(RTL_MODELS) $(XCLAMP_INPUTS),$(SIM_RUN) $(CHECK_NETLIST))

$(CHECKS)/xclamp-synth/passed: $(CHECKS)/xclamp-synth/inputs.sha256 $(CELL_MODELS)
	rm -f $@
	python3 tests/xclamp_state.py --netlist $(CHECK_NETLIST) $(if $(CHECK_DEF),--def $(CHECK_DEF)) --output $(@D)/xclamp_state.sv $(CELL_MODELS) $(RTL_MODELS)
	printf '%s\n' $(CHECK_NETLIST) $(RTL_MODELS) $(CELL_MODELS) $(@D)/xclamp_state.sv tests/xclamp_tb.sv > $(@D)/files.f
	$(call check_run,xclamp_tb,$(SIM_GATES),XCLAMP)
	touch $@

# The first gate of the lane 0 cost clamp takes scan_en, which is 0 in
# functional mode, as its enable and so passes its data input through. The
# run must find the enable and also the unknown at the flop behind the gate.
$(CHECKS)/xclamp-faults/passed: $(CHECK_NETLIST) $(CELL_MODELS) $(XCLAMP_INPUTS) tests/cases/xclamp_bypass.sh
	rm -f $@
	@mkdir -p $(@D)
	tests/cases/xclamp_bypass.sh $(CHECK_NETLIST) $(@D)/trf_bypass.v 'u_clamp_cost0.g_bit[0]' scan_en
	python3 tests/xclamp_state.py --netlist $(@D)/trf_bypass.v $(if $(CHECK_DEF),--def $(CHECK_DEF)) --output $(@D)/xclamp_state.sv $(CELL_MODELS) $(RTL_MODELS)
	printf '%s\n' $(@D)/trf_bypass.v $(RTL_MODELS) $(CELL_MODELS) $(@D)/xclamp_state.sv tests/xclamp_tb.sv > $(@D)/files.f
	$(call fault_run,xclamp_tb,$(SIM_GATES),XCLAMP)
	grep -q '^XCLAMP FAIL.*clamp enables' $(@D)/run.log
	grep -q '^XCLAMP FAIL.*behind a clamp' $(@D)/run.log
	touch $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# The chain lengths are taken from the stitching report, not traced in the
# netlist under test, so that a chain that was cut, shortened or crossed
# with another one shows at its scan output.
SCAN_NETLIST ?= $(BUILD)/layout/place.v
SCAN_REPORT  ?= $(BUILD)/layout/reports/scan_chains.txt
SCAN_INPUTS  := tests/scan_shift_tb.sv tests/scan_chains.py

$(BUILD)/layout/place.v: $(BUILD)/layout/place.def
	test -s $@

$(CHECKS)/scan-shift/inputs.sha256: $(SCAN_NETLIST) FORCE
	$(call stamp,$(SCAN_NETLIST) $(SCAN_REPORT) $(RTL_MODELS) $(SCAN_INPUTS),$(SIM_RUN) $(SCAN_NETLIST))

$(CHECKS)/scan-shift/passed: $(CHECKS)/scan-shift/inputs.sha256 $(CELL_MODELS)
	rm -f $@
	python3 tests/scan_chains.py --report $(SCAN_REPORT) --netlist $(SCAN_NETLIST) --output $(@D)/scan_chains.sv
	printf '%s\n' $(SCAN_NETLIST) $(RTL_MODELS) $(CELL_MODELS) $(@D)/scan_chains.sv tests/scan_shift_tb.sv > $(@D)/files.f
	$(call check_run,scan_shift_tb,$(SIM_GATES),SCAN)
	touch $@

# Two scan flops exchange their scan inputs, which cuts one chain short or
# joins the head of one chain to the tail of another.
$(CHECKS)/scan-shift-faults/swap/passed: $(CHECKS)/scan-shift/inputs.sha256 $(CELL_MODELS) tests/cases/scan_swap.py
	rm -f $@
	@mkdir -p $(@D)
	python3 tests/cases/scan_swap.py $(SCAN_NETLIST) $(@D)/trf_swap.v
	python3 tests/scan_chains.py --report $(SCAN_REPORT) --netlist $(@D)/trf_swap.v --output $(@D)/scan_chains.sv
	printf '%s\n' $(@D)/trf_swap.v $(RTL_MODELS) $(CELL_MODELS) $(@D)/scan_chains.sv tests/scan_shift_tb.sv > $(@D)/files.f
	$(call fault_run,scan_shift_tb,$(SIM_GATES),SCAN)
	touch $@

# The scan clamp of the first domain chain stays set, its enable tied to 0
$(CHECKS)/scan-shift-faults/clamp/passed: $(CHECKS)/scan-shift/inputs.sha256 $(CELL_MODELS) tests/cases/xclamp_bypass.sh
	rm -f $@
	@mkdir -p $(@D)
	tests/cases/xclamp_bypass.sh $(SCAN_NETLIST) $(@D)/trf_clamp.v 'u_clamp_scan.g_bit[0]' "1'b0"
	python3 tests/scan_chains.py --report $(SCAN_REPORT) --netlist $(@D)/trf_clamp.v --output $(@D)/scan_chains.sv
	printf '%s\n' $(@D)/trf_clamp.v $(RTL_MODELS) $(CELL_MODELS) $(@D)/scan_chains.sv tests/scan_shift_tb.sv > $(@D)/files.f
	$(call fault_run,scan_shift_tb,$(SIM_GATES),SCAN)
	chain=$$(grep -F 'u_clamp_scan.g_bit\[0\]' $(SCAN_REPORT) | awk '{print $$1}'); \
	test -n "$$chain" || { echo "no chain ends at u_clamp_scan.g_bit[0]"; exit 1; }; \
	grep -q "^SCAN FAIL.*scan_out\[$$chain\]" $(@D)/run.log
	touch $@

clean::
	rm -rf $(CHECKS)
