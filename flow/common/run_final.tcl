# ============================================================================
# run_final.tcl
# Fill, final database and extracted timing
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# The constraints are read on the built tree.
set ::clock_tree_built 1
source $level_dir/setup.tcl
source $::env(FLOW_DIR)/common/reports.tcl
router_extraction_rules $kit_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
write_db      $build_dir/final.odb
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
router_extract
write_spef $build_dir/final.spef
report_stage final
router_check_routes $build_dir/final_drc.rpt
