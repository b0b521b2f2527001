# ============================================================================
# trf_refine.sdc                   Refine mode, VDD and VDD_CA up
# ============================================================================

set mode                 refine
set clk_period           1111
set reg_clk_period       10000
set clk_setup_margin     33.4
set reg_clk_setup_margin 300

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir trf_clocks.tcl]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is off in refine. ca_clamp stays free, so that its port budget and the
# path from the clamp register to the clamps are timed.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir trf_ports.tcl]
