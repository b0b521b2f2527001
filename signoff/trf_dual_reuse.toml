# ============================================================================
# trf_dual_reuse.toml              Derivative's power and IR drop in reuse
# ============================================================================
# The derivative's layout and netlist as trf_dual.toml names them, with a
# bench that adds the reuse window's monitor. Only power and ir are run on
# it, and every other check stays with trf-dual.

include = ["signoff/trf_dual.limits.toml", "signoff/trf_dual.power.toml"]
name    = "trf-dual-reuse"
design  = "$modes/dual/power_modes/reuse/design.json"

[vars]
build = "build"
modes = "build"

[files]
synth = "$build/dual/synth/trf.v"
def   = "$build/dual/final/trf.def"
gds   = "$build/dual/final/trf.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "refine"
sdc  = ["constraints/trf_refine.sdc"]

[[mode]]
name = "reuse"
sdc  = ["constraints/trf_reuse.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trf_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement; the RTL ties scan_out to 0"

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
