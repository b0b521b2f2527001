# ============================================================================
# datasheet.mk                     Generated tables and pictures of the datasheet
# ============================================================================
# Both targets write into doc/, from a build folder and a sign-off run's
# output folder. RUN_LABEL names the run or build in the tables, and IR_RUN
# is the folder that the run's --out gave.

RUN_LABEL   ?= the build in $(BUILD)
IR_RUN      ?= $(BUILD)/signoff
PLOT_PYTHON ?= python3
DATASHEET_TABLES   ?= doc/tables
DATASHEET_PICTURES ?= doc/pictures

.PHONY: datasheet-tables ir-pictures

# Pins of the final DEF, chains of the stitching report, insertion delay
datasheet-tables: $(FINAL)/trf.def $(LAYOUT)/reports/scan_chains.txt $(FINAL_CHECKS)/insertion_delay.passed
	python3 scripts/datasheet_tables.py --build $(BUILD) --output $(DATASHEET_TABLES) --label "$(RUN_LABEL)"

# Drop maps, bump map and IR table, drawn with matplotlib
ir-pictures: $(FINAL)/trf.def
	$(PLOT_PYTHON) scripts/ir_pictures.py --run $(IR_RUN) --label "$(RUN_LABEL)" --def $(FINAL)/trf.def \
	    --limits $(LIMITS_FILE) --configuration $(SIGNOFF_CONFIG) \
	    --pictures $(DATASHEET_PICTURES) --table $(DATASHEET_TABLES)/ir.rst
