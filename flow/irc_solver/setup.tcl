# ============================================================================
# setup.tcl
# Solver libraries, netlist and constraints
# ============================================================================

source $::env(FLOW_DIR)/common/kit.tcl

# The SRAMs have one typical view, read for every corner.
set level_top  irc_solver
set level_libs [list $kit_lib_dir/fakeram_256x64.lib $kit_lib_dir/fakeram_256x128.lib]
set level_lefs [list $kit_dir/lef/fakeram_256x64.lef $kit_dir/lef/fakeram_256x128.lef]

source $::env(FLOW_DIR)/common/setup.tcl
