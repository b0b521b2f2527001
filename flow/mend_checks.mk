# ============================================================================
# mend_checks.mk                   Bench tests of the derivative's RTL mends
# ============================================================================

MEND_CHECKS   := $(DUAL)/mend_checks
MEND_PATCHES  := dual/reg_reset.patch dual/slot_decided.patch
MEND_TESTS    := slot_free slot_free_eval reset_ack_unseen reset_ack_held reset_ack_held_read
# Sign-off takes twelve runs at most, so its bench runs the same cases at
# the end of the backpressure and reset runs.
MEND_HOSTS    := backpressure reset
MEND_TIMEOUT  := 300
UNMENDED_COPY := $(MEND_CHECKS)/unmended/src
# The one-lane runs must fail on the unmended copy too, which is seen with
# ONE_LANE_COPY=$(UNMENDED_COPY) and another ONE_LANE folder.
ONE_LANE_COPY := $(DUAL_COPY)
ONE_LANE      := $(MEND_CHECKS)/one_lane

.PHONY: dual-mend-checks dual-mend-faults dual-mend-one-lane

dual-mend-checks: dual-mend-faults dual-mend-one-lane
dual-mend-faults: $(addprefix $(MEND_CHECKS)/unmended/,$(addsuffix .passed,$(MEND_TESTS) $(MEND_HOSTS)))
dual-mend-one-lane: $(addprefix $(ONE_LANE)/,$(addsuffix .passed,$(MEND_TESTS)))

# RTL files and bench defines of a patched copy: DESIGN_FILE
copy_rtl     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
copy_defines = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); \
               print(" ".join("%s=%s" % item for item in {**d["defines"], **d["bench"]["defines"]}.items()))' $(1))

# Bench run of one test under the time limit: FILE_LIST DEFINES TEST LOG
mend_run = status=0; timeout $(MEND_TIMEOUT) $(call dual_bench_run,$(1),$(2),$(call SIM_THREADS,1) +test=$(3),$(4)) \
           || status=$$?

# ----------------------------------------------------------------------------
# Copy without the mends
# ----------------------------------------------------------------------------
# The derivative's copy with every patch but the two mends, so that the RTL
# is that of the faults and the bench and cases are the derivative's own.
$(UNMENDED_COPY)/design.json: $(DUAL_COPY)/design.json $(MEND_PATCHES)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb model tests design.json $(@D)/
	for patch in $(SPLIT_PATCHES) $(filter-out $(MEND_PATCHES),$(DUAL_PATCHES)); do \
	    patch -s -p1 --no-backup-if-mismatch -d $(@D) < $$patch; done
	python3 scripts/patched_design.py $(@D)
	if diff -rq $(DUAL_COPY)/rtl $(@D)/rtl > /dev/null; then echo "the mends change no RTL of the copy"; exit 1; fi

# ----------------------------------------------------------------------------
# Faults without the mends
# ----------------------------------------------------------------------------
# Each test must end its run with its own failure line on the RTL of the
# faults. A run that stops early or passes fails the check.
MEND_FAIL_slot_free           := record taken with no closed CTU due \(CTU 4\): svc 2 ctu \(4,0\) tag [0-9a-f]+ cu \(0,0\) size 0 .* last 0
MEND_FAIL_slot_free_eval      := CTU 4 record 0 mismatch
MEND_FAIL_reset_ack_unseen    := register 00000048 reads 00000000, expected 000002a0 under mask ffffffff
MEND_FAIL_reset_ack_held      := register 00000040 reads 00000000, expected 000005a5 under mask ffffffff
MEND_FAIL_reset_ack_held_read := register access returned 000003c3, expected 00000000 under mask ffffffff
MEND_FAIL_backpressure        := record taken with no closed CTU due \(CTU 11\): svc 2 ctu \(4,0\)
MEND_FAIL_reset               := $(MEND_FAIL_reset_ack_unseen)

$(MEND_CHECKS)/unmended/%.passed: $(UNMENDED_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	rm -f $@
	test -n '$(MEND_FAIL_$*)' || { echo "no failure line is given for $*"; exit 1; }
	printf '%s\n' $(call copy_rtl,$<) $(RTL_MODELS) $(CELL_MODELS) $(<D)/tb/trf_tb.sv > $(@D)/$*.f
	$(call mend_run,$(@D)/$*.f,$(call copy_defines,$<),$*,$(@D)/$*.log); \
	grep -m 1 -E '^BENCH FAIL at [0-9.]+ ns: $(MEND_FAIL_$*)' $(@D)/$*.log \
	    || { tail -5 $(@D)/$*.log; echo "$* gave no failure line of its fault"; exit 1; }; \
	grep -x 'BENCH FAIL [0-9]* errors in run $*' $(@D)/$*.log \
	    || { tail -5 $(@D)/$*.log; echo "$* did not end its run"; exit 1; }; \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $(@D)/$*.log; then echo "$* passed without the mends"; exit 1; fi
	touch $@

# ----------------------------------------------------------------------------
# Mended copy with one lane
# ----------------------------------------------------------------------------
$(ONE_LANE)/%.passed: $(ONE_LANE_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(call copy_rtl,$<) $(RTL_MODELS) $(CELL_MODELS) $(<D)/tb/trf_tb.sv > $(@D)/$*.f
	$(call mend_run,$(@D)/$*.f,$(filter-out TRF_LANES=%,$(call copy_defines,$<)) TRF_LANES=1,$*,$(@D)/$*.log); \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(@D)/$*.log || ! grep -qx 'BENCH PASS' $(@D)/$*.log; then \
	    tail -5 $(@D)/$*.log; echo "$* failed on the one-lane build"; exit 1; fi
	grep -E '^(LATENCY|BENCH PASS)' $(@D)/$*.log
	touch $@
