# ============================================================================
# cts.tcl
# Solver clock tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Trunks run on M5 and M6, at 19 and 12 ohm/um against 36 to 46 on M2 and
# M3; leaf nets take the signal layers to reach the flops.
set_routing_layers -signal M2-M6 -clock M5-M6
router_tree_settings

# ----------------------------------------------------------------------------
# SRAMs off the tree
# ----------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the registers that read them. Their clock pins leave the net
# now and hang on the register tree once it stands.
set srams           [concat [instances_of $block fakeram_256x64] [instances_of $block fakeram_256x128]]
set sram_clock_pins [detach_clock_pins $srams clk]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# About 6,900 flops under one port on the east edge, most of them behind
# the three clock gates of the Gram engine, the inverter and the weight
# engine
build_register_tree

# ----------------------------------------------------------------------------
# Timing on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/shift_hold.tcl
estimate_parasitics -placement

hang_srams_on_tree $block $sram_clock_pins
