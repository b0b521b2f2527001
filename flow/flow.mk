# ============================================================================
# flow.mk                          Layout stages and hand-off views
# ============================================================================

LAYOUT      := $(BUILD)/layout
ROUTED      := $(BUILD)/routed
FINAL       := $(BUILD)/final
NETLIST     ?= $(BUILD)/synth/trf.v
SDC_REFINE  ?= constraints/trf_refine.sdc
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

LAYOUT_ENV  := BUILD=$(BUILD) NETLIST=$(NETLIST) SDC_REFINE=$(SDC_REFINE) LAYOUT_SETTINGS=$(LAYOUT_SETTINGS)
LAYOUT_TCL  := flow/settings.tcl flow/common.tcl $(LAYOUT_SETTINGS)
CONSTRAINTS := $(SDC_REFINE) $(wildcard constraints/*.tcl)

.PHONY: floorplan scan pdn place place-picture check-floorplan check-floorplan-faults check-channel-clear early
.PHONY: cts route final eco netlist spef gds route-picture

floorplan: $(LAYOUT)/floorplan.odb
scan: $(LAYOUT)/scan.odb
pdn: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/place.def $(LAYOUT)/place.png
place-picture: $(LAYOUT)/place.png
check-floorplan: $(LAYOUT)/check_floorplan.passed
check-floorplan-faults: $(LAYOUT)/floorplan_faults.passed
check-channel-clear: $(LAYOUT)/channel_clear.passed
early: $(LAYOUT)/early.passed
cts: $(LAYOUT)/cts.odb
route: $(LAYOUT)/route.odb $(ROUTED)/trf.def
eco: $(LAYOUT)/eco.odb $(FINAL)/trf.def
final: netlist spef gds route-picture

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before it. Its stamp holds the
# hashes of its scripts, constraints and input database.

# A build of the views and checks of a finished database, such as the ECO's,
# sets LAYOUT_FROZEN, so that no stage rule can remake its database.
ifndef LAYOUT_FROZEN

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
# Clock tree and routing
# ----------------------------------------------------------------------------

LATE_TCL := $(LAYOUT_TCL) flow/corners.tcl
EXTRACT_TCL := flow/extract.tcl

$(LAYOUT)/cts.sha256: $(LAYOUT)/place.def FORCE
	$(call stamp,$(LATE_TCL) flow/cts.tcl $(CONSTRAINTS) $(LAYOUT)/place.odb,$(PNR_RUN))

$(LAYOUT)/cts.odb: $(LAYOUT)/cts.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(LAYOUT)/cts.log

$(LAYOUT)/route.sha256: $(LAYOUT)/cts.odb FORCE
	$(call stamp,$(LATE_TCL) $(EXTRACT_TCL) flow/route.tcl $(CONSTRAINTS) $<,$(PNR_RUN))

$(LAYOUT)/route.odb: $(LAYOUT)/route.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/route.tcl 2>&1 | tee $(LAYOUT)/route.log

$(ROUTED)/trf.def: $(LAYOUT)/route.odb
	test -s $@

# The ECO reads the parasitics extracted from the routed database.
ROUTED_SPEF := $(foreach corner,ss ff,$(ROUTED)/trf_$(corner).spef)

$(ROUTED)/views.sha256: $(LAYOUT)/route.odb FORCE
	$(call stamp,$(LATE_TCL) $(EXTRACT_TCL) flow/final.tcl $(LAYOUT)/route.odb,$(PNR_RUN))

$(ROUTED)/trf.v: $(ROUTED)/views.sha256
	$(LAYOUT_ENV) FINAL_STEP=views FINAL_STAGE=route FINAL_DIR=$(ROUTED) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(ROUTED)/views.log

$(ROUTED_SPEF): $(ROUTED)/trf.v
	test -s $@

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

$(LAYOUT)/eco.sha256: $(LAYOUT)/route.odb $(ROUTED_SPEF) FORCE
	$(call stamp,$(LATE_TCL) $(EXTRACT_TCL) flow/eco.tcl $(CONSTRAINTS) $(LAYOUT)/route.odb $(ROUTED_SPEF),$(PNR_RUN))

$(LAYOUT)/eco.odb: $(LAYOUT)/eco.sha256
	$(LAYOUT_ENV) $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(LAYOUT)/eco.log

endif

$(FINAL)/trf.def: $(LAYOUT)/eco.odb
	test -s $@

# ----------------------------------------------------------------------------
# Netlist, parasitics, GDS and picture of the final database
# ----------------------------------------------------------------------------
# The own checks read these. The views for integration, with the abstract
# and the timing models, are written by handoff.mk.

MODES       := refine reuse shift
CORNERS     := ss ff
SPEF_FILES  := $(foreach corner,$(CORNERS),$(FINAL)/trf_$(corner).spef)

netlist: $(FINAL)/trf.v
spef: $(SPEF_FILES)
gds: $(FINAL)/trf.gds
route-picture: $(FINAL)/trf.png

$(FINAL)/views.sha256: $(LAYOUT)/eco.odb FORCE
	$(call stamp,$(LATE_TCL) $(EXTRACT_TCL) flow/final.tcl $(LAYOUT)/eco.odb,$(PNR_RUN))

$(FINAL)/trf.v: $(FINAL)/views.sha256
	$(LAYOUT_ENV) FINAL_STEP=views FINAL_STAGE=eco FINAL_DIR=$(FINAL) $(PNR_RUN) flow/final.tcl 2>&1 | tee $(FINAL)/views.log

$(SPEF_FILES): $(FINAL)/trf.v
	test -s $@

# The open tools merge the GDS and draw the picture.
KLAYOUT  ?= klayout
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeram7_256x32,$(PLATFORM)/lef/$(macro).lef)
KIT_GDS  := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL)/gds.sha256: $(FINAL)/trf.def FORCE
	$(call stamp,flow/merge_gds.py $<,$(KLAYOUT) $(KIT_LEFS) $(KIT_GDS))

# The kit ships the memories without a layout, so they stay empty cells.
$(FINAL)/trf.gds: $(FINAL)/gds.sha256
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd design_def=$(@D)/trf.def -rd out=$@ \
	    -rd technology_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(KIT_LEFS)" \
	    -rd gds_files="$(KIT_GDS)" -rd top=trf -rd empty='fakeram.*' 2>&1 | tee $(@D)/gds.log

$(FINAL)/trf.png: $(FINAL)/trf.def flow/final.tcl
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) FINAL_STEP=picture FINAL_DIR=$(FINAL) $(OPENROAD) -exit -no_splash flow/final.tcl 2>&1 | tee $(FINAL)/picture.log
	test -s $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

$(LAYOUT)/check_floorplan.passed: $(LAYOUT)/place.def scripts/check_floorplan.tcl $(LAYOUT_TCL)
	rm -f $@
	DEF=$< $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(LAYOUT)/check_floorplan.log
	touch $@

# The check must fail, with status 1, on each fault that the generator makes.
$(LAYOUT)/floorplan_faults.passed: $(LAYOUT)/place.def scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl $(LAYOUT_TCL)
	rm -f $@
	for fault in macro pin chain channel; do \
	    DEF=$< FAULT=$$fault OUT=$(LAYOUT)/fault_$$fault.def \
	        $(OPENROAD) -exit -no_splash tests/cases/floorplan_faults.tcl > $(LAYOUT)/fault_$$fault.log 2>&1; \
	    status=0; \
	    DEF=$(LAYOUT)/fault_$$fault.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	        >> $(LAYOUT)/fault_$$fault.log 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(LAYOUT)/fault_$$fault.log; \
	    if [ $$fault = channel ] && ! grep -q '^FAIL *no instance in the channel' $(LAYOUT)/fault_$$fault.log; then \
	        echo "the channel fault did not fail the channel rule"; exit 1; fi; \
	    if [ $$status -ne 1 ]; then echo "floorplan check gave status $$status on the $$fault fault"; exit 1; fi; \
	done
	touch $@

# The boundary channel's clearing step removes a tap and a filler put into
# the channel and counts them, and stops on a logic cell there with its name.
$(LAYOUT)/channel_clear.passed: $(LAYOUT)/place.def tests/cases/channel_clear.tcl $(LAYOUT_TCL)
	rm -f $@
	DEF=$< $(OPENROAD) -exit -no_splash tests/cases/channel_clear.tcl 2>&1 | tee $(LAYOUT)/channel_clear.log
	grep -q '^pass removal' $(LAYOUT)/channel_clear.log && grep -q '^pass stop' $(LAYOUT)/channel_clear.log
	touch $@

$(LAYOUT)/early.passed: $(LAYOUT)/place.def $(SIGNOFF_CONFIG) $(CONSTRAINTS)
	rm -f $@
	$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --early $< --out $(BUILD)/early 2>&1 | tee $(LAYOUT)/early.log
	touch $@

clean::
	rm -rf $(LAYOUT) $(BUILD)/early $(ROUTED) $(FINAL)
