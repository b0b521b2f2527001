# ============================================================================
# trf_reuse.sdc                    Reuse mode, VDD_CA off, clamps set
# ============================================================================

set mode                 reuse
set clk_period           1111
set reg_clk_period       10000
set clk_setup_margin     33.4
set reg_clk_setup_margin 300

set constraints_dir [file dirname [file normalize [info script]]]
source [file join $constraints_dir trf_clocks.tcl]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is off in reuse.
set_case_analysis 0 [get_ports scan_en]

# The clamp register holds 1 while VDD_CA is off, so no path from the domain
# passes the clamps. A mapped flip-flop gives it as QN, which then holds 0.
set clamp_register [get_cells -quiet u_ca_ctrl?clamp_register*]
if {[llength $clamp_register] != 1} {
    error "[llength $clamp_register] cells match the clamp register u_ca_ctrl.clamp_register"
}
foreach pin [get_pins -of_objects $clamp_register -filter "direction == output"] {
    set_case_analysis [expr {[get_property $pin name] eq "QN" ? 0 : 1}] $pin
}

source [file join $constraints_dir trf_ports.tcl]
