# ============================================================================
# trf_dual_layout.toml             Derivative's layout for the power modes
# ============================================================================
# The files, modes, macros and scan ports of trf_dual.toml, shared by the
# configurations that take the derivative's power in one mode. Each names
# its own design file, whose bench gives that mode's activity, in the
# folder named by generated.

[vars]
build = "build"
generated = "build"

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
