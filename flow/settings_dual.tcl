# ============================================================================
# settings_dual.tcl                Layout settings of the two-lane derivative
# ============================================================================

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Two lanes bring the domain's flops level with the strip's, so the eight
# ports split evenly.
set vdd_chains        4
set domain_chains     4
