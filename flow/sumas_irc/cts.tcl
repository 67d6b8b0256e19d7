# ============================================================================
# cts.tcl
# Top-level clock tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Trunks run on M5 to M7, the layers of least resistance below the supply
# straps; leaf nets take the signal layers to reach the flops.
set_routing_layers -signal M2-M7 -clock M5-M7

router_tree_settings

# ----------------------------------------------------------------------------
# Blocks and PHY capture off the tree
# ----------------------------------------------------------------------------
# The partitions' registers sit behind trees of their own, and the PHY's
# capture and credit registers must see the clock together with the PHY's
# pin. All of these leave the net now and hang on the register tree once it
# stands, each at the arrival it needs.
source $::env(FLOW_DIR)/sumas_irc/clock_groups.tcl
set corner [lindex $kit_corners 0]
set groups [hung_clock_groups $block $corner]
foreach group $groups {
    foreach pin [lindex $group 1] {
        if {[$pin getNet] eq "NULL"} {
            error "top clock tree: [[$pin getInst] getName] has no clock net"
        }
        $pin disconnect
    }
}

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------
# About 2,200 flops over the whole die under the clk port on the east edge,
# and the register ring's few under ring_clk
build_register_tree

# ----------------------------------------------------------------------------
# Timing on the built tree
# ----------------------------------------------------------------------------
# Port delays now count from the registers' mean arrival. Scan enable is
# left free, so that the chains' short paths get hold repair too.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]

# Freed, scan_en would also be timed for setup against the functional
# budget, into the ring's registers under the one-period bound between the
# clocks; its setup counts only in scan shift, at half of 10 ns, so the
# flow times it for hold alone.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Delay ahead of the register tree
# ----------------------------------------------------------------------------
# The solver's own tree is longer than the top's, so its pin must see the
# clock before most top registers do. Buffers go in behind the root
# buffer, one at a time, until the solver's pin, hung on the root's net
# through a buffer of about 30 ps and up to 40 ps of wire across the die,
# comes in time; each adds about 16 ps at SS. A pin that then comes early
# takes chain buffers, while one that comes late can't be helped.
set trunk        [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y]
set root_net     [$trunk getNet]
set root_arrival [clock_pin_arrival [[$trunk getInst] getName]/Y $corner]
set longest      0.0
foreach group $groups {
    set longest [expr {max($longest, -[lindex $group 2])}]
}
set stages 0
while {$stages < 16 && [mean_clock_arrival clk $corner] - $longest < $root_arrival + 70.0} {
    insert_buffer -net [$root_net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name clock_delay_$stages -net_name clock_delay_net_$stages
    estimate_parasitics -placement
    incr stages
}
puts [format "top clock tree: %d delay stages, registers' mean %.1f ps" $stages [mean_clock_arrival clk $corner]]

# ----------------------------------------------------------------------------
# Blocks and PHY capture on the tree
# ----------------------------------------------------------------------------
# The PHY's pin and its 36 registers share one buffer, so their clocks
# meet within the wire along the PHY's north face. That wire spans most of
# its 96 um, and a BUFx8 left the farthest pins at 62 ps of slew at TT,
# over the limit of 60, so a BUFx16f drives it, in about 35 ps at SS. A
# partition's pin takes a BUFx6f of about 30 ps.
set register_mean [mean_clock_arrival clk $corner]
foreach group $groups {
    lassign $group name pins offset
    if {$name eq "phy_capture"} {
        hang_on_tree $block clk $name $pins $register_mean BUFx16f_ASAP7_75t_L 35.0 BUFx4_ASAP7_75t_L 20.0
    } else {
        hang_on_tree $block clk $name $pins [expr {$register_mean + $offset}] \
            BUFx6f_ASAP7_75t_L 30.0 BUFx4_ASAP7_75t_L 20.0
    }
}
balance_hung_clocks $block $corner -placement
