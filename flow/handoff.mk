# ============================================================================
# handoff.mk                       Hand-off views and their read-back
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/handoff-work
HANDOFF_CORNERS := ss tt ff
HANDOFF_ENV      = $(LAYOUT_ENV) HANDOFF_DIR=$(HANDOFF)
HANDOFF_TCL     := $(LAYOUT_TCL) $(EXTRACT_TCL) flow/handoff.tcl
HANDOFF_COMMIT   = $(shell git rev-parse --short=12 HEAD)$(if $(shell git status --porcelain), modified)
HANDOFF_RELEASE ?= 1.0
STA             ?= sta
PYTHON          ?= python3
GDS_PYTHON      ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

HANDOFF_SPEF    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trf_$(corner).spef)
HANDOFF_SDC     := $(foreach mode,$(MODES),$(HANDOFF)/trf_$(mode).sdc)
HANDOFF_MODELS  := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/trf_$(mode)_$(corner).lib))
HANDOFF_VIEWS   := $(HANDOFF)/trf.gds $(HANDOFF)/trf.lef $(HANDOFF)/trf.v $(HANDOFF)/trf_physical.v \
                   $(HANDOFF)/trf.upf $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_MODELS)

.PHONY: handoff handoff-check handoff-check-faults

handoff: $(HANDOFF)/manifest.txt

# ----------------------------------------------------------------------------
# Netlists, abstract and parasitics
# ----------------------------------------------------------------------------
$(HANDOFF_WORK)/views.sha256: $(LAYOUT)/eco.odb FORCE
	$(call stamp,$(HANDOFF_TCL) $(LAYOUT)/eco.odb,$(PNR_RUN))

$(HANDOFF)/trf.v: $(HANDOFF_WORK)/views.sha256
	$(HANDOFF_ENV) HANDOFF_STEP=views $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/views.log

$(HANDOFF)/trf.lef $(HANDOFF)/trf_physical.v $(HANDOFF_SPEF): $(HANDOFF)/trf.v
	test -s $@

$(HANDOFF)/trf.gds: $(FINAL)/trf.gds
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Power intent
# ----------------------------------------------------------------------------
# Releases 1.0 and 1.1 deliver upf/trf.upf as it stands. With HANDOFF_FLAT_UPF
# set, as the derivative's make sets it, the UPF is written from the final
# database, and its domain lists every cell of the fence by its flat name.
HANDOFF_FLAT_UPF ?=
UPF_TEMPLATE     := upf/trf_flat.upf

ifdef HANDOFF_FLAT_UPF
$(HANDOFF_WORK)/upf.sha256: $(LAYOUT)/eco.odb FORCE
	$(call stamp,$(LAYOUT_TCL) flow/handoff_upf.tcl $(UPF_TEMPLATE) $(LAYOUT)/eco.odb,$(PNR_RUN))

$(HANDOFF)/trf.upf: $(HANDOFF_WORK)/upf.sha256
	$(HANDOFF_ENV) UPF_TEMPLATE=$(UPF_TEMPLATE) $(PNR_RUN) flow/handoff_upf.tcl 2>&1 | tee $(HANDOFF_WORK)/upf.log
	test -s $@
else
$(HANDOFF)/trf.upf: upf/trf.upf
	@mkdir -p $(@D)
	cp $< $@
endif

# ----------------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------------
# Each model is written in a session of its own, from copies of the mode's
# constraints without set_driving_cell. The SDC of each mode comes from its
# SS session.
HANDOFF_CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
MODEL_CONSTRAINTS   := $(addprefix $(HANDOFF_WORK)/constraints/,$(notdir $(HANDOFF_CONSTRAINTS)))

$(HANDOFF_WORK)/constraints/inputs.sha256: FORCE
	$(call stamp,$(HANDOFF_CONSTRAINTS),sed /set_driving_cell/d)

$(HANDOFF_WORK)/constraints/copied: $(HANDOFF_WORK)/constraints/inputs.sha256
	for file in $(HANDOFF_CONSTRAINTS); do sed /set_driving_cell/d $$file > $(@D)/$$(basename $$file); done
	if grep -l set_driving_cell $(MODEL_CONSTRAINTS); then echo "set_driving_cell is left in the copies"; exit 1; fi
	touch $@

define handoff_model
$(HANDOFF_WORK)/model_$(1)_$(2).sha256: $(HANDOFF_WORK)/constraints/copied $(HANDOFF)/trf_$(2).spef FORCE
	$$(call stamp,$(HANDOFF_TCL) $(MODEL_CONSTRAINTS) $(HANDOFF)/trf_$(2).spef $(LAYOUT)/eco.odb,$(PNR_RUN))

