# ============================================================================
# setup.tcl
# Libraries, netlist and constraints of any level
# ============================================================================

# The level's own setup names level_top, and in level_libs and level_lefs
# the views of its macros; CORNER in a Liberty path stands for the corner.
source $::env(ROUTER_STEPS)
set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
define_corners {*}$kit_corners
foreach corner $kit_corners {
    foreach lib [dict get $kit_libs_by_corner $corner] {
        read_liberty -corner $corner $lib
    }
    foreach lib $level_libs {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {[info exists ::env(START_DB)]} {
    read_db $::env(START_DB)
} else {
    read_lef $kit_tech_lef
    foreach lef [concat $kit_cell_lefs $level_lefs] {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $level_top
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
