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
set_extraction_rules_file $kit_dir/rcx_patterns.rules

source $level_dir/route.tcl

write_db  $build_dir/routed.odb
write_def $build_dir/routed.def
