# ============================================================================
# trf_shift.sdc                    Scan shift mode at 100 MHz
# ============================================================================

set mode                 shift
set clk_period           10000
set reg_clk_period       10000
set clk_setup_margin     300
set reg_clk_setup_margin 300

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir trf_clocks.tcl]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# scan_en selects the chains, opens the clamps and holds the VDD_CA clock
# gate open while shifting.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir trf_ports.tcl]
