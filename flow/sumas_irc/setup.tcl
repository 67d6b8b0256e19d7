# ============================================================================
# setup.tcl
# Top-level libraries, netlist and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count $::env(THREADS)

# Partitions come as placed abstracts, the PHY as its own views.
set partition_dir $::env(BUILD_ROOT)
set phy_dir       $::env(PHY_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
define_corners {*}$kit_corners
foreach corner $kit_corners {
    foreach lib [dict get $kit_libs_by_corner $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $partition_dir/irc_lane/irc_lane_$corner.lib
    read_liberty -corner $corner $partition_dir/irc_solver/irc_solver_$corner.lib
    read_liberty -corner $corner $phy_dir/frontend_phy_$corner.lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_lef $kit_tech_lef
    foreach lef $kit_cell_lefs {
        read_lef $lef
    }
    read_lef $partition_dir/irc_lane/irc_lane.lef
    read_lef $partition_dir/irc_solver/irc_solver.lef
    read_lef $phy_dir/frontend_phy.lef
    read_verilog $::env(NETLIST)
    link_design sumas_irc
}

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, not at the
# kit's mean clock resistance.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The platform gives the supply layers M8 and M9 no resistance, which stops
# the grid's drop analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $kit_dont_use
