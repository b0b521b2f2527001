# ============================================================================
# trf_dual_reuse.toml              Derivative's power and IR drop in reuse
# ============================================================================
# The derivative's layout, with its bench and a monitor of the reuse window.
# Only power and ir are run on it, and every other check stays with trf-dual.

include = ["signoff/trf_dual.limits.toml", "signoff/trf_dual.power.toml", "signoff/trf_dual_layout.toml"]
name    = "trf-dual-reuse"
design  = "$generated/dual/power_modes/reuse/design.json"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The window holds the 120 reuse CTUs that the reuse run fills back to back
# at a beat offered in every cycle, as tests/reuse_window_monitor.sv finds
# and checks them.

[power]
mode     = "reuse"
workload = "test=reuse"
from_ns  = "reuse_from_ns"
to_ns    = "reuse_to_ns"
