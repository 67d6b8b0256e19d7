# ============================================================================
# place.tcl
# Solver placement, scan chains and repair
# ============================================================================

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density 0.65

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan input, scan output and clock of each chain
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[3] scan_out[3] clk}
}
source $::env(FLOW_DIR)/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement with the chains, and repair
# ----------------------------------------------------------------------------
global_placement -timing_driven -incremental -density 0.65
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# New buffers take their supplies from the rules of the power grid.
global_connect
