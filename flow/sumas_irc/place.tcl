# ============================================================================
# place.tcl
# Top-level placement, scan chains and repair
# ============================================================================

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------
global_placement -timing_driven -density 0.65

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan input, scan output and clock of each chain. Bits 0 to 19 belong to
# the partitions' own chains, and the ring chain holds the ring_clk flops
# alone.
set scan_chains {
    {scan_in[20] scan_out[20] clk}
    {scan_in[21] scan_out[21] clk}
    {scan_in[22] scan_out[22] clk}
    {scan_in[23] scan_out[23] ring_clk}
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
