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
# Clock tree
# ----------------------------------------------------------------------------
# The mended netlist's tree put a BUFx4 leaf next to a source memory, whose
# copy drove the macro pin 351.4 ps after the clock pin at SS, over 350.
# The ECO resizes such a buffer on the routed database.
set memory_clock_least BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
set eco_route_rounds  2
