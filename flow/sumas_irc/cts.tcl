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
set partitions [concat [instances_of $block irc_lane] [instances_of $block irc_solver]]
set phy        [lindex [instances_of $block frontend_phy] 0]
set capture    {}
foreach inst [$block getInsts] {
    if {[string match u_ingress.capture_* [$inst getName]] || [string match u_ingress.phy_rx_credit* [$inst getName]]} {
        lappend capture $inst
    }
}
if {[llength $capture] != 36} {
    error "top clock tree: expected 35 capture registers and the credit register, found [llength $capture]"
}

set partition_pins [detach_clock_pins $partitions clk]
set capture_pins   [concat [detach_clock_pins [list $phy] clk] [detach_clock_pins $capture CLK]]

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
# clock before any top register does, earlier than the trunk can give it.
# Buffers go in behind the root buffer, one at a time, until the solver's
# pin, hung on the root's net through a buffer of about 30 ps, comes in
# time; each adds about 16 ps at SS.
set corner       [lindex $kit_corners 0]
set trunk        [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y]
set root_net     [$trunk getNet]
set root_arrival [get_property [get_pins [[$trunk getInst] getName]/Y] arrival_max_rise]
set longest      0.0
foreach entry $partition_pins {
    set master  [[[lindex $entry 0] getMaster] getName]
    set longest [expr {max($longest, [block_clock_latency $partition_dir/$master/${master}_$corner.lib])}]
}
set stages 0
while {$stages < 16 && [mean_clock_arrival clk $corner] - $longest < $root_arrival + 30.0} {
    insert_buffer -net [$root_net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
        -buffer_name clock_delay_$stages -net_name clock_delay_net_$stages
    estimate_parasitics -placement
    incr stages
}
puts [format "top clock tree: %d delay stages, registers' mean %.1f ps" $stages [mean_clock_arrival clk $corner]]

# ----------------------------------------------------------------------------
# Blocks and PHY capture on the tree
# ----------------------------------------------------------------------------
set register_mean [mean_clock_arrival clk $corner]

# The PHY's pin and its 36 registers share one buffer, so their clocks
# meet within the wire along the PHY's north face. That wire spans most of
# its 96 um, and a BUFx8 left the farthest pins at 62 ps of slew at TT,
# over the limit of 60, so a BUFx16f drives it, in about 35 ps at SS.
set pins {}
foreach entry $capture_pins {
    lassign $entry inst pin_name
    lappend pins [$inst findITerm $pin_name]
}
hang_on_tree $block clk phy_capture $pins $register_mean BUFx16f_ASAP7_75t_L 35.0 BUFx4_ASAP7_75t_L 20.0
trim_hung_chain $block phy_capture $pins $register_mean BUFx4_ASAP7_75t_L 20.0

# A partition's clock pin is due its own tree's latency ahead of the
# registers' mean, so that its registers and the top's meet.
foreach entry $partition_pins {
    lassign $entry inst pin_name
    set master  [[$inst getMaster] getName]
    set latency [block_clock_latency $partition_dir/$master/${master}_$corner.lib]
    set name [string map {. _} [$inst getName]]
    set pins [list [$inst findITerm $pin_name]]
    hang_on_tree $block clk $name $pins [expr {$register_mean - $latency}] \
        BUFx6f_ASAP7_75t_L 30.0 BUFx4_ASAP7_75t_L 20.0
    trim_hung_chain $block $name $pins [expr {$register_mean - $latency}] BUFx4_ASAP7_75t_L 20.0
}
