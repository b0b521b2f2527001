# ============================================================================
# trf_clocks.tcl                   Clocks, uncertainty and derates
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup $clk_setup_margin     [get_clocks clk]
set_clock_uncertainty -setup $reg_clk_setup_margin [get_clocks reg_clk]
set_clock_uncertainty -hold  8                     [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, so they take 10% either way.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late  1.10 -cell_delay $memory_cells
