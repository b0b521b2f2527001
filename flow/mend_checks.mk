# ============================================================================
# mend_checks.mk                   Bench tests of the RTL mends of both blocks
# ============================================================================

MEND_CHECKS   := $(DUAL)/mend_checks
MEND_PATCHES  := dual/reg_reset.patch dual/reg_reset_next.patch dual/slot_decided.patch
NEXT_PATCH    := dual/reg_reset_next.patch
MEND_TESTS    := slot_free slot_free_eval reset_ack_unseen reset_ack_held reset_ack_held_read
NEXT_TESTS    := reset_next_write reset_next_short reset_next_read reset_let_go
# Sign-off takes twelve runs at most, so its bench runs the same cases at
# the end of the backpressure and reset runs.
MEND_HOSTS    := backpressure reset
NEXT_HOSTS    := reset
MEND_TIMEOUT  := 300
UNMENDED_COPY := $(MEND_CHECKS)/unmended/src
NEXT_COPY     := $(MEND_CHECKS)/unmended_next/src
# The one-lane runs must fail on the unmended copy too, which is seen with
# ONE_LANE_COPY=$(UNMENDED_COPY) and another ONE_LANE folder.
ONE_LANE_COPY := $(DUAL_COPY)
ONE_LANE      := $(MEND_CHECKS)/one_lane
MENDED        := $(MEND_CHECKS)/mended

ONE_CHECKS        := $(ONE)/mend_checks
ONE_UNMENDED_COPY := $(ONE_CHECKS)/unmended/src
ONE_NEXT_COPY     := $(ONE_CHECKS)/unmended_next/src
ONE_MENDED        := $(ONE_CHECKS)/mended

.PHONY: dual-mend-checks dual-mend-faults dual-mend-passes dual-mend-one-lane
.PHONY: one-mend-checks one-mend-faults one-mend-passes

mend_targets = $(addprefix $(1)/,$(addsuffix .passed,$(2)))

dual-mend-checks: dual-mend-faults dual-mend-passes dual-mend-one-lane
dual-mend-faults: $(call mend_targets,$(MEND_CHECKS)/unmended,$(MEND_TESTS) $(MEND_HOSTS)) \
                  $(call mend_targets,$(MEND_CHECKS)/unmended_next,$(NEXT_TESTS) $(NEXT_HOSTS))
dual-mend-passes: $(call mend_targets,$(MENDED),$(MEND_TESTS) $(NEXT_TESTS))
dual-mend-one-lane: $(call mend_targets,$(ONE_LANE),$(MEND_TESTS) $(NEXT_TESTS))

one-mend-checks: one-mend-faults one-mend-passes
one-mend-faults: $(call mend_targets,$(ONE_CHECKS)/unmended,$(MEND_TESTS) $(MEND_HOSTS)) \
                 $(call mend_targets,$(ONE_CHECKS)/unmended_next,$(NEXT_TESTS) $(NEXT_HOSTS))
one-mend-passes: $(call mend_targets,$(ONE_MENDED),$(MEND_TESTS) $(NEXT_TESTS))

# RTL files and bench defines of a patched copy: DESIGN_FILE
copy_rtl     = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
copy_defines = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); \
               print(" ".join("%s=%s" % item for item in {**d.get("defines", {}), **d["bench"]["defines"]}.items()))' $(1))

# Bench run of one test under the time limit: FILE_LIST DEFINES TEST LOG
mend_run = status=0; timeout $(MEND_TIMEOUT) $(call dual_bench_run,$(1),$(2),$(call SIM_THREADS,1) +test=$(3),$(4)) \
           || status=$$?

# ----------------------------------------------------------------------------
# Copies without the mends
# ----------------------------------------------------------------------------
# Each copy has every patch of its block but the mends left out, so that the
# RTL is that of the faults and the bench and cases are the block's own.
# The mended copy is given as the last argument, and a copy whose RTL equals
# it fails.

# Copy: PATCHES MENDED_COPY
define unmended_copy
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb model tests design.json $(@D)/
	for patch in $(1); do patch -s -p1 --no-backup-if-mismatch -d $(@D) < $$patch; done
	python3 scripts/patched_design.py $(@D)
	if diff -rq $(2)/rtl $(@D)/rtl > /dev/null; then echo "the mends change no RTL of the copy"; exit 1; fi
endef

# The derivative without the three mends, and without the last register
# port mend alone, which is release 2.3's RTL
$(UNMENDED_COPY)/design.json: $(DUAL_COPY)/design.json $(MEND_PATCHES)
	$(call unmended_copy,$(SPLIT_PATCHES) $(filter-out $(MEND_PATCHES),$(DUAL_PATCHES)),$(DUAL_COPY))

$(NEXT_COPY)/design.json: $(DUAL_COPY)/design.json $(NEXT_PATCH)
	$(call unmended_copy,$(SPLIT_PATCHES) $(filter-out $(NEXT_PATCH),$(DUAL_PATCHES)),$(DUAL_COPY))

