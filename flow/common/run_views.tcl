# ============================================================================
# run_views.tcl
# Abstract and one corner's timing model of a block
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $level_dir/setup.tcl
estimate_parasitics -placement

set view $build_dir/$::env(LEVEL)
if {$kit_corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view.lef
}
write_timing_model -library_name $::env(LEVEL)_$kit_corner ${view}_$kit_corner.lib
