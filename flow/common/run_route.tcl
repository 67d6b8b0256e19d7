# ============================================================================
# run_route.tcl
# Routing stage from the saved clock tree
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# The constraints are read on the built tree.
set ::clock_tree_built 1
source $level_dir/setup.tcl
source $::env(FLOW_DIR)/common/reports.tcl
router_extraction_rules $kit_dir/rcx_patterns.rules

# Layers, capacity and the scan enable's timing of the level
source $level_dir/route.tcl

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_stage global_route

global_route -start_incremental
if {[file exists $level_dir/global_route.tcl]} {
    source $level_dir/global_route.tcl
}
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

router_routed_repair 10
router_finish_route

write_db  $build_dir/routed.odb
write_def $build_dir/routed.def
