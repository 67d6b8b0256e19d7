# ============================================================================
# spares.tcl
# Solver spare cell placement
# ============================================================================

# Every register within 16 um of a cluster, the control registers within
# 8 um (Sumas-IRC specification, spare cells)
set spare_distance      16.0
set spare_channel_width 12.0

# Sequencer and parser
set spare_control_patterns {
    {^u_sequencer\.}
    {^u_parser\.}
}

# SRAM halos of the floorplan, across and along the rows, in um
proc spare_macro_halo {master} {
    return {2.16 1.08}
}
