# ============================================================================
# power.mk                         Bump feed points and IR estimate
# ============================================================================

POWER         := $(BUILD)/power
POWER_DEF     ?= $(LAYOUT)/place.def
POWER_SOURCES ?= signoff/trf.power.toml

.PHONY: power-sources check-power-sources ir-estimate

# ----------------------------------------------------------------------------
# Feed points under the bumps
# ----------------------------------------------------------------------------
# Both targets read the placed DEF, or the routed one with
# POWER_DEF=$(FINAL)/trf.def. The check writes its copy in the build folder,
# so that a change of the grid or the outline shows as a difference.

power-sources: $(POWER_DEF) scripts/bump_map.py
	@mkdir -p $(POWER)
	python3 scripts/bump_map.py --def $(POWER_DEF) --output $(POWER_SOURCES) --map $(POWER)/bumps.txt

check-power-sources: $(POWER_DEF) scripts/bump_map.py
	@mkdir -p $(POWER)
	python3 scripts/bump_map.py --def $(POWER_DEF) --output $(POWER)/trf.power.toml --map $(POWER)/bumps.txt
	diff -u $(POWER_SOURCES) $(POWER)/trf.power.toml || \
	    { echo "$(POWER_SOURCES) differs from the bumps over $(POWER_DEF): run make power-sources"; exit 1; }

# ----------------------------------------------------------------------------
# IR drop estimate at placement
# ----------------------------------------------------------------------------

ir-estimate: $(POWER)/ir_estimate.txt

$(POWER)/ir_estimate.txt: $(LAYOUT)/place.def $(POWER_SOURCES) $(LIMITS_FILE) scripts/ir_estimate.tcl $(LAYOUT_TCL)
	@mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) DEF=$(LAYOUT)/place.def POWER_SOURCES=$(POWER_SOURCES) LIMITS_FILE=$(LIMITS_FILE) \
	    $(PNR_RUN) scripts/ir_estimate.tcl 2>&1 | tee $(POWER)/ir_estimate.log
	test -s $@

clean::
	rm -rf $(POWER)
