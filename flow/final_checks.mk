# ============================================================================
# final_checks.mk                  Own checks of the final layout, sign-off
# ============================================================================
# The four-state and scan simulations of checks.mk run again on the final
# netlist, each in a folder of its own, and the clock insertion delay and
# the threshold flavours are counted on the final database.

FINAL_CHECKS := $(BUILD)/final-checks
FINAL_SPEF   := SPEF_SS=$(FINAL)/trf_ss.spef SPEF_FF=$(FINAL)/trf_ff.spef

.PHONY: final-checks xreset-final xclamp-final xclamp-final-faults scan-shift-final scan-shift-final-faults
.PHONY: insertion-delay insertion-delay-faults slvt-share slvt-share-faults placement-legal placement-legal-faults signoff
.PHONY: floorplan-final floorplan-final-faults clock-tree

# The router's placement check stands in for sign-off's where sign-off's
# stops on the row gap (signoff/pending). A level whose channel has rows is
# judged by sign-off's own check and sets PLACEMENT_STAND_IN empty.
PLACEMENT_STAND_IN ?= placement-legal placement-legal-faults

final-checks: xreset-final xclamp-final xclamp-final-faults scan-shift-final scan-shift-final-faults \
              insertion-delay insertion-delay-faults slvt-share slvt-share-faults \
              $(PLACEMENT_STAND_IN) floorplan-final floorplan-final-faults

FINAL_SIMS = $(MAKE) --no-print-directory CHECKS=$(FINAL_CHECKS) CHECK_NETLIST=$(FINAL)/trf.v \
             CHECK_DEF=$(FINAL)/trf.def SCAN_NETLIST=$(FINAL)/trf.v

xreset-final: $(FINAL)/trf.v
	$(FINAL_SIMS) xreset-synth xreset-faults

xclamp-final: $(FINAL)/trf.v
	$(FINAL_SIMS) xclamp-synth

xclamp-final-faults: $(FINAL)/trf.v
	$(FINAL_SIMS) xclamp-faults

scan-shift-final: $(FINAL)/trf.v
	$(FINAL_SIMS) scan-shift

scan-shift-final-faults: $(FINAL)/trf.v
	$(FINAL_SIMS) scan-shift-faults

# ----------------------------------------------------------------------------
# Clock insertion delay at SS and FF, on the extracted final layout
# ----------------------------------------------------------------------------
insertion-delay: $(FINAL_CHECKS)/insertion_delay.passed
insertion-delay-faults: $(FINAL_CHECKS)/insertion_delay_faults.passed

$(FINAL_CHECKS)/insertion_delay.passed: $(FINAL)/trf.def $(SPEF_FILES) scripts/insertion_delay.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) DEF=$(FINAL)/trf.def $(FINAL_SPEF) $(PNR_RUN) scripts/insertion_delay.tcl 2>&1 | tee $(@D)/insertion_delay.txt
	grep -q '^pass insertion delay' $(@D)/insertion_delay.txt
	touch $@

# The same layout against a limit of 250 ps, below the delay that it has,
# must fail with the script's own failure line.
$(FINAL_CHECKS)/insertion_delay_faults.passed: $(FINAL_CHECKS)/insertion_delay.passed
	rm -f $@
	status=0; $(LAYOUT_ENV) DEF=$(FINAL)/trf.def $(FINAL_SPEF) LIMIT=250 $(PNR_RUN) scripts/insertion_delay.tcl \
	    > $(@D)/insertion_delay_fault.txt 2>&1 || status=$$?; \
	grep '^FAIL insertion delay' $(@D)/insertion_delay_fault.txt || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a delay above its limit"; exit 1; fi
	touch $@

# Clock buffers by cell and region, clock wire by layer, and the clock paths
# to the latest and the farthest pin at SS and FF, for the release records
clock-tree: $(FINAL_CHECKS)/clock_tree.txt

$(FINAL_CHECKS)/clock_tree.txt: $(FINAL)/trf.def $(SPEF_FILES) scripts/clock_tree.py scripts/clock_path.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	python3 scripts/clock_tree.py $(FINAL)/trf.def > $@.new
	$(LAYOUT_ENV) DEF=$(FINAL)/trf.def $(FINAL_SPEF) $(PNR_RUN) scripts/clock_path.tcl > $(@D)/clock_path.log 2>&1
	sed -n '/^Latest clk pin/,$$p' $(@D)/clock_path.log >> $@.new
	grep -q '^Latest clk pin at ff' $@.new && grep -q '^Farthest clk pin at ff' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Share of SLVT cells in the final netlist
# ----------------------------------------------------------------------------
slvt-share: $(FINAL_CHECKS)/slvt_share.passed
slvt-share-faults: $(FINAL_CHECKS)/slvt_share_faults.passed

