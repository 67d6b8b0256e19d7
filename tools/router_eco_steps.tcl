# ============================================================================
# router_eco_steps.tcl
# Router commands of the layout change stages
# ============================================================================

# Kept apart from router_steps.tcl, whose content every released stage
# follows, so that a new change stage leaves the released stages as built.

# Opens, dead ends and rings in the wiring by metal alone; returns the count
proc router_check_wiring {} {
    return [check_wiring]
}
