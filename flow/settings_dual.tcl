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
# Routing
# ----------------------------------------------------------------------------
# The channel between the source banks also carries both lanes' read buses,
# and its pin faces take more M5 and M6 tracks than the global router
# counts. At full capacity the detailed route left shorts on M6 along both
# faces, so the global router gives the source block 30% less capacity on
# M4 to M6 and takes the excess round it.
set source_route_adjustment 0.3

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
# A memory's clock buffer is a copy of its nearest leaf, and a BUFx4 copy
# beside a source memory can drive the macro pin later than the 350 ps
# limit at SS. The ECO resizes such a buffer on the routed database, where
# it moves no cell.
set memory_clock_least BUFx8_ASAP7_75t_L

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO's detailed route can detour a net that it did not touch, so slew
# and setup are repaired again on the extracted wires.
set eco_route_rounds  2
