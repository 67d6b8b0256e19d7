# ============================================================================
# run_views.tcl
# Abstract and one corner's timing model of a block
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# The constraints are read on the built tree, and the routed wires are
# extracted, so the model carries the block's own clock latency.
set ::clock_tree_built 1
source $level_dir/setup.tcl
router_extraction_rules $kit_dir/rcx_patterns.rules
router_extract

set view $build_dir/$::env(LEVEL)
if {$kit_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
}
write_timing_model -library_name $::env(LEVEL)_$kit_corner ${view}_$kit_corner.lib

# The registers' mean latency behind the clock pin, with no outside driver,
# is the insertion delay that the top's tree allows for.
source $::env(FLOW_DIR)/common/reports.tcl
report_register_latency ${view}_latency_$kit_corner.rpt
