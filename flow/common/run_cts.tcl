# ============================================================================
# run_cts.tcl
# Clock tree stage from the saved placement
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)
set build_dir $::env(BUILD_DIR)

source $level_dir/setup.tcl
source $::env(FLOW_DIR)/common/clock_pins.tcl
source $::env(FLOW_DIR)/common/reports.tcl
source $level_dir/cts.tcl

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement
global_connect

report_stage cts

write_db  $build_dir/cts.odb
write_def $build_dir/cts.def
