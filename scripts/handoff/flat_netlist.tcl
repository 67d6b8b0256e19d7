# ============================================================================
# flat_netlist.tcl
# Top netlist with the partitions' netlists inlined
# ============================================================================

# The hierarchy is flattened by linking the three final netlists, the
# partitions' first, without -hier, which makes one block whose instance
# names keep the partition instance as a prefix (u_lane_0/...). The SRAMs
# and the PHY stay cells.
source $::env(FLOW_DIR)/common/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs \
                 [list $kit_dir/lef/fakeram_256x64.lef $kit_dir/lef/fakeram_256x128.lef \
                       $::env(PHY_DIR)/frontend_phy.lef]] {
    read_lef $lef
}
foreach lib [concat $kit_libs \
                 [list $kit_lib_dir/fakeram_256x64.lib $kit_lib_dir/fakeram_256x128.lib \
                       $::env(PHY_DIR)/frontend_phy_slow.lib]] {
    read_liberty $lib
}

foreach netlist $::env(HANDOFF_NETLISTS) {
    read_verilog $netlist
}
link_design sumas_irc

write_verilog $::env(HANDOFF_FLAT_NETLIST)
