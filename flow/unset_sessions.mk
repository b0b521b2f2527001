# ============================================================================
# unset_sessions.mk                Port delay unsets of the layout stages
# ============================================================================

UNSET          := $(BUILD)/unset-sessions
UNSET_STAGE    ?= cts
UNSET_SESSIONS ?= 100
UNSET_JOBS     ?= 2
UNSET_THREADS  ?= 2
UNSET_STEP     ?= 41
UNSET_READINGS ?= 2
UNSET_SCRIPT   := scripts/unset_session.tcl
UNSET_INPUTS   := $(LAYOUT_TCL) flow/corners.tcl $(UNSET_SCRIPT) scripts/unset_sessions.sh scripts/compare_sessions.py $(CONSTRAINTS)
UNSET_SPEF_DIR := $(if $(filter route,$(UNSET_STAGE)),$(ROUTED),$(FINAL))
UNSET_VIEWS    := $(LAYOUT)/$(UNSET_STAGE).odb $(if $(filter cts,$(UNSET_STAGE)),,$(foreach corner,$(CORNERS),$(UNSET_SPEF_DIR)/trf_$(corner).spef))

.PHONY: unset-sessions unset-sessions-faults

unset-sessions: $(UNSET)/$(UNSET_STAGE)/passed
unset-sessions-faults: $(UNSET)/faults/passed

# ----------------------------------------------------------------------------
# Sessions on a stage's database
# ----------------------------------------------------------------------------
# Every session opens the database as the stages do, reads each mode's port
# delays again after unsetting them, and times every scene after each
# reading. The process environment grows by UNSET_STEP characters from one
# session to the next. Any crash, abort or figure that differs fails. The
# databases are read as they are and never remade here.
$(UNSET)/%/passed: THREADS = $(UNSET_THREADS)

$(UNSET)/$(UNSET_STAGE)/inputs.sha256: FORCE
	@for view in $(UNSET_VIEWS); do test -s $$view || { echo "no $$view"; exit 1; }; done
	$(call stamp,$(UNSET_INPUTS) $(UNSET_VIEWS),$(PNR_RUN) sessions=$(UNSET_SESSIONS) step=$(UNSET_STEP) readings=$(UNSET_READINGS))

$(UNSET)/$(UNSET_STAGE)/passed: $(UNSET)/$(UNSET_STAGE)/inputs.sha256
	rm -f $@
	$(LAYOUT_ENV) STAGE=$(UNSET_STAGE) READINGS=$(UNSET_READINGS) scripts/unset_sessions.sh $(@D)/sessions \
	    $(UNSET_SESSIONS) $(UNSET_JOBS) $(UNSET_STEP) $(PNR_RUN) $(UNSET_SCRIPT)
	python3 scripts/compare_sessions.py $(@D)/sessions --count $(UNSET_SESSIONS) --summary $(@D)/summary.txt
	touch $@

# ----------------------------------------------------------------------------
# Faulty sessions
# ----------------------------------------------------------------------------
# Three sessions of a faulty copy of the session script on the placed and
# built clock tree: the first runs as the original, the second unsets one
# input delay after its last reading and times again, the third aborts.
# The check must name both faults.
$(UNSET)/faults/passed: $(UNSET_INPUTS) tests/cases/unset_session_fault.py
	rm -f $@
	@mkdir -p $(@D)
	@test -s $(LAYOUT)/cts.odb || { echo "no $(LAYOUT)/cts.odb"; exit 1; }
	python3 tests/cases/unset_session_fault.py $(UNSET_SCRIPT) $(@D)/unset_session_fault.tcl
	$(LAYOUT_ENV) STAGE=cts READINGS=1 scripts/unset_sessions.sh $(@D)/sessions 3 $(UNSET_JOBS) $(UNSET_STEP) \
	    $(PNR_RUN) $(@D)/unset_session_fault.tcl
	status=0; \
	python3 scripts/compare_sessions.py $(@D)/sessions --count 3 --summary $(@D)/summary.txt || status=$$?; \
	if [ $$status -eq 0 ]; then echo "the check passed faulty sessions"; exit 1; fi
	grep -q '^001 .*figures differ' $(@D)/summary.txt
	grep -q '^002 .*exit status' $(@D)/summary.txt
	touch $@

clean::
	rm -rf $(UNSET)
