# ============================================================================
# trf_dual_shift_random.toml       Derivative's power in shift, random fill
# ============================================================================
# The derivative's layout, with a bench of its own that shifts the scan
# chains. Only power and ir are run on it, and every other check stays with
# trf-dual.

include = ["signoff/trf_dual.limits.toml", "signoff/trf_dual.power.toml", "signoff/trf_dual_layout.toml"]
name    = "trf-dual-shift-random"
design  = "$generated/dual/power_modes/shift/design.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Random fill on every scan input, as a stand-in for the test patterns: each
# flop toggles at about half the shift edges. The bench and window are the
# flush's (trf_dual_shift.toml).

[power]
mode     = "shift"
workload = "test=random"
from_ns  = "shift_from_ns"
to_ns    = "shift_to_ns"
