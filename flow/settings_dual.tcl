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

# ----------------------------------------------------------------------------
# Boundary channel
# ----------------------------------------------------------------------------
# Rows 185 to 199 become core rows under a hard placement blockage, so that
# the placement check sees no gap in the rows below the fence. The fence
# still starts at row 200, an even row boundary, so the rail that the
# channel shares with it is VSS. No cell stands in the channel.
set channel_has_rows  1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_route_rounds  2
