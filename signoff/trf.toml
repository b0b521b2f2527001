# ============================================================================
# trf.toml                         Sign-off configuration of trf
# ============================================================================

include = "signoff/trf.limits.toml"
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
