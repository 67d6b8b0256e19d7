# ============================================================================
# spares.tcl
# Top-level spare cell placement
# ============================================================================

# Every register within 40 um of a cluster, the control registers within
# 20 um (Sumas-IRC specification, spare cells)
set spare_distance      40.0
set spare_channel_width 12.0

# Register file, slot timer, ring node and reset tree
set spare_control_patterns {
    {^u_register_file\.}
    {^u_slot_timer\.}
    {^u_ring_node\.}
    {^u_reset_tree\.}
    {^u_[a-z_]+_reset_sync\.}
}

# The PHY keeps 4 um free of cells; the partitions keep their floorplan
# halo, across and along the rows, in um.
proc spare_macro_halo {master} {
    return [expr {$master eq "frontend_phy" ? {4.0 4.0} : {0.54 0.54}}]
}
