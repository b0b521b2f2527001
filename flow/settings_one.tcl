# ============================================================================
# settings_one.tcl                 Layout settings of the one-lane block
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 1.0's outline (59,615 um2 of die), which the requirements' limits
# and the integration views of the one-lane block give.
set core_outline      {725 5438}

# ----------------------------------------------------------------------------
# Boundary channel
# ----------------------------------------------------------------------------
# The channel's rows become core rows under a hard placement blockage, as in
# the derivative, so that the placement check sees no gap in the rows below
# the fence. No cell stands in the channel.
set channel_has_rows  1

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# The ECO's detailed route can detour a net that it did not touch, so slew
# and setup are repaired again on the extracted wires.
set eco_route_rounds  2