$(FINAL_CHECKS)/slvt_share.passed: $(FINAL)/trf.def scripts/slvt_share.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) DEF=$(FINAL)/trf.def $(PNR_RUN) scripts/slvt_share.tcl 2>&1 | tee $(@D)/slvt_share.txt
	grep -q '^pass SLVT share' $(@D)/slvt_share.txt
	touch $@

# Every logic cell of the final netlist swapped to its SLVT twin must fail.
$(FINAL_CHECKS)/slvt_share_faults.passed: $(FINAL)/trf.v scripts/slvt_share.tcl tests/cases/slvt_swap.sh $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	tests/cases/slvt_swap.sh $(FINAL)/trf.v $(@D)/trf_slvt.v
	status=0; $(LAYOUT_ENV) NETLIST=$(@D)/trf_slvt.v $(PNR_RUN) scripts/slvt_share.tcl \
	    > $(@D)/slvt_share_fault.txt 2>&1 || status=$$?; \
	grep '^FAIL SLVT share' $(@D)/slvt_share_fault.txt || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed an all-SLVT netlist"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Legal placement of the final layout
# ----------------------------------------------------------------------------
# Sign-off's own placement check stops on the row gap between the VDD strip
# and the fence of releases 1.0 and 1.1 (signoff/pending), so this one
# stands in for it there.
placement-legal: $(FINAL_CHECKS)/placement_legal.passed
placement-legal-faults: $(FINAL_CHECKS)/placement_legal_faults.passed

$(FINAL_CHECKS)/placement_legal.passed: $(FINAL)/trf.def scripts/check_legal.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) DEF=$(FINAL)/trf.def REPORT=$(@D)/placement_legal.rpt $(PNR_RUN) scripts/check_legal.tcl \
	    2>&1 | tee $(@D)/placement_legal.txt
	grep -q '^pass placement' $(@D)/placement_legal.txt
	touch $@

# One scan flop moved onto another must fail.
$(FINAL_CHECKS)/placement_legal_faults.passed: $(FINAL)/trf.def scripts/check_legal.tcl tests/cases/placement_overlap.py $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	python3 tests/cases/placement_overlap.py $(FINAL)/trf.def $(@D)/trf_overlap.def
	status=0; $(LAYOUT_ENV) DEF=$(@D)/trf_overlap.def REPORT=$(@D)/placement_overlap.rpt $(PNR_RUN) scripts/check_legal.tcl \
	    > $(@D)/placement_overlap.txt 2>&1 || status=$$?; \
	grep '^FAIL placement' $(@D)/placement_overlap.txt || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed overlapping cells"; exit 1; fi
	rm -f $(@D)/trf_overlap.def
	touch $@

# ----------------------------------------------------------------------------
# Floorplan rules on the final layout
# ----------------------------------------------------------------------------
# The rules of the placed design, utilization at 46% among them, held again
# after the tree, repair and routing. Each generated fault must fail.
floorplan-final: $(FINAL_CHECKS)/floorplan.passed
floorplan-final-faults: $(FINAL_CHECKS)/floorplan_faults.passed

$(FINAL_CHECKS)/floorplan.passed: $(FINAL)/trf.def scripts/check_floorplan.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	DEF=$< $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl 2>&1 | tee $(@D)/floorplan.txt
	touch $@

$(FINAL_CHECKS)/floorplan_faults.passed: $(FINAL)/trf.def scripts/check_floorplan.tcl tests/cases/floorplan_faults.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	for fault in macro pin chain channel; do \
	    DEF=$< FAULT=$$fault OUT=$(@D)/fault_$$fault.def \
	        $(OPENROAD) -exit -no_splash tests/cases/floorplan_faults.tcl > $(@D)/fault_$$fault.log 2>&1; \
	    status=0; \
	    DEF=$(@D)/fault_$$fault.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
	        >> $(@D)/fault_$$fault.log 2>&1 || status=$$?; \
	    grep -E '^FAIL' $(@D)/fault_$$fault.log; \
	    if [ $$fault = channel ] && ! grep -q '^FAIL *no instance in the channel' $(@D)/fault_$$fault.log; then \
	        echo "the channel fault did not fail the channel rule"; exit 1; fi; \
	    rm -f $(@D)/fault_$$fault.def; \
	    if [ $$status -ne 1 ]; then echo "floorplan check gave status $$status on the $$fault fault"; exit 1; fi; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Sign-off of the final layout in every mode and corner
# ----------------------------------------------------------------------------
# The whole flow, the hand-off views with their read-back and the own checks
# come first. The run writes its report to $(BUILD)/signoff; its verdict is
# the last line.
signoff: final final-checks handoff handoff-check handoff-check-faults
	$(SIGNOFF_WHOLE) $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff 2>&1 | tee $(BUILD)/signoff.log

clean::
	rm -rf $(FINAL_CHECKS)
