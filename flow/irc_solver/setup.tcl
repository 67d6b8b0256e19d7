# ============================================================================
# setup.tcl
# Solver libraries, netlist and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The SRAMs have one typical view, read for every corner.
define_corners {*}$kit_corners
foreach corner $kit_corners {
    foreach lib [dict get $kit_libs_by_corner $corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $kit_lib_dir/fakeram_256x64.lib
    read_liberty -corner $corner $kit_lib_dir/fakeram_256x128.lib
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
    read_lef $kit_dir/lef/fakeram_256x64.lef
    read_lef $kit_dir/lef/fakeram_256x128.lef
    read_verilog $::env(NETLIST)
    link_design irc_solver
}

read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree is routed, not at the
# kit's mean clock resistance.
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5

set_dont_use $kit_dont_use
