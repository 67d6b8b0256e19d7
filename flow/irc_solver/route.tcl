# ============================================================================
# route.tcl
# Solver global and detailed routing
# ============================================================================

set build_dir $::env(BUILD_DIR)
source $::env(FLOW_DIR)/common/shift_hold.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M6 -clock M5-M6

# Capacity held back on each layer
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rule and the kit has no diode
# cell, so the check finds nothing and repair has only bridges to offer.
if {[check_antennas -report_file $build_dir/route_antenna.rpt] > 0} {
    repair_antennas -jumper_only
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

repair_routed_timing -hold_margin 10
finish_route
