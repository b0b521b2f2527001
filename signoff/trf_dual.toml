# ============================================================================
# trf_dual.toml                    Sign-off of the two-lane derivative
# ============================================================================

include = ["signoff/trf_dual.limits.toml", "signoff/trf_dual.power.toml"]
name    = "trf-dual"
design  = "$build/dual/src/design.json"

[vars]
build = "build"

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

[power]
workload = "test=workload"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request", "u_reg_port.acknowledge"]
reason = "four-phase register handshake: the request crosses into clk and the acknowledge back into reg_clk through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.release_stage", "u_core_rst_reg_sync.release_stage"]
reason = "the core reset is asserted at the pin and released through a synchronizer in clk, and in reg_clk for the register port"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_rst_sync.release_stage"]
reason = "the register port reset is asserted at the pin and released through a synchronizer in reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_data"]
to     = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_write_data"]
reason = "held in reg_clk from the request until the acknowledge, and taken in clk only once the synchronized request has arrived"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.access_read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "held in clk until the request falls, and taken in reg_clk only once the synchronized acknowledge has arrived"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup*"]
reason = "lockup latch between the clk and reg_clk flops of one scan chain"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata"]
reason = "registers are at most 12 bits wide, so write data bits 31 to 12 are not stored"
