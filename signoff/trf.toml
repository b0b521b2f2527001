# ============================================================================
# trf.toml                         Sign-off configuration of trf
# ============================================================================

include = ["signoff/trf.limits.toml", "signoff/trf.power.toml"]
design  = "design.json"

[files]
synth = "build/synth/trf.v"
def   = "build/final/trf.def"
gds   = "build/final/trf.gds"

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

[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"
