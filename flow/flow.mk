# ============================================================================
# flow.mk                          Layout stages, floorplan to placement
# ============================================================================

LAYOUT      := $(BUILD)/layout
NETLIST     ?= $(BUILD)/synth/trf.v
SDC_REFINE  ?= constraints/trf_refine.sdc
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

LAYOUT_ENV  := BUILD=$(BUILD) NETLIST=$(NETLIST) SDC_REFINE=$(SDC_REFINE)
LAYOUT_TCL  := flow/settings.tcl flow/common.tcl
CONSTRAINTS := $(SDC_REFINE) $(wildcard constraints/*.tcl)

.PHONY: floorplan scan pdn place place-picture check-floorplan check-floorplan-faults early

floorplan: $(LAYOUT)/floorplan.odb
scan: $(LAYOUT)/scan.odb
pdn: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/place.def $(LAYOUT)/place.png
place-picture: $(LAYOUT)/place.png
check-floorplan: $(LAYOUT)/check_floorplan.passed
check-floorplan-faults: $(LAYOUT)/floorplan_faults.passed
early: $(LAYOUT)/early.passed

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before it. Its stamp holds the
# hashes of its scripts, constraints and input database.

$(LAYOUT)/floorplan.sha256: $(NETLIST) FORCE
	$(call stamp,$(LAYOUT_TCL) flow/floorplan.tcl $(NETLIST) $(CONSTRAINTS),$(PNR_RUN))

$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(LAYOUT)/floorplan.log

$(LAYOUT)/scan.sha256: $(LAYOUT)/floorplan.odb FORCE
	$(call stamp,$(LAYOUT_TCL) flow/scan.tcl $(CONSTRAINTS) $<,$(PNR_RUN))

$(LAYOUT)/scan.odb: $(LAYOUT)/scan.sha256
	$(LAYOUT_ENV) SCAN_STEP=swap $(PNR_RUN) flow/scan.tcl 2>&1 | tee $(LAYOUT)/scan.log

$(LAYOUT)/pdn.sha256: $(LAYOUT)/scan.odb FORCE
	$(call stamp,$(LAYOUT_TCL) flow/pdn.tcl $(CONSTRAINTS) $<,$(PNR_RUN))

$(LAYOUT)/pdn.odb: $(LAYOUT)/pdn.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/pdn.tcl 2>&1 | tee $(LAYOUT)/pdn.log

$(LAYOUT)/global.sha256: $(LAYOUT)/pdn.odb FORCE
	$(call stamp,$(LAYOUT_TCL) flow/place.tcl $(CONSTRAINTS) $<,$(PNR_RUN))

$(LAYOUT)/global.odb: $(LAYOUT)/global.sha256
	$(LAYOUT_ENV) PLACE_STEP=global $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LAYOUT)/global.log

$(LAYOUT)/stitch.sha256: $(LAYOUT)/global.odb FORCE
	$(call stamp,$(LAYOUT_TCL) flow/scan.tcl $(CONSTRAINTS) $<,$(PNR_RUN))

$(LAYOUT)/stitch.odb: $(LAYOUT)/stitch.sha256
	$(LAYOUT_ENV) SCAN_STEP=stitch $(PNR_RUN) flow/scan.tcl 2>&1 | tee $(LAYOUT)/stitch.log

$(LAYOUT)/place.sha256: $(LAYOUT)/stitch.odb FORCE
	$(call stamp,$(LAYOUT_TCL) flow/place.tcl $(CONSTRAINTS) $<,$(PNR_RUN))

$(LAYOUT)/place.def: $(LAYOUT)/place.sha256
	$(LAYOUT_ENV) PLACE_STEP=final $(PNR_RUN) flow/place.tcl 2>&1 | tee $(LAYOUT)/place.log

# The router draws no pictures, so the open tool's viewer renders the DEF.
$(LAYOUT)/place.png: $(LAYOUT)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) $(OPENROAD) -exit -no_splash flow/picture.tcl 2>&1 | tee $(LAYOUT)/picture.log
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(LAYOUT)/check_floorplan.passed: $(LAYOUT)/place.def scripts/check_floorplan.tcl $(LAYOUT_TCL)
	rm -f $@
	DEF=$< $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT)/check_floorplan.log
	touch $@

# The check must fail, with status 1, on each fault that the generator makes.
$(LAYOUT)/floorplan_faults.passed: $(LAYOUT)/place.def scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl
	rm -f $@
	for fault in macro pin chain; do \
	    DEF=$< FAULT=$$fault OUT=$(LAYOUT)/fault_$$fault.def \
	        $(OPENROAD) -exit -no_splash tests/cases/floorplan_faults.tcl > $(LAYOUT)/fault_$$fault.log 2>&1; \
	    status=0; \
	    DEF=$(LAYOUT)/fault_$$fault.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	        >> $(LAYOUT)/fault_$$fault.log 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(LAYOUT)/fault_$$fault.log; \
	    if [ $$status -ne 1 ]; then echo "floorplan check gave status $$status on the $$fault fault"; exit 1; fi; \
	done
	touch $@

$(LAYOUT)/early.passed: $(LAYOUT)/place.def signoff/trf.toml $(CONSTRAINTS)
	rm -f $@
	$(SIGNOFF) run signoff/trf.toml --early $< --out $(BUILD)/early 2>&1 | tee $(LAYOUT)/early.log
	touch $@

clean::
	rm -rf $(LAYOUT) $(BUILD)/early
