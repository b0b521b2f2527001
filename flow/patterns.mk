# ============================================================================
# patterns.mk                      STIL and gate simulation of the ATPG patterns
# ============================================================================

PATTERNS        := $(BUILD)/patterns
ATPG_OUT        ?= $(BUILD)/atpg
PATTERN_NETLIST ?= $(BUILD)/final/trf.v
PATTERN_CASE    := tests/cases/patterns
PATTERN_THREADS ?= 1
PATTERN_SHARDS  ?= 2
INJECT_COUNT    ?= 20
INJECT_SEED     ?= 20

PATTERN_TOOLS := dft/pattern_files.py dft/stil.py dft/stil_read.py dft/stil_check.py \
                 dft/pattern_bench.py dft/pattern_protocol.svh dft/serial_sample.py dft/fault_inject.py
PATTERN_SIM   := $(SIM_GATES) $(SIM_TIMESCALE) $(call SIM_THREADS,$(PATTERN_THREADS)) $(SIM_REPEAT)
SHARD_SIM     := $(SIM_GATES) $(SIM_TIMESCALE) $(call SIM_THREADS,1) $(SIM_REPEAT)

.PHONY: patterns-stil patterns-sim patterns-serial patterns-inject patterns-faults
.PHONY: patterns-known patterns-known-faults

# A script given a bad input must exit non-zero with one of its own
# failure lines.
define script_fault_run
	status=0; $(1) > $(@D)/run.log 2>&1 || status=$$?; \
	grep -m 5 '$(2)' $(@D)/run.log || { echo "the check gave no failure line"; exit 1; }; \
	if [ $$status -eq 0 ]; then echo "the check passed a bad input"; exit 1; fi
endef

# Forcing the flops is slow in the simulator, about 0.3 s a pattern for
# 14,896 flops, so the full run is split into shards that run side by side
# on one thread each. Every shard starts with the set-up sequence. A run on
# one thread still keeps about 1.6 cores busy, so two shards keep within 4.
define shard_run
	$(if $(SIM_ARGS),,$(error tools/tools.mk gives no SIM_ARGS))
	for folder in $(1)/shard*/; do \
	    $(SIM_RUN) $(call SIM_ARGS,$(1)/files.f,pattern_tb) $(SHARD_SIM) +data=$${folder%/} > $${folder}run.log 2>&1 & \
	done; wait
endef

# ----------------------------------------------------------------------------
# Checks of one pattern set
# ----------------------------------------------------------------------------
# Arguments: folder, target name, folder of chains.txt, patterns.txt and
# faults.txt, netlist, options of the serial sample
define pattern_checks
$(2)-stil: $(1)/stil/passed
$(2)-sim: $(1)/sim/passed
$(2)-serial: $(1)/serial/passed
$(2)-inject: $(1)/inject/passed

