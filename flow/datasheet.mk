# ============================================================================
# datasheet.mk                     Generated tables and pictures of the datasheet
# ============================================================================
# The targets write into doc/ from a build folder. RUN_LABEL names the run
# or build in the tables.

RUN_LABEL   ?= the build in $(BUILD)

.PHONY: datasheet-tables

# Pins of the final DEF, chains of the stitching report, insertion delay
datasheet-tables: $(FINAL)/trf.def $(LAYOUT)/reports/scan_chains.txt $(FINAL_CHECKS)/insertion_delay.passed
	python3 scripts/datasheet_tables.py --build $(BUILD) --output doc/tables --label "$(RUN_LABEL)"
