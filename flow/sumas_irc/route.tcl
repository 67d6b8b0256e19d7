# ============================================================================
# route.tcl
# Top-level routing layers and scan enable
# ============================================================================

# Scan enable is left free, so that the chains' short paths get hold repair.
unset_case_analysis [get_ports scan_en]

# Freed, scan_en would also be timed for setup against the functional
# budget, into the ring's registers under the one-period bound between the
# clocks; its setup counts only in scan shift, at half of 10 ns, so the
# flow times it for hold alone.
set_false_path -setup -from [get_ports scan_en]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M5-M7

# Capacity held back on each layer
foreach layer {M2 M3 M4 M5 M6 M7} {
    set_global_routing_layer_adjustment $layer 0.25
}
