# ============================================================================
# trf_dual_shift.toml              Derivative's power and IR drop in shift
# ============================================================================
# The derivative's layout and netlist as trf_dual.toml names them, with a
# bench of its own that shifts the scan chains. Only power and ir are run
# on it, and every other check stays with trf-dual.

include = ["signoff/trf_dual.limits.toml", "signoff/trf_dual.power.toml"]
name    = "trf-dual-shift"
design  = "$modes/dual/power_modes/shift/design.json"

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
# The chain test's flush shifts 0101... into every chain with both clocks at
# 10 ns on shared edges, so that every flop toggles at every shift edge. The
# window opens once the longest chain is full. The bench is
# tests/shift_power_tb.sv, and its scan_en is held as [[inserted]] says.

[power]
mode     = "shift"
workload = "test=flush"
from_ns  = "shift_from_ns"
to_ns    = "shift_to_ns"
