# ============================================================================
# route.tcl
# Combining lane routing layers and scan enable
# ============================================================================

source $::env(FLOW_DIR)/common/shift_hold.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M5-M6

# Capacity held back on each layer
foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_layer_adjustment $layer 0.25
}
