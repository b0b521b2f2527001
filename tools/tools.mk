# ============================================================================
# tools.mk                         Commands that run each tool
# ============================================================================

THREADS ?= 8

# Synthesis: files LIST sdc FILE out FOLDER [lanes N] [threads N]
SYNTH_RUN = gatesyn tools/synth.tcl

# Place and route: the batch script follows as the next word
PNR_RUN   = laypnr -no_init -no_splash -threads $(THREADS) -exit

# Simulation: the simulator's own options follow
SIM_RUN   = poppy sim

# Equivalence of RTL and netlist: FOLDER FILE_LIST SYNTH_FOLDER [LANES]
EQ_RUN    = THREADS=$(THREADS) tools/eqcheck.sh
EQ_INPUTS = tools/eqcheck.sh

# Simulator arguments: a file list and a top, netlists without timing
SIM_ARGS   = -f $(1) --top $(2)
SIM_GATES  = -nospecify
SIM_DEFINE = -D $(1)
SIM_TIMESCALE = --timescale 1ns/1ps
SIM_THREADS   = --threads $(1) --build-threads $(1)
# One scheduling path, so that a run repeats event for event
SIM_REPEAT    = --repeat

# Functional ECO patch with its proof: FOLDER OLD_NETLIST NEW_NETLIST LIBRARY_LIST
ECO_PROOF_RUN    = THREADS=$(THREADS) tools/eco_proof.sh
ECO_PROOF_INPUTS = tools/eco_proof.sh
ECO_FAULT_RUN    = THREADS=$(THREADS) tools/eco_proof_fault.sh