$(HANDOFF)/trf_$(1)_$(2).lib: $(HANDOFF_WORK)/model_$(1)_$(2).sha256
	$(HANDOFF_ENV) HANDOFF_STEP=model MODE=$(1) CORNER=$(2) MODEL_SDC=$(HANDOFF_WORK)/constraints/trf_$(1).sdc \
	    $(PNR_RUN) flow/handoff.tcl 2>&1 | tee $(HANDOFF_WORK)/model_$(1)_$(2).log
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(mode),$(corner)))))

$(HANDOFF_SDC): $(HANDOFF)/trf_%.sdc: $(HANDOFF)/trf_%_ss.lib
	test -s $@

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(LAYOUT)/eco.odb "$(HANDOFF_COMMIT)" "$(MODES)" "$(HANDOFF_CORNERS)" \
	    "$(HANDOFF_RELEASE)" "$(HANDOFF_LAYOUT)"

# ============================================================================
# Read-back of every view
# ============================================================================
handoff-check: $(HANDOFF_WORK)/lef.passed $(HANDOFF_WORK)/netlist.passed $(HANDOFF_WORK)/gds.passed \
               $(HANDOFF_WORK)/models.passed $(HANDOFF_WORK)/models_open.passed \
               $(if $(HANDOFF_FLAT_UPF),$(HANDOFF_WORK)/upf.passed)

# LEF into an empty database
$(HANDOFF_WORK)/lef.passed: $(HANDOFF)/trf.lef $(HANDOFF)/trf.v scripts/check_lef.tcl
	rm -f $@
	LEF=$(HANDOFF)/trf.lef NETLIST=$(HANDOFF)/trf.v REPORT=$(HANDOFF)/lef_check.txt \
	    $(OPENROAD) -exit -no_splash scripts/check_lef.tcl 2>&1 | tee $(@D)/lef_check.log
	grep -q '^pass LEF' $(@D)/lef_check.log
	touch $@

# The open tool's UPF reader has no supply sets, so the router reads the
# physical netlist and the UPF.
$(HANDOFF_WORK)/netlist.passed: $(HANDOFF)/trf_physical.v $(HANDOFF)/trf.upf $(FINAL)/trf.def scripts/check_netlist.tcl
	rm -f $@
	$(LAYOUT_ENV) NETLIST=$(HANDOFF)/trf_physical.v DEF=$(FINAL)/trf.def UPF=$(HANDOFF)/trf.upf \
	    REPORT=$(HANDOFF)/netlist_check.txt $(PNR_RUN) scripts/check_netlist.tcl 2>&1 | tee $(@D)/netlist_check.log
	grep -q '^pass netlist' $(@D)/netlist_check.log
	touch $@

# The flat UPF against each netlist and the supplies of the final DEF:
# NETLIST UPF REPORT DEF
UPF_CHECK = $(LAYOUT_ENV) NETLIST=$(1) UPF=$(2) REPORT=$(3) DEF=$(4) $(PNR_RUN) scripts/check_upf.tcl

$(HANDOFF_WORK)/upf.passed: $(HANDOFF)/trf.upf $(HANDOFF)/trf.v $(HANDOFF)/trf_physical.v $(FINAL)/trf.def \
                            scripts/check_upf.tcl
	rm -f $@
	for netlist in trf_physical trf; do \
	    $(call UPF_CHECK,$(HANDOFF)/$$netlist.v,$(HANDOFF)/trf.upf,$(HANDOFF)/upf_check_$$netlist.txt,$(FINAL)/trf.def) \
	        2>&1 | tee $(@D)/upf_check_$$netlist.log; \
	    grep -q '^pass UPF' $(@D)/upf_check_$$netlist.log; \
	done
	touch $@

$(HANDOFF_WORK)/gds.passed: $(HANDOFF)/trf.gds $(HANDOFF)/trf.lef scripts/check_gds.py
	rm -f $@
	$(GDS_PYTHON) scripts/check_gds.py $(HANDOFF)/trf.gds $(HANDOFF)/trf.lef $(HANDOFF)/gds_check.txt 2>&1 | tee $(@D)/gds_check.log
	grep -q '^pass GDS' $(@D)/gds_check.log
	touch $@

# ----------------------------------------------------------------------------
# Models against the block
# ----------------------------------------------------------------------------
# The block is the final netlist with the corner's SPEF and the mode's SDC,
# and the model sits in a one-instance wrapper, both timed in one timer. In
# the router's timer, which wrote the models, a difference over 5 ps fails.
# That bound is above the models' interpolation between their table points
# and below the 10 ps hold margin of the flow. OpenSTA reads the same views
# again. Its differences also hold those of the two timers' delay
# calculation, so they are reported without a verdict.
MODEL_TOLERANCE := 5
TIMING          := $(HANDOFF_WORK)/timing
OPEN_TIMING     := $(HANDOFF_WORK)/open-timing
OPEN_TIMER      := $(STA) -no_init -exit
TABLE_NAMES     := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                   block_$(mode)_$(corner).tsv model_$(mode)_$(corner).tsv))

