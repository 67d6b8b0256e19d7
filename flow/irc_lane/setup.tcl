# ============================================================================
# setup.tcl
# Combining lane libraries, netlist and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

# The SRAMs have one typical view, read for every corner.
set level_top  irc_lane
set level_libs [list $kit_lib_dir/fakeram_256x64.lib]
set level_lefs [list $kit_dir/lef/fakeram_256x64.lef]

source $::env(FLOW_DIR)/common/setup.tcl
