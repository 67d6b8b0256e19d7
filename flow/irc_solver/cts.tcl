# ============================================================================
# cts.tcl
# Solver clock tree, timing and hold repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Trunks run on M5 and M6, at 19 and 12 ohm/um against 36 to 46 on M2 and
# M3; leaf nets take the signal layers to reach the flops.
set_routing_layers -signal M2-M6 -clock M5-M6

# Cures of nets that neighbours throw buffer wires that no limit asks for.
set_signoff_parts -noise_cures 0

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
# engine. LVT buffers alone, so that every level of the tree scales alike between
# corners; clusters of at most 24 sinks within 20 um keep the slew at the
# flops near 40 ps at SS and inside the 60 ps limit at TT. The skew bound
# leaves room in the 51 ps window of the port registers.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers -no_inverters \
    -sink_clustering_size 24 -sink_clustering_max_diameter 20 \
    -max_skew 25 -max_slew 45 -apply_ndr root_only

# ----------------------------------------------------------------------------
# Timing on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/common/shift_hold.tcl
estimate_parasitics -placement

# Each SRAM gets a BUFx6f of its own, which takes about 45 ps at SS to
# drive the 25 fF clock pin, behind BUFx4 stages of about 20 ps where the
# tree has no net late enough.
set register_mean [mean_clock_arrival clk [lindex $kit_corners 0]]
foreach entry $sram_clock_pins {
    lassign $entry inst pin_name
    hang_on_tree $block clk [string map {. _} [$inst getName]] [list [$inst findITerm $pin_name]] $register_mean \
        BUFx6f_ASAP7_75t_L 45.0 BUFx4_ASAP7_75t_L 20.0
}
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

global_connect