# A session that stops early writes no table and fails the target. It is
# not run again, because a second run in the same environment on the same
# inputs stopped in the same way.
define port_timing
	@mkdir -p $(@D)
	rm -f $@
	VIEW=$(1) MODE=$(2) CORNER=$(3) NETLIST=$(HANDOFF)/trf.v SDC=$(HANDOFF)/trf_$(2).sdc $(4) TABLE=$@ \
	    $(5) scripts/port_timing.tcl > $(basename $@).log 2>&1 || true
	test -s $@ || { tail -20 $(basename $@).log; echo "timing of the $(1) gave no table"; exit 1; }
endef

define handoff_timing
$(3)/block_$(1)_$(2).tsv: $(HANDOFF)/trf.v $(HANDOFF)/trf_$(2).spef $(HANDOFF)/trf_$(1).sdc scripts/port_timing.tcl
	$$(call port_timing,block,$(1),$(2),SPEF=$(HANDOFF)/trf_$(2).spef,$(4))

$(3)/model_$(1)_$(2).tsv: $(HANDOFF)/trf_$(1)_$(2).lib $(HANDOFF)/trf.v $(HANDOFF)/trf_$(1).sdc scripts/port_timing.tcl
	$$(call port_timing,model,$(1),$(2),MODEL=$(HANDOFF)/trf_$(1)_$(2).lib WRAPPER=$(3)/wrapper_$(1)_$(2).v,$(4))
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_timing,$(mode),$(corner),$(TIMING),$(PNR_RUN)))\
    $(eval $(call handoff_timing,$(mode),$(corner),$(OPEN_TIMING),$(OPEN_TIMER)))))

$(HANDOFF_WORK)/models.passed: $(addprefix $(TIMING)/,$(TABLE_NAMES)) scripts/compare_models.py
	rm -f $@
	$(PYTHON) scripts/compare_models.py --tables $(TIMING) --report $(HANDOFF)/model_comparison.txt \
	    --modes $(MODES) --corners $(HANDOFF_CORNERS) --tolerance $(MODEL_TOLERANCE) \
	    --source "the router's timer, make handoff-check at $(HANDOFF_COMMIT)"
	touch $@

$(HANDOFF_WORK)/models_open.passed: $(addprefix $(OPEN_TIMING)/,$(TABLE_NAMES)) scripts/compare_models.py
	rm -f $@
	$(PYTHON) scripts/compare_models.py --tables $(OPEN_TIMING) --report $(HANDOFF)/model_comparison_opensta.txt \
	    --modes $(MODES) --corners $(HANDOFF_CORNERS) --tolerance $(MODEL_TOLERANCE) --no-verdict \
	    --source "OpenSTA, make handoff-check at $(HANDOFF_COMMIT)"
	touch $@

# ============================================================================
# Faulty views
# ============================================================================
# Each faulty abstract must fail the LEF check with status 1, and a model
# with one setup arc raised by 20 ps must fail the comparison.
handoff-check-faults: $(HANDOFF_WORK)/lef_faults.passed $(HANDOFF_WORK)/model_fault.passed \
                      $(if $(HANDOFF_FLAT_UPF),$(HANDOFF_WORK)/upf_faults.passed)

LEF_FAULTS := supply obstruction edge closed

$(HANDOFF_WORK)/lef_faults.passed: $(HANDOFF)/trf.lef $(HANDOFF)/trf.v scripts/check_lef.tcl tests/cases/lef_faults.py
	rm -f $@
	@mkdir -p $(@D)/faults
	for fault in $(LEF_FAULTS); do \
	    $(PYTHON) tests/cases/lef_faults.py $$fault $(HANDOFF)/trf.lef $(@D)/faults/$$fault.lef; \
	    status=0; \
	    LEF=$(@D)/faults/$$fault.lef NETLIST=$(HANDOFF)/trf.v REPORT=$(@D)/faults/$$fault.txt \
	        $(OPENROAD) -exit -no_splash scripts/check_lef.tcl > $(@D)/faults/$$fault.log 2>&1 || status=$$?; \
	    grep '^FAIL' $(@D)/faults/$$fault.log || { echo "the LEF check gave no failure line on the $$fault fault"; exit 1; }; \
	    if [ $$status -ne 1 ]; then echo "the LEF check gave status $$status on the $$fault fault"; exit 1; fi; \
	done
	touch $@

