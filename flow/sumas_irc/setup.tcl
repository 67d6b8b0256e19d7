# ============================================================================
# setup.tcl
# Top-level libraries, netlist and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

# Partitions come as routed abstracts, the PHY as its own views.
set partition_dir $::env(BUILD_ROOT)
set phy_dir       $::env(PHY_DIR)

set level_top  sumas_irc
set level_libs [list $partition_dir/irc_lane/irc_lane_CORNER.lib \
                     $partition_dir/irc_solver/irc_solver_CORNER.lib \
                     $phy_dir/frontend_phy_CORNER.lib]
set level_lefs [list $partition_dir/irc_lane/irc_lane.lef \
                     $partition_dir/irc_solver/irc_solver.lef \
                     $phy_dir/frontend_phy.lef]

source $::env(FLOW_DIR)/common/setup.tcl