# The one-lane block without the three mends, which is release 1.1's RTL,
# and without the last register port mend alone
$(ONE_UNMENDED_COPY)/design.json: $(ONE_COPY)/design.json $(ONE_MENDS)
	$(call unmended_copy,$(SPLIT_PATCHES) $(filter-out $(ONE_MENDS),$(ONE_PATCHES)),$(ONE_COPY))

$(ONE_NEXT_COPY)/design.json: $(ONE_COPY)/design.json $(NEXT_PATCH)
	$(call unmended_copy,$(SPLIT_PATCHES) $(filter-out $(NEXT_PATCH),$(ONE_PATCHES)),$(ONE_COPY))

# ----------------------------------------------------------------------------
# Faults without the mends
# ----------------------------------------------------------------------------
# Each test must end its run with its own failure line on the RTL of the
# faults. A run that stops early or passes fails the check. The lines are
# those of both blocks.
MEND_FAIL_slot_free           := record taken with no closed CTU due \(CTU 4\): svc 2 ctu \(4,0\) tag [0-9a-f]+ cu \(0,0\) size 0 .* last 0
MEND_FAIL_slot_free_eval      := CTU 4 record 0 mismatch
MEND_FAIL_reset_ack_unseen    := register 00000048 reads 00000000, expected 000002a0 under mask ffffffff
MEND_FAIL_reset_ack_held      := register 00000040 reads 00000000, expected 000005a5 under mask ffffffff
MEND_FAIL_reset_ack_held_read := register access returned 000003c3, expected 00000000 under mask ffffffff
MEND_FAIL_backpressure        := record taken with no closed CTU due \(CTU 11\): svc 2 ctu \(4,0\)
MEND_FAIL_reset               := $(MEND_FAIL_reset_ack_unseen)

NEXT_FAIL_reset_next_write    := register 00000060 reads 00000000, expected 000003e0 under mask ffffffff
NEXT_FAIL_reset_next_short    := register 00000061 reads 00000000, expected 000003e1 under mask ffffffff
NEXT_FAIL_reset_next_read     := register access returned 00000000, expected 54524601 under mask ffffffff
NEXT_FAIL_reset_let_go        := reg_ack rose while reg_req was 0
NEXT_FAIL_reset               := $(NEXT_FAIL_reset_next_write)

# Fault run of the test $*: FAILURE_LINE
define mend_fault_run
	rm -f $@
	mkdir -p $(@D)
	test -n '$(1)' || { echo "no failure line is given for $*"; exit 1; }
	printf '%s\n' $(call copy_rtl,$<) $(RTL_MODELS) $(CELL_MODELS) $(<D)/tb/trf_tb.sv > $(@D)/$*.f
	$(call mend_run,$(@D)/$*.f,$(call copy_defines,$<),$*,$(@D)/$*.log); \
	grep -m 1 -E '^BENCH FAIL at [0-9.]+ ns: $(1)' $(@D)/$*.log \
	    || { tail -5 $(@D)/$*.log; echo "$* gave no failure line of its fault"; exit 1; }; \
	grep -x 'BENCH FAIL [0-9]* errors in run $*' $(@D)/$*.log \
	    || { tail -5 $(@D)/$*.log; echo "$* did not end its run"; exit 1; }; \
	if [ $$status -eq 0 ] || grep -q '^BENCH PASS' $(@D)/$*.log; then echo "$* passed without the mends"; exit 1; fi
	touch $@
endef

$(MEND_CHECKS)/unmended/%.passed: $(UNMENDED_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_fault_run,$(MEND_FAIL_$*))

$(MEND_CHECKS)/unmended_next/%.passed: $(NEXT_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_fault_run,$(NEXT_FAIL_$*))

$(ONE_CHECKS)/unmended/%.passed: $(ONE_UNMENDED_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_fault_run,$(MEND_FAIL_$*))

$(ONE_CHECKS)/unmended_next/%.passed: $(ONE_NEXT_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_fault_run,$(NEXT_FAIL_$*))

# ----------------------------------------------------------------------------
# Mended copies
# ----------------------------------------------------------------------------
# Pass run of the test $*: DEFINES
define mend_pass_run
	rm -f $@
	mkdir -p $(@D)
	printf '%s\n' $(call copy_rtl,$<) $(RTL_MODELS) $(CELL_MODELS) $(<D)/tb/trf_tb.sv > $(@D)/$*.f
	$(call mend_run,$(@D)/$*.f,$(1),$*,$(@D)/$*.log); \
	if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $(@D)/$*.log || ! grep -qx 'BENCH PASS' $(@D)/$*.log; then \
	    tail -5 $(@D)/$*.log; echo "$* failed on the mended copy"; exit 1; fi
	grep -E '^(LATENCY|BENCH PASS)' $(@D)/$*.log
	touch $@
endef

$(MENDED)/%.passed: $(DUAL_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_pass_run,$(call copy_defines,$<))

$(ONE_LANE)/%.passed: $(ONE_LANE_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_pass_run,$(filter-out TRF_LANES=%,$(call copy_defines,$<)) TRF_LANES=1)

$(ONE_MENDED)/%.passed: $(ONE_COPY)/design.json $(RTL_MODELS) $(CELL_MODELS)
	$(call mend_pass_run,$(call copy_defines,$<))
