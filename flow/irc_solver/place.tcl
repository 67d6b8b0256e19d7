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

# Every port gets a buffer of its own, which later repairs keep. The
# functional constraints hold scan_en at 0, so buffer_ports passes it by
# and it gets its buffer and fanout tree here.
router_keep_port_buffers
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_input -net_name scan_en_buffered
estimate_parasitics -placement
router_repair_design
detailed_placement
repair_timing -setup
detailed_placement
check_placement

# New buffers take their supplies from the rules of the power grid.
global_connect