# Each faulty power intent must fail the UPF check with status 1 and its own
# line: release 1.0's UPF, which binds to no cell of the flat netlist, one
# with a cell of the fence left out, one with a cell of PD_TOP put in, and
# one whose cost clamps take the scan clamps' enable.
UPF_FAULTS     := released left_out extra signal
UPF_FAULT_LINE := released='^FAIL 1 elements of PD_CA are no instances of the netlist: u_ca$$' \
                  left_out='^FAIL 1 cells on VDD_CA are not in PD_CA: ' \
                  extra='^FAIL 1 members of PD_CA are not on VDD_CA: ' \
                  signal='^FAIL [0-9]* gates of iso_cost[_0-9]* do not clamp to 1 with '

# Faults of a UPF: FOLDER UPF NETLIST_TO_PICK_FROM NETLIST DEF
define upf_faults
	@mkdir -p $(1)
	cp upf/trf.upf $(1)/released.upf
	for fault in $(filter-out released,$(UPF_FAULTS)); do \
	    $(PYTHON) tests/cases/upf_faults.py $$fault $(2) $(3) $(1)/$$fault.upf; \
	done
	$(UPF_FAULT_LINE); \
	for fault in $(UPF_FAULTS); do \
	    status=0; \
	    $(call UPF_CHECK,$(4),$(1)/$$fault.upf,$(1)/$$fault.txt,$(5)) > $(1)/$$fault.log 2>&1 || status=$$?; \
	    grep '^FAIL' $(1)/$$fault.log || { echo "the UPF check gave no failure line on the $$fault fault"; exit 1; }; \
	    grep -q "$${!fault}" $(1)/$$fault.log || { echo "the UPF check missed the $$fault fault's own line"; exit 1; }; \
	    if [ $$status -ne 1 ]; then echo "the UPF check gave status $$status on the $$fault fault"; exit 1; fi; \
	done
endef

$(HANDOFF_WORK)/upf_faults.passed: $(HANDOFF)/trf.upf $(HANDOFF)/trf_physical.v $(HANDOFF)/trf.v $(FINAL)/trf.def \
                                   upf/trf.upf scripts/check_upf.tcl tests/cases/upf_faults.py
	rm -f $@
	$(call upf_faults,$(@D)/upf_faults,$(HANDOFF)/trf.upf,$(HANDOFF)/trf.v,$(HANDOFF)/trf_physical.v,$(FINAL)/trf.def)
	touch $@

# ----------------------------------------------------------------------------
# Small case of the UPF check
# ----------------------------------------------------------------------------
# A flat netlist of ten cells with its DEF and UPF, which needs no layout:
# the UPF must pass and each fault above must fail.
UPF_CASE       := $(BUILD)/upf-case
UPF_CASE_FILES := tests/cases/upf_small.v tests/cases/upf_small.def tests/cases/upf_small.upf

.PHONY: handoff-upf-case
handoff-upf-case: $(UPF_CASE)/passed

$(UPF_CASE)/passed: $(UPF_CASE_FILES) upf/trf.upf scripts/check_upf.tcl tests/cases/upf_faults.py
	rm -f $@
	@mkdir -p $(@D)
	$(call UPF_CHECK,$<,$(word 3,$^),$(@D)/check.txt,$(word 2,$^)) 2>&1 | tee $(@D)/check.log
	grep -q '^pass UPF' $(@D)/check.log
	$(call upf_faults,$(@D)/faults,$(word 3,$^),$<,$<,$(word 2,$^))
	touch $@

SHIFTED := $(HANDOFF_WORK)/shifted

$(SHIFTED)/trf_refine_ss.lib: $(HANDOFF)/trf_refine_ss.lib tests/cases/model_shift.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/model_shift.py $< $@ fill_valid setup_rising 20

$(SHIFTED)/model_refine_ss.tsv: $(SHIFTED)/trf_refine_ss.lib $(HANDOFF)/trf.v $(HANDOFF)/trf_refine.sdc scripts/port_timing.tcl
	$(call port_timing,model,refine,ss,MODEL=$< WRAPPER=$(SHIFTED)/wrapper.v,$(PNR_RUN))

$(SHIFTED)/block_refine_ss.tsv: $(TIMING)/block_refine_ss.tsv
	cp $< $@

$(HANDOFF_WORK)/model_fault.passed: $(SHIFTED)/model_refine_ss.tsv $(SHIFTED)/block_refine_ss.tsv scripts/compare_models.py
	rm -f $@
	status=0; \
	$(PYTHON) scripts/compare_models.py --tables $(SHIFTED) --report $(SHIFTED)/model_comparison.txt \
	    --modes refine --corners ss --tolerance $(MODEL_TOLERANCE) --source "the shifted model" \
	    > $(SHIFTED)/compare.log 2>&1 || status=$$?; \
	grep '^FAIL fill_valid refine ss setup' $(SHIFTED)/compare.log || { echo "the comparison gave no failure line for fill_valid"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the comparison passed a shifted model"; exit 1; fi
	touch $@

clean::
	rm -rf $(HANDOFF) $(HANDOFF_WORK) $(UPF_CASE)
