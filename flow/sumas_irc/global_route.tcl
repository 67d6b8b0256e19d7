# ============================================================================
# global_route.tcl
# Top-level clock groups trimmed on the global routes
# ============================================================================

# Placement's wire estimate put the partitions' pins 40 to 50 ps later
# than the routed wires do, against the registers' mean, which came 25 ps
# later. The routes' layers are known here and within about 1 ps of the
# extracted ones, so the hung chains are trimmed again before detailed
# routing.
source $::env(FLOW_DIR)/common/clock_pins.tcl
source $::env(FLOW_DIR)/sumas_irc/clock_groups.tcl
balance_hung_clocks [ord::get_db_block] [lindex $kit_corners 0] -global_routing
