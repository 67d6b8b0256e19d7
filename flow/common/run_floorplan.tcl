# ============================================================================
# run_floorplan.tcl
# Floorplan stage with scan flops and power grid
# ============================================================================

set level_dir $::env(FLOW_DIR)/$::env(LEVEL)

source $level_dir/setup.tcl
source $level_dir/floorplan.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $level_dir/pdn.tcl

write_db  $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