$(1)/inputs.sha256: FORCE
	$$(call stamp,$(3)/chains.txt $(3)/patterns.txt $(3)/faults.txt $(4) $$(RTL_MODELS) $$(PATTERN_TOOLS) $$(wildcard $(PATTERN_CASE)/*.py),$$(SIM_RUN) $$(PATTERN_SIM) $$(PATTERN_SHARDS) $(4) $(5) $$(INJECT_COUNT) $$(INJECT_SEED))

# STIL of every pattern, read back and compared with patterns.txt
$(1)/stil/passed: $(1)/inputs.sha256
	rm -f $$@
	@mkdir -p $$(@D)
	python3 dft/stil.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --netlist $(4) --output $$(@D)/trf.stil
	python3 dft/stil_check.py --stil $$(@D)/trf.stil --chains $(3)/chains.txt --patterns $(3)/patterns.txt \
	    | tee $$(@D)/check.log
	grep -q '^STIL PASS' $$(@D)/check.log
	touch $$@

# Every pattern with the chains loaded and unloaded in parallel
$(1)/sim/passed: $(1)/inputs.sha256 $$(CELL_MODELS)
	rm -rf $$@ $$(@D)/shard*
	python3 dft/pattern_bench.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --netlist $(4) \
	    --cells $$(CELL_MODELS) --output $$(@D) --shards $$(PATTERN_SHARDS)
	printf '%s\n' $(4) $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/pattern_tb.sv > $$(@D)/files.f
	$$(call shard_run,$$(@D))
	python3 dft/merge_runs.py $$(@D)/shard*/run.log | tee $$(@D)/run.log
	grep -q '^PATTERNS PASS' $$(@D)/run.log
	touch $$@

# A sample of every kind through the scan ports, from its own STIL
$(1)/serial/passed: $(1)/inputs.sha256 $$(CELL_MODELS)
	rm -f $$@
	@mkdir -p $$(@D)
	python3 dft/serial_sample.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --netlist $(4) \
	    --output $$(@D) $(5) | tee $$(@D)/sample.log
	python3 dft/stil_check.py --stil $$(@D)/sample.stil --chains $(3)/chains.txt --patterns $(3)/patterns.txt \
	    --select $$(@D)/sample.txt | tee $$(@D)/check.log
	grep -q '^STIL PASS' $$(@D)/check.log
	printf '%s\n' $(4) $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/serial_tb.sv > $$(@D)/files.f
	$$(call check_run,serial_tb,$$(PATTERN_SIM),SERIAL)
	touch $$@

# Sampled detected faults, one at a time, each with its first detecting
# pattern, and a stuck-inactive reset gate that only a reset pattern finds
$(1)/inject/passed: $(1)/inputs.sha256 $$(CELL_MODELS)
	rm -f $$@
	@mkdir -p $$(@D)
	python3 dft/fault_inject.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --faults $(3)/faults.txt \
	    --netlist $(4) --cells $$(CELL_MODELS) --count $$(INJECT_COUNT) --seed $$(INJECT_SEED) --output $$(@D) \
	    | tee $$(@D)/faults.log
	python3 dft/pattern_bench.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt \
	    --netlist $$(@D)/trf_faults.v --cells $$(CELL_MODELS) --runs $$(@D)/runs.txt --output $$(@D)
	printf '%s\n' $$(@D)/trf_faults.v $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/pattern_tb.sv > $$(@D)/files.f
	$$(call check_run,pattern_tb,$$(PATTERN_SIM),INJECT)
	grep -q '^INJECT fault [0-9]* reset_gate:.* detected by pattern' $$(@D)/run.log
	touch $$@

# ----------------------------------------------------------------------------
# Fault cases of the checks
# ----------------------------------------------------------------------------
$(2)-faults: $(1)/faults/flip/passed $(1)/faults/stil/passed $(1)/faults/kind/passed \
             $(1)/faults/serial/passed $(1)/faults/inject/passed $(1)/faults/header/passed

# One known unload bit of the last reg_clk pattern inverted, all patterns run
$(1)/faults/flip/passed: $(1)/inputs.sha256 $$(CELL_MODELS)
	rm -rf $$@ $$(@D)/shard*
	@mkdir -p $$(@D)
	python3 $(PATTERN_CASE)/flip_unload.py $(3)/patterns.txt $$(@D)/patterns.txt | tee $$(@D)/flip.log
	python3 dft/pattern_bench.py --chains $(3)/chains.txt --patterns $$(@D)/patterns.txt --netlist $(4) \
	    --cells $$(CELL_MODELS) --output $$(@D) --shards $$(PATTERN_SHARDS)
	printf '%s\n' $(4) $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/pattern_tb.sv > $$(@D)/files.f
	$$(call shard_run,$$(@D))
	$$(call script_fault_run,python3 dft/merge_runs.py $$(@D)/shard*/run.log,^PATTERNS FAIL)
	grep -q "^PATTERNS FAIL pattern $$$$(awk -F'[ :]' '{print $$$$2; exit}' $$(@D)/flip.log) " $$(@D)/run.log
	touch $$@

# The gate field of the first pattern that gives one inverted, which the
# clock gate enable must contradict
$(1)/faults/header/passed: $(1)/inputs.sha256 $$(CELL_MODELS)
	rm -rf $$@ $$(@D)/shard*
	@mkdir -p $$(@D)
	awk '!done && $$$$1 == "pattern" && $$$$8 != "X" { $$$$8 = 1 - $$$$8; done = 1 } { print }' \
	    $(3)/patterns.txt > $$(@D)/patterns.txt
	! cmp -s $$(@D)/patterns.txt $(3)/patterns.txt
	awk '$$$$1 == "pattern" { print; exit }' $$(@D)/patterns.txt > $$(@D)/header.txt
	python3 dft/pattern_bench.py --chains $(3)/chains.txt --patterns $$(@D)/patterns.txt --netlist $(4) \
	    --cells $$(CELL_MODELS) --output $$(@D) --only $$$$(awk '{print $$$$2}' $$(@D)/header.txt)
	printf '%s\n' $(4) $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/pattern_tb.sv > $$(@D)/files.f
	$$(call fault_run,pattern_tb,$$(PATTERN_SIM),PATTERNS)
	grep -q '^PATTERNS FAIL pattern [0-9]* clock gate enable' $$(@D)/run.log
	touch $$@

# One scan_in bit of the STIL inverted
$(1)/faults/stil/passed: $(1)/stil/passed
	rm -f $$@
	@mkdir -p $$(@D)
	python3 $(PATTERN_CASE)/stil_corrupt.py $(1)/stil/trf.stil $$(@D)/trf.stil
	$$(call script_fault_run,python3 dft/stil_check.py --stil $$(@D)/trf.stil --chains $(3)/chains.txt \
	    --patterns $(3)/patterns.txt,^STIL FAIL)
	touch $$@

# No reg_rst_n pattern left for the serial sample
$(1)/faults/kind/passed: $(1)/inputs.sha256
	rm -f $$@
	@mkdir -p $$(@D)
	python3 $(PATTERN_CASE)/drop_kind.py $(3)/patterns.txt $$(@D)/patterns.txt reset reg_rst_n
	$$(call script_fault_run,python3 dft/serial_sample.py --chains $(3)/chains.txt --patterns $$(@D)/patterns.txt \
	    --netlist $(4) --output $$(@D),no pattern of kind: reset reg_rst_n)
	touch $$@

# One scan_out compare of the serial vectors inverted
$(1)/faults/serial/passed: $(1)/serial/passed
	rm -f $$@
	@mkdir -p $$(@D)
	python3 $(PATTERN_CASE)/flip_scan_out.py $(1)/serial/sample.stil $(1)/serial/vectors.txt $$(@D)/vectors.txt
	python3 dft/serial_sample.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --netlist $(4) \
	    --output $$(@D) --vectors $$(@D)/vectors.txt $(5)
	printf '%s\n' $(4) $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/serial_tb.sv > $$(@D)/files.f
	$$(call fault_run,serial_tb,$$(PATTERN_SIM),SERIAL)
	python3 dft/serial_sample.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --netlist $(4) \
	    --output $$(@D) $(5) --explain $$(@D)/run.log | tee $$(@D)/explain.log
	grep -q '^SERIAL unload of pattern .* flop' $$(@D)/explain.log
	touch $$@

# A fault that no pattern can detect, classed as detected
$(1)/faults/inject/passed: $(1)/inputs.sha256 $$(CELL_MODELS)
	rm -f $$@
	@mkdir -p $$(@D)
	python3 $(PATTERN_CASE)/claim_detected.py $(3)/faults.txt $$(@D)/faults.txt > $$(@D)/claimed.txt
	python3 dft/fault_inject.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt --faults $$(@D)/faults.txt \
	    --netlist $(4) --cells $$(CELL_MODELS) --count 2 --seed $$(INJECT_SEED) --output $$(@D) \
	    --include $$$$(cat $$(@D)/claimed.txt)
	python3 dft/pattern_bench.py --chains $(3)/chains.txt --patterns $(3)/patterns.txt \
	    --netlist $$(@D)/trf_faults.v --cells $$(CELL_MODELS) --runs $$(@D)/runs.txt --output $$(@D)
	printf '%s\n' $$(@D)/trf_faults.v $$(RTL_MODELS) $$(CELL_MODELS) $$(@D)/pattern_tb.sv > $$(@D)/files.f
	$$(call fault_run,pattern_tb,$$(PATTERN_SIM),INJECT)
	grep '^INJECT FAIL fault' $$(@D)/run.log \
	    | grep -qF "$$$$(tr / ' ' < $$(@D)/claimed.txt | awk '{print $$$$1 "/" $$$$2 "/sa" $$$$3}')"
	touch $$@
endef

$(eval $(call pattern_checks,$(PATTERNS),patterns,$(ATPG_OUT),$(PATTERN_NETLIST),))
$(eval $(call pattern_checks,$(PATTERNS)/known,patterns-known-case,$(PATTERN_CASE),$(PATTERN_CASE)/trf_small.v,--all))

# ----------------------------------------------------------------------------
# Hand case, run in CI
# ----------------------------------------------------------------------------
# The case's patterns hold every kind, so the serial run takes all of them.
patterns-known: patterns-known-case-stil patterns-known-case-sim patterns-known-case-serial \
                patterns-known-case-inject $(PATTERNS)/known/force/passed
patterns-known-faults: patterns-known-case-faults $(PATTERNS)/known/faults/force/passed

# Forcing the internal SI net of one flop leaves the net outside alone
$(PATTERNS)/known/force/passed: $(PATTERN_CASE)/force_point_tb.sv $(CELL_MODELS)
	rm -f $@
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(PATTERN_CASE)/force_point_tb.sv > $(@D)/files.f
	$(call check_run,force_point_tb,$(PATTERN_SIM),FORCE)
	touch $@

# Forcing the SI port instead reaches the shared net and the other loads
$(PATTERNS)/known/faults/force/passed: $(PATTERN_CASE)/force_point_tb.sv $(CELL_MODELS)
	rm -f $@
	@mkdir -p $(@D)
	printf '%s\n' $(CELL_MODELS) $(PATTERN_CASE)/force_point_tb.sv > $(@D)/files.f
	$(call fault_run,force_point_tb,$(PATTERN_SIM) $(call SIM_DEFINE,FORCE_PORT),FORCE)
	grep -q '^FORCE FAIL QN of the other flop' $(@D)/run.log
	touch $@

clean::
	rm -rf $(PATTERNS)

# ----------------------------------------------------------------------------
# Parallel against serial load on the netlist, without the engine
# ----------------------------------------------------------------------------
# Chains traced from the scan ports and random loads. What the parallel run
# captures, with the flops behind memory outputs masked, becomes the
# expected unload of a serial run of every pattern.
RANDOM_COUNT ?= 20
RANDOM_SEED  ?= 1
RANDOM_CASES := $(PATTERN_CASE)/trace_chains.py $(PATTERN_CASE)/random_patterns.py

.PHONY: patterns-random patterns-random-faults
patterns-random: $(PATTERNS)/random/serial/passed
patterns-random-faults: $(PATTERNS)/random/faults/inversion/passed

$(PATTERNS)/random/inputs.sha256: $(PATTERN_NETLIST) FORCE
	$(call stamp,$(PATTERN_NETLIST) $(RTL_MODELS) $(PATTERN_TOOLS) $(RANDOM_CASES),$(SIM_RUN) $(PATTERN_SIM) $(RANDOM_COUNT) $(RANDOM_SEED))

$(PATTERNS)/random/dump/passed: $(PATTERNS)/random/inputs.sha256 $(CELL_MODELS)
	rm -f $@
	@mkdir -p $(@D)
	python3 $(PATTERN_CASE)/trace_chains.py --netlist $(PATTERN_NETLIST) --cells $(CELL_MODELS) \
	    --output $(PATTERNS)/random/chains.txt
	python3 $(PATTERN_CASE)/random_patterns.py --netlist $(PATTERN_NETLIST) --chains $(PATTERNS)/random/chains.txt \
	    --count $(RANDOM_COUNT) --seed $(RANDOM_SEED) --output $(@D)/patterns.txt
	python3 dft/pattern_bench.py --chains $(PATTERNS)/random/chains.txt --patterns $(@D)/patterns.txt \
	    --netlist $(PATTERN_NETLIST) --cells $(CELL_MODELS) --output $(@D) --dump
	printf '%s\n' $(PATTERN_NETLIST) $(RTL_MODELS) $(CELL_MODELS) $(@D)/pattern_tb.sv > $(@D)/files.f
	$(call check_run,pattern_tb,$(PATTERN_SIM),PATTERNS)
	python3 $(PATTERN_CASE)/random_patterns.py --netlist $(PATTERN_NETLIST) --chains $(PATTERNS)/random/chains.txt \
	    --count $(RANDOM_COUNT) --seed $(RANDOM_SEED) --observed $(@D)/observed.txt --cells $(CELL_MODELS) \
	    --output $(PATTERNS)/random/patterns.txt
	touch $@

$(PATTERNS)/random/serial/passed: $(PATTERNS)/random/dump/passed
	rm -f $@
	python3 dft/serial_sample.py --chains $(PATTERNS)/random/chains.txt --patterns $(PATTERNS)/random/patterns.txt \
	    --netlist $(PATTERN_NETLIST) --output $(@D) --all
	printf '%s\n' $(PATTERN_NETLIST) $(RTL_MODELS) $(CELL_MODELS) $(@D)/serial_tb.sv > $(@D)/files.f
	$(call check_run,serial_tb,$(PATTERN_SIM),SERIAL)
	touch $@

# The reg_clk flop after the lockup latch marked as inverting its SI, which
# only the serial run can see
$(PATTERNS)/random/faults/inversion/passed: $(PATTERNS)/random/dump/passed
	rm -f $@
	@mkdir -p $(@D)
	awk '$$1 == "flop" && $$4 == "reg_clk" && !done { $$5 = 1 - $$5; done = 1 } { print }' \
	    $(PATTERNS)/random/chains.txt > $(@D)/chains.txt
	! cmp -s $(@D)/chains.txt $(PATTERNS)/random/chains.txt
	python3 dft/serial_sample.py --chains $(@D)/chains.txt --patterns $(PATTERNS)/random/patterns.txt \
	    --netlist $(PATTERN_NETLIST) --output $(@D)
	printf '%s\n' $(PATTERN_NETLIST) $(RTL_MODELS) $(CELL_MODELS) $(@D)/serial_tb.sv > $(@D)/files.f
	$(call fault_run,serial_tb,$(PATTERN_SIM),SERIAL)
	touch $@
