# ============================================================================
# spares.tcl
# Combining lane spare cell placement
# ============================================================================

# Every register within 20 um of a cluster, the control registers within
# 10 um (Sumas-IRC specification, spare cells)
set spare_distance      20.0
set spare_channel_width 12.0

# Fetch unit and the lane's own control registers
set spare_control_patterns {
    {^u_fetch\.}
    {^[^.]*$}
}

# SRAM halos of the floorplan, across and along the rows, in um
proc spare_macro_halo {master} {
    return {2.16 1.08}
}
