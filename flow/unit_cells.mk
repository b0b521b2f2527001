# ============================================================================
# unit_cells.mk                    Cells per unit of both synthesized levels
# ============================================================================

UNIT_CELLS := $(BUILD)/unit_cells

.PHONY: unit-cells unit-cells-faults

unit-cells: $(UNIT_CELLS)/split_rate.txt $(UNIT_CELLS)/dual.txt
	cat $^

$(UNIT_CELLS)/split_rate.txt: $(SPLIT_SYNTH)/trf.v scripts/unit_cells.py
	@mkdir -p $(@D)
	python3 scripts/unit_cells.py $< $(SPLIT_SYNTH)/trf.counts.txt $(SPLIT_SYNTH)/libraries.txt > $@

$(UNIT_CELLS)/dual.txt: scripts/unit_cells.py dual-synth
	@mkdir -p $(@D)
	python3 scripts/unit_cells.py $(DUAL)/synth/trf.v $(DUAL)/synth/trf.counts.txt $(DUAL)/synth/libraries.txt > $@

# The units must add up to synthesis' own counts. A counts file with one
# cell more must stop the script.
unit-cells-faults: $(UNIT_CELLS)/fault.passed

$(UNIT_CELLS)/fault.passed: $(SPLIT_SYNTH)/trf.v scripts/unit_cells.py
	@mkdir -p $(@D)
	rm -f $@
	awk '$$1 == "cells" { $$2 += 1 } { print }' $(SPLIT_SYNTH)/trf.counts.txt > $(@D)/fault.counts.txt
	status=0; python3 scripts/unit_cells.py $< $(@D)/fault.counts.txt $(SPLIT_SYNTH)/libraries.txt \
	    > $(@D)/fault.log 2>&1 || status=$$?; \
	grep -m 1 '^unit_cells: cells: [0-9]* counted against' $(@D)/fault.log || { cat $(@D)/fault.log; echo "a wrong cell total passed"; exit 1; }; \
	[ $$status -ne 0 ] || { echo "the script exited 0 on a wrong cell total"; exit 1; }
	touch $@
