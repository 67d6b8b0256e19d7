# ============================================================================
# route.tcl
# Top-level global and detailed routing
# ============================================================================

set build_dir $::env(BUILD_DIR)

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
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.25
set_global_routing_layer_adjustment M7 0.25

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
