# ============================================================================
# trf_dual_shift.toml              Derivative's power and IR drop in shift
# ============================================================================
# The derivative's layout, with a bench of its own that shifts the scan
# chains. Only power and ir are run on it, and every other check stays with
# trf-dual.

include = ["signoff/trf_dual.limits.toml", "signoff/trf_dual.power.toml", "signoff/trf_dual_layout.toml"]
name    = "trf-dual-shift"
design  = "$generated/dual/power_modes/shift/design.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The chain test's flush shifts 0101... into every chain with both clocks at
# 10 ns on shared edges, so that every flop toggles at every shift edge. The
# window opens once the longest chain is full. The bench is
# tests/shift_power_tb.sv. The netlist simulation leaves scan_en to the
# bench, so the flops shift (every scan output toggles at every sample).

[power]
mode     = "shift"
workload = "test=flush"
from_ns  = "shift_from_ns"
to_ns    = "shift_to_ns"
